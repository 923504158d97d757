# emory_ide sign-off, own checks and hand-off

# Stand alone from the project root, or inside the top Makefile
ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif

SIGNOFF_CONFIG ?= signoff/emory_ide.toml
SIGNOFF_OUT ?= build/signoff/emory_ide
SIGNOFF_ARGS ?=
OWN_DIR ?= build/own
HANDOFF_DIR ?= build/handoff
export HANDOFF_DIR

# The hand-off constraints take their reference register at all three corners
# Sign-off takes the register nearest the mean clock arrival at each corner.
# One register chosen at SS alone left the 850 MHz grade's setup slacks at TT
# and FF 2.9 and 3.8 ps above sign-off's, where a port path is the worst.
HANDOFF_SDC_CORNERS ?= 1
export HANDOFF_SDC_CORNERS
HANDOFF_THREADS ?= 4
FINAL_DB := $(FLOW_DIR)/final.odb
THIS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# The ECO stage joins the build only where finishing starts from its database
SIGNOFF_STAGES ?= $(if $(findstring 6_eco,$(FINISH_FROM)),eco) finish

OWN_CHECKS ?= scan-shift check-vt check-util xcheck-netlist final-equiv

.PHONY: signoff signoff-one own-checks scan-shift check-vt check-util xcheck-netlist xcheck-netlist-bad final-equiv \
  handoff-views handoff-digest

# Full sign-off: the 850 MHz grade, the 1 GHz grade, then its low-power build
# The sign-off command exits 0 on OPEN too, so each verdict line is printed:
# only SIGNOFF PASS is signed off. The 850 MHz grade's abstract is written
# before the 1 GHz grades, whose abstract checks hold their pins to it.
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
GRADE_SIGNOFF_OUT := build/signoff/emory_ide_1ghz
LP_SIGNOFF_ARGS ?= $(GRADE_SIGNOFF_ARGS)
LP_SIGNOFF_OUT := build/signoff/emory_ide_1ghz_lp

signoff:
	@status=0; \
	  $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) signoff-one || status=1; \
	  $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) $(HANDOFF_DIR)/emory_ide.lef || status=1; \
	  $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) GRADE=1ghz SIGNOFF_ARGS="$(GRADE_SIGNOFF_ARGS)" signoff-grade || status=1; \
	  $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) GRADE=1ghz_lp SIGNOFF_ARGS="$(LP_SIGNOFF_ARGS)" signoff-grade || status=1; \
	  for log in $(SIGNOFF_OUT).log $(GRADE_SIGNOFF_OUT).log $(LP_SIGNOFF_OUT).log; do \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $$log 2>/dev/null | tail -1); \
	    echo "signoff: $$(basename $$log .log): $${verdict:-no verdict line}"; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "signoff: PASS, all three configurations and every own check"; \
	  else echo "signoff: FAIL"; fi; \
	  exit $$status

# One configuration and the own checks on its layout
signoff-one: $(SIGNOFF_STAGES)
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@echo "signoff: $(SIGNOFF_CONFIG) into $(SIGNOFF_OUT), log $(SIGNOFF_OUT).log"
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT).log | tail -1); \
	  echo "signoff: $${verdict:-no verdict line}"; \
	  [ -n "$$verdict" ] || status=1; \
	  $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) own-checks || status=1; \
	  if [ $$status -ne 0 ]; then echo "signoff: FAIL"; fi; \
	  exit $$status

# Own checks on the final layout, each run even where another fails
own-checks:
	@status=0; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) $$check || { status=1; echo "own-checks: $$check FAIL"; }; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "own-checks: PASS"; fi; \
	  exit $$status

scan-shift: $(FLOW_DIR)/final.def
	scripts/scan_shift --netlist $(FLOW_DIR)/final.v --chains $(FLOW_DIR)/scan_chains.txt --work $(OWN_DIR)/scan

check-vt: $(FLOW_DIR)/final.def
	$(call layout_check_recipe,scripts/check_vt.tcl,$(OWN_DIR)/check_vt.log,$(FINAL_DB))

check-util: $(FLOW_DIR)/final.def
	$(call layout_check_recipe,scripts/check_util.tcl,$(OWN_DIR)/check_util.log,$(FINAL_DB))

