# emory_ide faster speed grade, trial settings

# Trial periods of core_clk in ps, each in a build folder of its own
# make place gives the plain retarget, make vt-plan then swaps failing paths to SLVT.
TRIAL ?= p1000
GRADE_TRIALS := p1053 p1000 p950 p900 p850
CORE_PERIOD_PS := $(patsubst p%,%,$(TRIAL))

# Cells and synthesis margin as at 850 MHz
CELL_VTS := LVT RVT
SYNTH_CORE_MARGIN := 30

ifeq ($(filter $(TRIAL),$(GRADE_TRIALS)),)
$(error grade fast has no trial $(TRIAL); trials: $(GRADE_TRIALS))
endif

SYN_DIR := build/fast/$(TRIAL)/syn
FLOW_DIR := build/fast/$(TRIAL)/flow
export CORE_PERIOD_PS CELL_VTS SYNTH_CORE_MARGIN

# Settings that the stages read from the environment, kept as content for the stamps
GRADE_VARS := build/fast/$(TRIAL)/grade.vars
GRADE_SETTINGS := CORE_PERIOD_PS=$(CORE_PERIOD_PS) CELL_VTS=$(CELL_VTS) SYNTH_CORE_MARGIN=$(SYNTH_CORE_MARGIN)
