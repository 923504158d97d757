# emory_ide 1 GHz low-power grade (release 1.4)
#
# The 1 GHz grade with clock gates from register enables. Synthesis turns
# enables into the kit's gates, the scan stage gives every inserted gate
# scan_en as its test enable, and the clock tree follows the clock through
# the gates. Everything else is the 1 GHz grade's.

GRADE_NAME := 1ghz_lp
GRADE_CONFIG_NAME := emory_ide_1ghz_lp
GRADE_PICTURE := runs/layout_1ghz_lp.png
GRADE_GATE_PICTURE := runs/layout_1ghz_lp_gates.png

# Clock gates from synthesis
# A gate drives 8 to 32 register bits, about one leaf of the tree, so it takes
# a leaf buffer's place and needs no tree of its own.
SYNTH_CLOCK_GATE_CELL := ICGx2_ASAP7_75t_R
SYNTH_CLOCK_GATE_BITS := 8 32

# Registers that keep their multiplexers
# The error queue and its counters take err_ready, the grade's worst input;
# the AHB registers and the fab reset synchronizer run on fab_clk.
SYNTH_CLOCK_GATE_EXCEPT := u_gate.queue* u_gate.err_dropped* u_gate.err_overflow* u_ahb_regs.* u_fab_rst_sync.*

# The tree's leaf search, SRAM hookup and reports pass through the gates
CTS_THROUGH_GATES := 1

# Spare groups as many as release 1.1 placed, though the logic is smaller
SPARE_MIN_GROUPS := 39

# The hand-off constraints take their reference register at all three corners
# Sign-off takes its own at each corner, and the gated branches spread the
# arrivals, so one register for all three leaves the hand-off slacks up to
# 2.4 ps below sign-off's (TT setup); the check allows 3 ps here.
HANDOFF_SDC_CORNERS := 1
HANDOFF_SDC_TOLERANCE_PS := 3

export SYNTH_CLOCK_GATE_CELL SYNTH_CLOCK_GATE_BITS SYNTH_CLOCK_GATE_EXCEPT CTS_THROUGH_GATES SPARE_MIN_GROUPS \
  HANDOFF_SDC_CORNERS

GRADE_EXTRA_SETTINGS = SYNTH_CLOCK_GATE_CELL=$(SYNTH_CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) \
  SYNTH_CLOCK_GATE_EXCEPT=$(SYNTH_CLOCK_GATE_EXCEPT) CTS_THROUGH_GATES=$(CTS_THROUGH_GATES) SPARE_MIN_GROUPS=$(SPARE_MIN_GROUPS)

include grades/1ghz.mk

# The proof takes the gates' enables from the hints that synthesis writes
GRADE_HINTS := $(SYN_DIR)/emory_ide_hints
EQUIV_JOB_EXTRA := clock_gates: as_enables