# Prove the final netlist equal to the patched RTL
final-equiv: $(FLOW_DIR)/final.def
	$(call equiv_recipe,$(FLOW_DIR)/final.v,$(SYN_DIR)/emory_ide_stages,$(OWN_DIR)/equiv,$(SYNTH_RTL_FILES))

# Arrival of core_clk at the registers and SRAMs, free and gated branches apart
# The layout is read as DEF. The SPEF is sign-off's where sign-off has run, and
# with CLOCK_SPEF set empty the wires are estimated. A SPEF that is named but
# cannot be read fails the report.
# CLOCK_CORNER=ff reports the fast corner from FF.spef, into files named _ff.
CLOCK_DEF ?= $(FLOW_DIR)/final.def
CLOCK_CORNER ?= ss
CLOCK_SUFFIX := $(if $(filter ff,$(CLOCK_CORNER)),_ff,)
CLOCK_SPEF ?= $(wildcard $(SIGNOFF_OUT)/parasitics/$(if $(filter ff,$(CLOCK_CORNER)),FF,SS).spef)

.PHONY: clock-report clock-reports hold-buffers

clock-report: private export CLOCK_CORNER := $(CLOCK_CORNER)
clock-report: private export CLOCK_SPEF := $(CLOCK_SPEF)
clock-report: private export CLOCK_TSV := $(OWN_DIR)/clock_sinks$(CLOCK_SUFFIX).tsv
clock-report: private export CLOCK_REPORT := $(OWN_DIR)/clock_report$(CLOCK_SUFFIX).txt
clock-report:
	$(call layout_check_recipe,flow/clock_report.tcl,$(OWN_DIR)/clock_report$(CLOCK_SUFFIX).log,$(CLOCK_DEF))

# Both corners
clock-reports:
	@$(MAKE) --no-print-directory -f $(THIS_MAKEFILE) clock-report CLOCK_CORNER=ss
	@$(MAKE) --no-print-directory -f $(THIS_MAKEFILE) clock-report CLOCK_CORNER=ff

# Hold buffers of the final layout by place: port trunks, scan inputs, SRAM
# inputs, register data, other
hold-buffers: $(FLOW_DIR)/final.def
	@mkdir -p $(OWN_DIR)
	python3 scripts/hold_buffers.py --def $(FLOW_DIR)/final.def --tsv $(OWN_DIR)/hold_buffers.tsv | tee $(OWN_DIR)/hold_buffers.txt

# Setup of each clock gate's enable against the gate's own clock, by source
GATE_SPEF ?= $(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef)

.PHONY: gate-slack

gate-slack: private export GATE_SPEF := $(GATE_SPEF)
gate-slack:
	$(call layout_check_recipe,flow/gate_slack.tcl,$(OWN_DIR)/gate_slack.log,$(FLOW_DIR)/final.def)

# Power of a layout stage on the workload, before routing
# The activity is that of a sign-off run of the same netlist; pins of cells
# added since keep the timer's default activity, and their count is printed.
POWER_DB ?= $(FLOW_DIR)/4_cts.odb
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl

.PHONY: power-estimate

power-estimate: private export POWER_ACTIVITY := $(POWER_ACTIVITY)
power-estimate:
	@test -r $(POWER_ACTIVITY) || { echo "power: no activity $(POWER_ACTIVITY)"; exit 1; }
	$(call layout_check_recipe,flow/report_power.tcl,$(OWN_DIR)/power_estimate.log,$(POWER_DB))

# Control outputs known after reset, on the final netlist from X
XCHECK_TIMEOUT ?= 300

xcheck-netlist:
	@mkdir -p $(OWN_DIR)/xcheck
	@tests/xcheck/run_netlist.py --netlist $(FLOW_DIR)/final.v --work $(OWN_DIR)/xcheck \
	  --timeout $(XCHECK_TIMEOUT) > $(OWN_DIR)/xcheck_netlist.log 2>&1; status=$$?; \
	  cat $(OWN_DIR)/xcheck_netlist.log; exit $$status

