# emory_ide faster speed grade, trial settings

# Trial periods of core_clk in ps, each in a build folder of its own
# make place gives the plain retarget, make vt-plan then swaps failing paths to SLVT.
# A trial name ending in s lets synthesis use SLVT too.
TRIAL ?= p1000
GRADE_TRIALS := p1000 p950 p925 p900 p850 p900s
CORE_PERIOD_PS := $(patsubst p%,%,$(TRIAL:s=))

# Cells and synthesis margin as at 850 MHz
CELL_VTS := $(if $(filter %s,$(TRIAL)),LVT RVT SLVT,LVT RVT)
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
