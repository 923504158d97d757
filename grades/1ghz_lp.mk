# emory_ide 1 GHz low-power grade

# Folders and records
# Everything not set here is the 1 GHz grade's.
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

# Gates as leaf drivers (flow/gates.tcl, after the Vt plan)
# Each inserted gate moves to the centre of its registers and takes the
# weakest LVT gate cell, the tree buffers' Vt, that drives its registers and
# their wire within 48 ps of slew at SS (4/5 of the tree's 60 ps bound), with
# the clock at the gate's input at 40 ps. A gate whose load no cell drives so
# is split by placement into clones. The wire is priced as the spanning tree
# over the registers and the gate on the clock layer.
LEAF_GATE_CELLS := ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
LEAF_GATE_SLEW_PS := 48
LEAF_GATE_INPUT_PS := 40
LEAF_GATE_WIRE_FACTOR := 1.0

# The tree ends at the inserted gates, sizes them only among LVT gate cells,
# hangs each SRAM from a free tree net with a copy sized to the registers'
# mean (its arrivals within 10 ps of one another before repair, or the stage
# stops), and bounds the skew by the grade's own limit
CTS_LEAF_GATES := 1
CTS_LEAF_GATE_DONT_USE := ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICGx1_ASAP7_75t_L
CTS_SRAM_FREE_LEAF := 1
CTS_SRAM_COPY_CELLS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_SRAM_SPREAD_PS := 10
CTS_MAX_SKEW_PS := 15

# The slowest clock edge that a leaf gate may leave at its registers at TT on
# the tree stage's estimated wires, before the balancing. In release 1.7's
# layout the estimate read up to 6% under the routed slews, so this is 6%
# under the timing ECO's bound (ECO_CLOCK_SLEW_PS).
CTS_GATE_SLEW_PS := 52