# Broken copies of the netlist, each of which the check must fail
# The second takes only the asynchronous clear off rx_ready. Its synchronous
# reset still clears it before the release, so only the sample taken before
# the first clock edge catches it.
xcheck-netlist-bad:
	@mkdir -p $(OWN_DIR)/xcheck_bad
	tests/xcheck/run_netlist.py --netlist $(FLOW_DIR)/final.v --work $(OWN_DIR)/xcheck_bad/tied \
	  --timeout $(XCHECK_TIMEOUT) --tie-reset u_core_rst_sync. --expect-fail
	tests/xcheck/run_netlist.py --netlist $(FLOW_DIR)/final.v --work $(OWN_DIR)/xcheck_bad/dropped \
	  --timeout $(XCHECK_TIMEOUT) --drop-reset u_ingress.u_skid.rx_ready --expect-fail

# Hand-off views of the 850 MHz grade, or of GRADE=1ghz or GRADE=1ghz_lp
# Each names its own sign-off configuration, whose allow list the timing-view
# check reads. Earlier releases build from their own commits.
ifdef RELEASE
$(error this tree builds release 1.8 (make handoff, with GRADE=1ghz or GRADE=1ghz_lp for the grades); release 1.7 builds from commit 72f1411, releases 1.1 to 1.6 from 6c8c0f1, 1.4 from a49433c)
endif
HANDOFF_CONFIG ?= $(SIGNOFF_CONFIG)

.PHONY: handoff handoff-check

handoff: handoff-views

handoff-check: handoff-check-views

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/emory_ide, .gds .lef .v .spef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc)

handoff-views: $(HANDOFF_FILES)
	@echo "handoff: views in $(HANDOFF_DIR)"
	@ls -l $(HANDOFF_FILES) | awk '{printf "handoff: %12d bytes  %s\n", $$5, $$9}'

$(HANDOFF_DIR)/%: PNR_THREADS = $(HANDOFF_THREADS)

$(HANDOFF_DIR)/emory_ide.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/emory_ide.lef: export HANDOFF_VIEW = lef
$(HANDOFF_DIR)/emory_ide.lef: $(FLOW_DIR)/final.def flow/handoff.tcl flow/handoff_lef.py
	$(call pnr_recipe,flow/handoff.tcl,handoff_lef)

$(HANDOFF_DIR)/emory_ide.v: export HANDOFF_VIEW = netlist
$(HANDOFF_DIR)/emory_ide.v: $(FLOW_DIR)/final.def flow/handoff.tcl
	$(call pnr_recipe,flow/handoff.tcl,handoff_netlist)

# The SPEF comes from OpenROAD's extraction of the DEF, as sign-off's does
$(HANDOFF_DIR)/emory_ide.spef: export HANDOFF_VIEW = spef
$(HANDOFF_DIR)/emory_ide.spef: $(FLOW_DIR)/final.def flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) openroad -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff.tcl \
	  > $(FLOW_DIR)/logs/handoff_spef.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/handoff_spef.log; exit 1)
	@grep -E '^(handoff|extraction): ' $(FLOW_DIR)/logs/handoff_spef.log || true

# Each corner's timing view is written in a session of its own
$(HANDOFF_DIR)/emory_ide_%.lib: export HANDOFF_VIEW = lib
$(HANDOFF_DIR)/emory_ide_%.lib: export HANDOFF_CORNER = $*
$(HANDOFF_DIR)/emory_ide_%.lib: $(HANDOFF_DIR)/emory_ide.spef $(FUNC_SDC) flow/handoff.tcl flow/handoff_pin_load.tcl \
  $(HANDOFF_TIMER_HOOKS)
	$(call pnr_recipe,flow/handoff.tcl,handoff_lib_$*)

$(HANDOFF_DIR)/emory_ide_%.sdc: export HANDOFF_VIEW = sdc
$(HANDOFF_DIR)/emory_ide_%.sdc: export HANDOFF_MODE = $*
$(HANDOFF_DIR)/emory_ide_%.sdc: $(FLOW_DIR)/final.def constraints/emory_ide_%.sdc flow/handoff.tcl \
  $(if $(HANDOFF_SDC_CORNERS),$(HANDOFF_DIR)/emory_ide.spef)
	$(call pnr_recipe,flow/handoff.tcl,handoff_sdc_$*)

