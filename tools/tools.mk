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

# Clock tree bounds in ps, passed to clock_tree_synthesis
# Without -max_skew the tree spends skew on timing. Sign-off allows 60 ps of
# clock slew at the typical corner, so the tree aims at that at the slow one.
# A grade may bound the skew tighter (CTS_MAX_SKEW_PS).
# The bounds are set here and never taken from the environment: a make run
# that starts another for a grade (make signoff) exports its own, and the
# grade must use its own skew bound all the same.
CTS_MAX_SKEW_PS ?= 30
CTS_ARGS = -max_skew $(CTS_MAX_SKEW_PS) -max_slew 60
export CTS_ARGS

# The tree builder's own settings that a grade may ask for
export CTS_HOOKS ?= tools/cts_hooks.tcl

# The timer's own settings for the hand-off timing views
export HANDOFF_TIMER_HOOKS ?= tools/timer_hooks.tcl

# Prove a netlist equal to the RTL: $(1) netlist, $(2) stages of its
# synthesis, $(3) work folder, $(4) RTL files
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. Scan shift is
# held off and the scan outputs, which the RTL ties, are taken off both sides.
# A speed grade with SLVT cells names it in CELL_VTS.
EQUIV_VTS ?= $(or $(CELL_VTS),LVT RVT)
EQUIV_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,$(EQUIV_VTS),$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQUIV_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
# A pass takes under a minute, but a netlist with one inverted output was
# still searched after ten, so the budget ends such a run as no answer, which fails.
EQUIV_WALL ?= 600
EQUIV_THREADS ?= 8
# A netlist with clock gates from synthesis is proved with its enables as
# the registers' own, as its hints ask
EQUIV_JOB_EXTRA ?=
comma := ,
empty :=
space := $(empty) $(empty)

define equiv_recipe
	@rm -rf $(3) && mkdir -p $(3)/in
	@echo "equiv: reference from the RTL"
	$(SYNTH) ref --top emory_ide $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS)) --remove-port scan_out \
	  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 || (tail -20 $(3)/ref.log; exit 1)
	@echo "equiv: netlist without scan_out"
	perl -0pe 's/,\s*scan_out\);/);/; s/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' $(1) > $(3)/in/net.v
	@grep -q '^ wire \[7:0\] scan_out;' $(3)/in/net.v || (echo "equiv: scan_out not found in $(1)"; exit 1)
	cp -r $(2) $(3)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'emory_ide'" \
	  "verilog_design2_top: 'emory_ide'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'fab_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: ['TAPCELL_ASAP7_75t_L']" \
	  "hints: ['in/stages']" \
	  $(if $(EQUIV_JOB_EXTRA),"$(EQUIV_JOB_EXTRA)") \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: equiv.json" > $(3)/job.yaml
	@echo "equiv: proving $(1) against the RTL, at most $(EQUIV_WALL) s"
	@cd $$(realpath $(3)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -15 equiv.log; \
	  if [ $$status -eq 0 ]; then echo "equiv: PASS"; else echo "equiv: FAIL (exit $$status)"; fi; exit $$status
endef

# Run an own check script in the layout tool: $(1) script, $(2) log, $(3) database
# A check still running after CHECK_TIMEOUT seconds is ended, and fails.
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 600

define layout_check_recipe
	@mkdir -p $(dir $(2))
	@echo "check: $(1) on $(3)"
	@CHECK_DB=$(3) timeout $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1; \
	  status=$$?; grep -E '^[a-z_]+: ' $(2); \
	  if [ $$status -ne 0 ]; then grep -E '^Error' $(2) | tail -3; echo "check: $(1) failed, exit $$status, log $(2)"; fi; \
	  exit $$status
endef
