# Tool commands and recipes

TOOLS_MK_INCLUDED := 1

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8

SYN_DIR ?= build/syn
FLOW_DIR ?= build/flow

# Synthesize: $(1) netlist, $(2) SDC, $(3) RTL files (empty reads design.json)
define synth_recipe
	@mkdir -p $(dir $(1))
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(basename $(1)).log 2>&1 \
	  || (tail -30 $(basename $(1)).log; exit 1)
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(basename $(1)).log
endef

# Run a layout stage script: $(1) script, $(2) log name
define pnr_recipe
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout: $(1)"
	FLOW_DIR=$(FLOW_DIR) $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/$(2).log; exit 1)
	@grep -E '^[a-z]+: ' $(FLOW_DIR)/logs/$(2).log | grep -v '^read ' || true
endef