# Checks of the hand-off views as the top level reads them
# The views are not prerequisites, so that a check never rebuilds the layout:
# the checks read whatever the hand-off folder holds.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_SDC_TOLERANCE_PS ?= 2
HANDOFF_PIN_CLEARANCE ?= 0.1
HANDOFF_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/emory_ide.lef
HANDOFF_CHECK_GDS ?= $(HANDOFF_DIR)/emory_ide.gds
HANDOFF_REFERENCE_LEF ?=
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

.PHONY: handoff-check-views handoff-check-lef handoff-check-lef-bad handoff-check-lib handoff-check-lib-bad handoff-check-sdc \
  handoff-equiv

handoff-check-views:
	@status=0; \
	  for check in handoff-check-lef handoff-check-lib handoff-check-sdc handoff-equiv $(HANDOFF_EXTRA_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) $$check || { status=1; echo "handoff-check: $$check FAIL"; }; \
	    echo "handoff-check: $$check took $$(( $$(date +%s) - start )) s"; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "handoff-check: PASS"; else echo "handoff-check: FAIL"; fi; \
	  exit $$status

# Check an abstract against a layout, writing the log given
# A grade that must keep another's pins names that abstract in HANDOFF_REFERENCE_LEF.
lef_check = python3 scripts/check_handoff_lef.py --lef $(1) --gds $(2) --def $(FLOW_DIR)/final.def \
  --tech-lef $(HANDOFF_TECH_LEF) --pin-clearance $(HANDOFF_PIN_CLEARANCE) \
  $(if $(HANDOFF_REFERENCE_LEF),--reference-lef $(HANDOFF_REFERENCE_LEF)) > $(3) 2>&1

handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "check: abstract $(HANDOFF_CHECK_LEF) against $(HANDOFF_CHECK_GDS)"
	@$(call lef_check,$(HANDOFF_CHECK_LEF),$(HANDOFF_CHECK_GDS),$(HANDOFF_CHECK_DIR)/lef.log); status=$$?; \
	  grep -E '^lef_check: (M[0-9]|GDS|half|reference|FAULT|PASS|FAIL)' $(HANDOFF_CHECK_DIR)/lef.log || tail -5 $(HANDOFF_CHECK_DIR)/lef.log; \
	  exit $$status

# Broken copies of the layout and the abstract, each of which the check must fail
# A case counts as caught only by a fault of its own kind that the unbroken
# views do not show, because views that already fail would fail every case.
HANDOFF_BAD_DIR = $(HANDOFF_CHECK_DIR)/bad

# The moved pin is one that sits where the reference has it, so that its
# fault is one the unbroken abstract cannot already show.
HANDOFF_BAD_PIN := scan_in[0]
HANDOFF_BAD_PIN_STEP := 0.864

lef_check_bad = $(call lef_check,$(2),$(3),$(HANDOFF_BAD_DIR)/$(1).log); code=$$?; \
  new=$$(grep -E '^lef_check: FAULT $(4)' $(HANDOFF_BAD_DIR)/$(1).log | grep -vxF -f $(HANDOFF_BAD_DIR)/base.faults); \
  if [ $$code -ne 0 ] && grep -q '^lef_check: FAIL' $(HANDOFF_BAD_DIR)/$(1).log && [ -n "$$new" ]; then \
    echo "$$new"; echo "lef_check_bad: $(1) caught"; \
  else \
    tail -3 $(HANDOFF_BAD_DIR)/$(1).log; echo "lef_check_bad: $(1) NOT caught"; status=1; \
  fi;

handoff-check-lef-bad:
	@mkdir -p $(HANDOFF_BAD_DIR)
	python3 scripts/make_bad_gds.py --gds $(HANDOFF_CHECK_GDS) --def $(FLOW_DIR)/final.def --reach 0.02 \
	  --out $(HANDOFF_BAD_DIR)/past_edge.gds
	python3 scripts/make_bad_gds.py --gds $(HANDOFF_CHECK_GDS) --def $(FLOW_DIR)/final.def --reach -0.005 \
	  --out $(HANDOFF_BAD_DIR)/near_edge.gds
	@echo "lef_check_bad: M3 obstruction added at three quarters of SIZE in $(HANDOFF_BAD_DIR)/notch_obs.lef"
	@awk '/^ *SIZE / { side = $$2 } { print } /^ *OBS *$$/ && !done { at = side * 0.75; \
	  printf "    LAYER M3 ;\n      RECT %.3f %.3f %.3f %.3f ;\n", at, at, at + 1, at + 1; done = 1 }' \
	  $(HANDOFF_CHECK_LEF) > $(HANDOFF_BAD_DIR)/notch_obs.lef
