# emory_ide 1 GHz speed grade

# Period and synthesis margin
# The shared scripts read every setting below from the environment, and their
# defaults build the 850 MHz grade. Port budgets keep their absolute times.
CORE_PERIOD_PS := 1000
CORE_PERIOD_NS := 1.0
SYNTH_CORE_MARGIN := 30

# Vt sets: synthesis, floorplan, placement and the Vt plan take LVT and RVT,
# the clock tree and every later stage also SLVT
EARLY_VTS := LVT RVT
CELL_VTS := LVT RVT SLVT

# A grade built on this one (1ghz_lp) names its own folder and configuration
GRADE_NAME ?= 1ghz
GRADE_CONFIG_NAME ?= emory_ide_1ghz

GRADE_DIR := build/$(GRADE_NAME)
SYN_DIR := $(GRADE_DIR)/syn
FLOW_DIR := $(GRADE_DIR)/flow
OWN_DIR := $(GRADE_DIR)/own
HANDOFF_DIR := $(GRADE_DIR)/handoff

# The grade keeps the 850 MHz grade's pins, so its abstract is also compared
# with that one, which must be built first
HANDOFF_REFERENCE_LEF := build/handoff/emory_ide.lef
SIGNOFF_CONFIG := signoff/$(GRADE_CONFIG_NAME).toml
SIGNOFF_OUT := build/signoff/$(GRADE_CONFIG_NAME)
GRADE_DESIGN := $(GRADE_DIR)/design.json

# The patched copy of the sources, as for the 850 MHz grade
GRADE_SRC := build/patched/src
SYNTH_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

# The clock tree starts from the Vt plan, and finishing from the timing ECO
# Both are set here, since a make of the 850 MHz grade that calls this one
# exports its own.
CTS_FROM := $(FLOW_DIR)/3_vt.odb
FINISH_FROM := $(FLOW_DIR)/6_eco.odb

export CORE_PERIOD_PS SYNTH_CORE_MARGIN CELL_VTS

# Settings that the stages read from the environment, kept as content for the stamps
GRADE_VARS := $(GRADE_DIR)/grade.vars
GRADE_SETTINGS := $(strip CORE_PERIOD_PS=$(CORE_PERIOD_PS) EARLY_VTS=$(EARLY_VTS) CELL_VTS=$(CELL_VTS) SYNTH_CORE_MARGIN=$(SYNTH_CORE_MARGIN) $(GRADE_EXTRA_SETTINGS))

# The early stages see LVT and RVT alone
$(SYN_DIR)/emory_ide.v $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/2_pdn.odb $(FLOW_DIR)/3_place.odb \
  $(FLOW_DIR)/3_vt.odb: private export CELL_VTS := $(EARLY_VTS)

# The grade's design description: the patched copy at 1.0 and 2.5 ns
# At these periods the clocks' edges line up every 5 ns, so the runs of the
# register crossing take fab_clk at 2.506 ns, within sign-off's 1%; the same
# runs at exactly 2.5 ns are an own check (grade-crossing-runs).
GRADE_OFF_RATIO_TESTS := regs resets transfer_resets backpressure
GRADE_FAB_OFF_RATIO_NS := 2.506

$(GRADE_DESIGN): build/patched/design.json eco/patched_design.py grades/1ghz.mk
	@mkdir -p $(@D)
	python3 eco/patched_design.py --design design.json --prefix $(GRADE_SRC) --out $@ \
	  --clock core_clk=$(CORE_PERIOD_NS) \
	  $(foreach test,$(GRADE_OFF_RATIO_TESTS),--plusarg $(test)=+fab_period_ns=$(GRADE_FAB_OFF_RATIO_NS))

# Own checks on the grade's layout: those of the 850 MHz grade, then the
# floorplan and scan check on the placement, the abstract check, the final
# netlist against the patched RTL and the crossing runs at the exact ratio
OWN_CHECKS := scan-shift check-vt check-util xcheck-netlist place-check grade-abstract grade-equiv grade-crossing-runs $(GRADE_EXTRA_CHECKS)

GRADE_PICTURE ?= runs/layout_1ghz.png
GRADE_GATE_PICTURE ?= $(GRADE_DIR)/gates.png

.PHONY: grade-picture early-grade grade-layout signoff-grade grade-abstract grade-equiv grade-crossing-runs grade-vt-units

grade-layout: $(GRADE_DESIGN) $(FLOW_DIR)/final.gds

# Sign-off of the grade and its own checks
signoff-grade: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-one

grade-abstract: $(FLOW_DIR)/final.gds
	@test -f $(HANDOFF_REFERENCE_LEF) || { echo "grade-abstract: no 850 MHz abstract $(HANDOFF_REFERENCE_LEF) to hold the pins to;" \
	  "make signoff writes it, as does make $(HANDOFF_REFERENCE_LEF) without GRADE"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF_DIR)/emory_ide.lef $(HANDOFF_DIR)/emory_ide.gds
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-lef

GRADE_HINTS ?= $(SYN_DIR)/emory_ide_stages

grade-equiv: $(FLOW_DIR)/final.gds
	$(call equiv_recipe,$(FLOW_DIR)/final.v,$(GRADE_HINTS),$(GRADE_DIR)/equiv,$(SYNTH_RTL_FILES))

# The register crossing's runs with fab_clk at exactly 2.5 ns, on the patched copy
grade-crossing-runs: $(GRADE_DESIGN)
	bash $(GRADE_SRC)/tb/run.sh --period $(CORE_PERIOD_NS) --fab-period 2.5 --build $(CURDIR)/$(GRADE_DIR)/crossing_runs \
	  $(GRADE_OFF_RATIO_TESTS)

# Vt mix by unit on the final layout
grade-vt-units: $(FLOW_DIR)/final.gds
	python3 scripts/vt_units.py --def $(FLOW_DIR)/final.def --out $(GRADE_DIR)/vt_units.txt

# The grade's constraints held to its limits on the synthesized netlist, for CI
early-grade: $(GRADE_DESIGN) $(SYN_DIR)/emory_ide.v
	signoff run $(SIGNOFF_CONFIG) --early $(SYN_DIR)/emory_ide.v --out build/signoff/early-$(GRADE_NAME) -j 8

# The grade's layout picture for runs/, cells coloured by Vt
grade-picture: $(FLOW_DIR)/final.gds flow/place_picture.py
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(GRADE_PICTURE) $${PYTHON_EXE:-python3} flow/place_picture.py

# The clock gates and the registers behind them on the grade's layout
.PHONY: grade-gate-picture
grade-gate-picture: $(FLOW_DIR)/final.gds flow/gate_picture.py
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(GRADE_GATE_PICTURE) $${PYTHON_EXE:-python3} flow/gate_picture.py