# Balance each gate's branch against the free registers after the tree
# (flow/cts.tcl): gate cells within a class of one clock pin capacitance, a
# delay buffer in front of a gate still more than 6 ps early, a gate still
# more than 6 ps late taken a level up the tree; gates of port registers aim
# CTS_PORT_LEAD_PS ahead of the free mean
CTS_BALANCE_ROUNDS := 4
CTS_BALANCE_TOLERANCE_PS := 2.5
CTS_BALANCE_DELAY_FROM_PS := 6
CTS_BALANCE_SLEW_PS := 55
CTS_BALANCE_CLASSES := {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} {ICGx2p67DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
CTS_BALANCE_DELAY_CELLS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
CTS_PORT_LEAD_PS ?= 0

# SRAM hookup: the 5 nearest nets of each kind, those within 45 um of the
# SRAM's clock pin first
CTS_SRAM_CHOICES := 5
CTS_SRAM_REACH_UM := 45

# Hold buffers on the port trunks taken out again where the ECO's extracted
# wires leave room (flow/eco.tcl)
# The tree and route stages repair hold on estimated wires, which left every
# rx_data input 16 to 38 ps of hold slack at FF against the 5 ps margin. The
# ECO keeps the margin and 2 ps more for the wires that each removal changes;
# in trials the extracted slack came out within 1 ps of that prediction.
ECO_PORT_HOLD_TRIM := 1
ECO_PORT_HOLD_GUARD_PS := 2

LEAF_VARS = $(GRADE_DIR)/leaf.vars
LEAF_SETTINGS := $(strip LEAF_GATE_CELLS=$(LEAF_GATE_CELLS) LEAF_GATE_SLEW_PS=$(LEAF_GATE_SLEW_PS) \
  LEAF_GATE_INPUT_PS=$(LEAF_GATE_INPUT_PS) LEAF_GATE_WIRE_FACTOR=$(LEAF_GATE_WIRE_FACTOR) \
  CTS_LEAF_GATES=$(CTS_LEAF_GATES) CTS_LEAF_GATE_DONT_USE=$(CTS_LEAF_GATE_DONT_USE) CTS_SRAM_FREE_LEAF=$(CTS_SRAM_FREE_LEAF) \
  CTS_SRAM_COPY_CELLS=$(CTS_SRAM_COPY_CELLS) CTS_SRAM_SPREAD_PS=$(CTS_SRAM_SPREAD_PS) CTS_MAX_SKEW_PS=$(CTS_MAX_SKEW_PS) CTS_PORT_LEAD_PS=$(CTS_PORT_LEAD_PS) CTS_GATE_SLEW_PS=$(CTS_GATE_SLEW_PS) \
  CTS_BALANCE_ROUNDS=$(CTS_BALANCE_ROUNDS) CTS_BALANCE_TOLERANCE_PS=$(CTS_BALANCE_TOLERANCE_PS) \
  CTS_BALANCE_DELAY_FROM_PS=$(CTS_BALANCE_DELAY_FROM_PS) CTS_BALANCE_SLEW_PS=$(CTS_BALANCE_SLEW_PS) \
  CTS_BALANCE_CLASSES=$(CTS_BALANCE_CLASSES) CTS_BALANCE_DELAY_CELLS=$(CTS_BALANCE_DELAY_CELLS) \
  CTS_SRAM_CHOICES=$(CTS_SRAM_CHOICES) CTS_SRAM_REACH_UM=$(CTS_SRAM_REACH_UM) \
  ECO_PORT_HOLD_TRIM=$(ECO_PORT_HOLD_TRIM) ECO_PORT_HOLD_GUARD_PS=$(ECO_PORT_HOLD_GUARD_PS))
export LEAF_GATE_CELLS LEAF_GATE_SLEW_PS LEAF_GATE_INPUT_PS LEAF_GATE_WIRE_FACTOR CTS_LEAF_GATES CTS_LEAF_GATE_DONT_USE \
  CTS_SRAM_FREE_LEAF CTS_SRAM_COPY_CELLS CTS_SRAM_SPREAD_PS CTS_PORT_LEAD_PS CTS_GATE_SLEW_PS CTS_BALANCE_ROUNDS CTS_BALANCE_TOLERANCE_PS \
  CTS_BALANCE_DELAY_FROM_PS CTS_BALANCE_SLEW_PS CTS_BALANCE_CLASSES CTS_BALANCE_DELAY_CELLS CTS_SRAM_CHOICES CTS_SRAM_REACH_UM \
  ECO_PORT_HOLD_TRIM ECO_PORT_HOLD_GUARD_PS

# Spare groups as many as release 1.1 placed, though the logic is smaller
SPARE_MIN_GROUPS := 39

# Half the usual reserve on M2 for global routing
# With the tree's hold buffers on the rx trunks, nine nets cross the notch's
# inner corner on M2, one more than its gcell edge takes with the 10% reserve
# (one edge over the reserve, with free tracks). At 5% no edge is over it.
ROUTE_ADJUSTMENT_M2 := 0.05

# The same on M4
# With the gates upsized for their clock edges before the balancing, nine
# nets cross one M4 gcell edge at the notch's inner corner (98.6, 99.2 um)
# where the 10% reserve leaves eight tracks, with free tracks left.
ROUTE_ADJUSTMENT_M4 := 0.05

# The slowest clock edge that the timing ECO leaves at a gate's registers at TT
# Sign-off allows 60 ps. The gates are sized on estimated wires, and one whose
# registers the router reached the long way left 68.1 ps; the ECO upsizes such
# a gate until its registers see at most this, 5 ps under the limit.
ECO_CLOCK_SLEW_PS := 55


export SYNTH_CLOCK_GATE_CELL SYNTH_CLOCK_GATE_BITS SYNTH_CLOCK_GATE_EXCEPT CTS_THROUGH_GATES SPARE_MIN_GROUPS \
  ROUTE_ADJUSTMENT_M2 ROUTE_ADJUSTMENT_M4 ECO_CLOCK_SLEW_PS

GRADE_EXTRA_SETTINGS = SYNTH_CLOCK_GATE_CELL=$(SYNTH_CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) \
  SYNTH_CLOCK_GATE_EXCEPT=$(SYNTH_CLOCK_GATE_EXCEPT) CTS_THROUGH_GATES=$(CTS_THROUGH_GATES) SPARE_MIN_GROUPS=$(SPARE_MIN_GROUPS) \
  ROUTE_ADJUSTMENT_M2=$(ROUTE_ADJUSTMENT_M2) ROUTE_ADJUSTMENT_M4=$(ROUTE_ADJUSTMENT_M4) ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS)

include grades/1ghz.mk

# The gate stage, between the Vt plan and the clock tree
CTS_FROM := $(FLOW_DIR)/3_gates.odb

.PHONY: gates
gates: $(FLOW_DIR)/3_gates.odb

$(LEAF_VARS): FORCE
	@mkdir -p $(@D)
	@echo '$(LEAF_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/gates.stamp: flow/gates.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_DIR)/3_vt.odb $(GRADE_VARS) $(LEAF_VARS) FORCE
	$(stamp)

$(FLOW_DIR)/3_gates.odb: $(FLOW_DIR)/gates.stamp
	$(call pnr_recipe,flow/gates.tcl,3_gates)

# The tree stage reads the leaf settings too, and the layout tool's own tree
# settings
$(FLOW_DIR)/cts.stamp: $(LEAF_VARS)
$(FLOW_DIR)/cts.stamp: tools/cts_hooks.tcl

# The ECO reads the leaf gate cells and the balancing settings
$(FLOW_DIR)/eco.stamp: $(LEAF_VARS)

# The proof takes the gates' enables from the hints that synthesis writes
GRADE_HINTS := $(SYN_DIR)/emory_ide_hints
EQUIV_JOB_EXTRA := clock_gates: as_enables