ifneq ($(HANDOFF_REFERENCE_LEF),)
	@echo "lef_check_bad: $(HANDOFF_BAD_PIN) moved $(HANDOFF_BAD_PIN_STEP) um east along the south edge in $(HANDOFF_BAD_DIR)/moved_pin.lef"
	@awk -v pin='$(HANDOFF_BAD_PIN)' -v step=$(HANDOFF_BAD_PIN_STEP) '$$1 == "PIN" { inside = $$2 == pin } \
	  $$1 == "END" && $$2 == pin { inside = 0 } \
	  inside && $$1 == "RECT" { printf "        RECT  %.3f %s %.3f %s ;\n", $$2 + step, $$3, $$4 + step, $$5; moved++; next } \
	  { print } END { exit !moved }' $(HANDOFF_CHECK_LEF) > $(HANDOFF_BAD_DIR)/moved_pin.lef
endif
	@echo "lef_check_bad: unbroken views"
	@$(call lef_check,$(HANDOFF_CHECK_LEF),$(HANDOFF_CHECK_GDS),$(HANDOFF_BAD_DIR)/base.log); \
	  grep -E '^lef_check: (FAULT|PASS|FAIL)' $(HANDOFF_BAD_DIR)/base.log > $(HANDOFF_BAD_DIR)/base.faults || true; \
	  grep -E '^lef_check: (PASS|FAIL)' $(HANDOFF_BAD_DIR)/base.log || { tail -5 $(HANDOFF_BAD_DIR)/base.log; exit 1; }
	@status=0; \
	  $(call lef_check_bad,past_edge,$(HANDOFF_CHECK_LEF),$(HANDOFF_BAD_DIR)/past_edge.gds,GDS layer [0-9]+/0 has [0-9]+ shapes in the notch) \
	  $(call lef_check_bad,near_edge,$(HANDOFF_CHECK_LEF),$(HANDOFF_BAD_DIR)/near_edge.gds,M[0-9] has [0-9]+ shapes within) \
	  $(call lef_check_bad,notch_obs,$(HANDOFF_BAD_DIR)/notch_obs.lef,$(HANDOFF_CHECK_GDS),M3 has [0-9]+ obstructions in the notch) \
	  $(if $(HANDOFF_REFERENCE_LEF),$(call lef_check_bad,moved_pin,$(HANDOFF_BAD_DIR)/moved_pin.lef,$(HANDOFF_CHECK_GDS),pin [^ ]+ shape [0-9]+ M[0-9])) \
	  if [ $$status -eq 0 ]; then echo "lef_check_bad: PASS, every broken copy failed"; else echo "lef_check_bad: FAIL"; fi; \
	  exit $$status

need_handoff_config = test -n "$(HANDOFF_CONFIG)" || { echo "check: no HANDOFF_CONFIG, the sign-off configuration of these views"; exit 1; }; \
  test -r "$(HANDOFF_CONFIG)" || { echo "check: cannot read $(HANDOFF_CONFIG)"; exit 1; }

lib_check = python3 scripts/check_handoff_lib.py --handoff $(HANDOFF_DIR) --ports $(HANDOFF_CHECK_DIR) \
  --config $(1) --tolerance $(HANDOFF_TOLERANCE_PS) > $(2) 2>&1

# The netlist is timed at each corner with the undriven constraints, which is
# how the timing views were written, to compare the views with it. The router's
# timer writes the views, so it also times the netlist here: the sign-off timer
# takes other arcs of cells with state-dependent timing, and its differences
# would hide the view's own faults.
handoff-check-lib:
	@$(need_handoff_config)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "check: timing views $(HANDOFF_DIR)/emory_ide_{ss,tt,ff}.lib, allow list of $(HANDOFF_CONFIG)"
	@grep -v '^set_driving_cell' $(HANDOFF_DIR)/emory_ide_func.sdc > $(HANDOFF_CHECK_DIR)/func_undriven.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF_DIR) CHECK_CORNER=$$corner CHECK_SDC=$(HANDOFF_CHECK_DIR)/func_undriven.sdc \
	    timeout $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_handoff_ports.tcl \
	    > $(HANDOFF_CHECK_DIR)/ports_$$corner.log 2>&1 || echo "ports: $$corner exit $$?"; \
	done
	@$(call lib_check,$(HANDOFF_CONFIG),$(HANDOFF_CHECK_DIR)/lib.log); status=$$?; \
	  grep -E '^lib_check: ([A-Z][A-Z] \||corner|design derates|allow|[0-9]+ port values|FAULT|PASS|FAIL)' $(HANDOFF_CHECK_DIR)/lib.log || true; \
	  [ $$status -eq 0 ] || grep -q '^lib_check: FAIL' $(HANDOFF_CHECK_DIR)/lib.log || tail -5 $(HANDOFF_CHECK_DIR)/lib.log; \
	  exit $$status

# A copy of the configuration without one allow entry, which the check must fail
# The copy counts as caught only by new faults, every one of them on a port of
# the dropped entry. It reads the netlist timing of the last handoff-check-lib.
HANDOFF_BAD_ALLOW ?= unread_input
HANDOFF_LIB_BAD_DIR = $(HANDOFF_CHECK_DIR)/lib_bad

handoff-check-lib-bad:
	@$(need_handoff_config)
	@for corner in $(HANDOFF_CORNERS); do test -r $(HANDOFF_CHECK_DIR)/ports_$$corner.log || \
	  { echo "lib_check_bad: no $(HANDOFF_CHECK_DIR)/ports_$$corner.log, run handoff-check-lib first"; exit 1; }; done
	@mkdir -p $(HANDOFF_LIB_BAD_DIR)
	@rm -f $(HANDOFF_LIB_BAD_DIR)/dropped.toml

# Copy the configuration without the entry
	@echo "lib_check_bad: the $(HANDOFF_BAD_ALLOW) entry of $(HANDOFF_CONFIG) dropped in $(HANDOFF_LIB_BAD_DIR)/config.toml"
	@awk -v what='$(HANDOFF_BAD_ALLOW)' -v dropped=$(HANDOFF_LIB_BAD_DIR)/dropped.toml ' \
	  function flush() { if (drop) { printf "%s", block > dropped; count++ } else printf "%s", block; block = ""; drop = 0 } \
	  /^\[/ { flush(); inside = $$1 == "[[allow]]" } \
	  inside { block = block $$0 "\n"; if ($$0 ~ "^what *= *\"" what "\"") drop = 1; next } \
	  { print } END { flush(); exit count != 1 }' $(HANDOFF_CONFIG) > $(HANDOFF_LIB_BAD_DIR)/config.toml \
	  || { echo "lib_check_bad: $(HANDOFF_CONFIG) has no single $(HANDOFF_BAD_ALLOW) entry"; exit 1; }
	@python3 -c 'import sys, tomllib; print("\n".join(f" {name}:" for entry in tomllib.load(open(sys.argv[1], "rb"))["allow"] for name in entry["names"]))' \
	  $(HANDOFF_LIB_BAD_DIR)/dropped.toml > $(HANDOFF_LIB_BAD_DIR)/dropped.names
	@echo "lib_check_bad: ports dropped:$$(tr -d ':\n' < $(HANDOFF_LIB_BAD_DIR)/dropped.names)"

# Run the real configuration first, for the faults the views already show
	@echo "lib_check_bad: real configuration"
	@$(call lib_check,$(HANDOFF_CONFIG),$(HANDOFF_LIB_BAD_DIR)/base.log); \
	  grep -E '^lib_check: FAULT' $(HANDOFF_LIB_BAD_DIR)/base.log > $(HANDOFF_LIB_BAD_DIR)/base.faults || true; \
	  grep -E '^lib_check: (allow|PASS|FAIL)' $(HANDOFF_LIB_BAD_DIR)/base.log; \
	  grep -qE '^lib_check: (PASS|FAIL)' $(HANDOFF_LIB_BAD_DIR)/base.log || { tail -5 $(HANDOFF_LIB_BAD_DIR)/base.log; exit 1; }

# Run the copy and keep the faults it adds
	@echo "lib_check_bad: copy without the $(HANDOFF_BAD_ALLOW) entry"
	@$(call lib_check,$(HANDOFF_LIB_BAD_DIR)/config.toml,$(HANDOFF_LIB_BAD_DIR)/bad.log); code=$$?; \
	  log=$(HANDOFF_LIB_BAD_DIR)/bad.log; names=$(HANDOFF_LIB_BAD_DIR)/dropped.names; \
	  grep -E '^lib_check: FAULT' $$log | grep -vxF -f $(HANDOFF_LIB_BAD_DIR)/base.faults > $(HANDOFF_LIB_BAD_DIR)/new.faults; \
	  ours=$$(grep -cF -f $$names $(HANDOFF_LIB_BAD_DIR)/new.faults); \
	  others=$$(grep -vcF -f $$names $(HANDOFF_LIB_BAD_DIR)/new.faults); \
	  grep -E '^lib_check: (allow|FAIL|PASS)' $$log; \
	  grep -F -f $$names $(HANDOFF_LIB_BAD_DIR)/new.faults; \
	  grep -vF -f $$names $(HANDOFF_LIB_BAD_DIR)/new.faults; \
	  if [ $$code -ne 0 ] && grep -q '^lib_check: FAIL' $$log && [ $$ours -gt 0 ] && [ $$others -eq 0 ]; then \
	    echo "lib_check_bad: PASS, the copy failed with $$ours new faults, all on the dropped ports"; \
	  else \
	    tail -3 $$log; echo "lib_check_bad: FAIL, exit $$code, $$ours new faults on the dropped ports, $$others on others"; exit 1; \
	  fi

# Each mode and corner is timed in a session of its own, two at a time
handoff-check-sdc:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "check: constraints $(HANDOFF_DIR)/emory_ide_{func,shift}.sdc in fresh timing sessions"
	@printf '%s\n' $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner))) | \
	  xargs -P 2 -I{} sh -c 'mode=$${1%:*}; corner=$${1#*:}; \
	    HANDOFF_DIR=$(HANDOFF_DIR) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=$(SIGNOFF_OUT)/report.json \
	    CHECK_TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS) CHECK_LOG_DIR=$(HANDOFF_CHECK_DIR) \
	    timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/check_handoff_sdc.tcl \
	    > $(HANDOFF_CHECK_DIR)/sdc_$${mode}_$${corner}.log 2>&1 || echo "sdc_check: $$mode $$corner exit $$?"' _ {} \
	  > $(HANDOFF_CHECK_DIR)/sdc_exits.log
	@status=0; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_CHECK_DIR)/sdc_$${mode}_$${corner}.log; \
	    grep -E '^sdc_check: .*(slack|matched)' $$log || { tail -3 $$log; status=1; }; \
	    grep -q '^sdc_check: PASS' $$log || status=1; \
	  done; done; \
	  cat $(HANDOFF_CHECK_DIR)/sdc_exits.log; \
	  exit $$status

# Prove the hand-off netlist equal to the RTL, as the placed netlist is
HANDOFF_RTL_FILES ?= $(SYNTH_RTL_FILES)
HANDOFF_STAGES ?= $(or $(GRADE_HINTS),$(SYN_DIR)/emory_ide_stages)

handoff-equiv:
	@test -r $(HANDOFF_DIR)/emory_ide.v || (echo "equiv: $(HANDOFF_DIR)/emory_ide.v missing"; exit 1)
	$(call equiv_recipe,$(HANDOFF_DIR)/emory_ide.v,$(HANDOFF_STAGES),$(HANDOFF_CHECK_DIR)/equiv,$(HANDOFF_RTL_FILES))

# Shift views, the scan chain view and the check in sign-off's context
HANDOFF_EXTRA_CHECKS :=
include signoff/handoff_shift.mk
include signoff/handoff_chains.mk
include signoff/handoff_context.mk

# Digests of the layout and of the hand-off files that a rebuild must repeat
# The GDS and SPEF carry the time they were written, which is left out.
handoff-digest:
	@python3 scripts/handoff_digest.py $(wildcard $(FLOW_DIR)/3_place.def) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v \
	  $(addprefix $(HANDOFF_DIR)/emory_ide,.lef .gds .v .spef)
