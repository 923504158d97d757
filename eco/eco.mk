# emory_ide ECO 1: CORE_RESET_SEEN set by every fab reset

ECO_NAME := core_reset_seen
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_DIR ?= build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_OWN_DIR := $(ECO_DIR)/own
ECO_CONFIG := signoff/emory_ide_eco1.toml
ECO_SIGNOFF_OUT ?= build/signoff/emory_ide-eco1
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff

# The release 1.1 layout that the ECO starts from
ECO_BASE_DIR ?= build/flow

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SOURCES := $(RTL_FILES) design.json $(wildcard tb/*.sv tb/*.svh tb/*.f tb/*.sh tb/models/*.sv) \
  $(wildcard tests/unit/* tests/cases/*.hex tests/xcheck/*)

.PHONY: eco-src eco-synth eco1 eco-finish eco-bench eco-bench-1.1 eco-equiv eco-compare eco-spares

eco-src: $(ECO_DIR)/design.json
eco-synth: $(ECO_SYN_DIR)/emory_ide.v

# Patched copy of the sources
$(ECO_DIR)/src.stamp: $(ECO_PATCH) eco/patched_design.py $(ECO_SOURCES) FORCE
	$(stamp)

# Each patched file comes with the copy
$(ECO_RTL_FILES): $(ECO_DIR)/design.json ;

$(ECO_DIR)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests design.json $(ECO_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/patched_design.py --design design.json --prefix $(ECO_SRC) --out $@
	@echo "eco: $(ECO_PATCH) applied in $(ECO_SRC)"

# Synthesis of the patched RTL with the unchanged synthesis script
$(ECO_SYN_DIR)/synth.stamp: tools/synth.tcl $(FUNC_SDC) $(ECO_DIR)/src.stamp FORCE
	$(stamp)

$(ECO_SYN_DIR)/emory_ide.v: $(ECO_SYN_DIR)/synth.stamp $(ECO_DIR)/design.json
	$(call synth_recipe,$@,$(FUNC_SDC),$(ECO_RTL_FILES))

# Patched testbench on the patched RTL
eco-bench: $(ECO_DIR)/design.json eco-unit
	bash $(ECO_SRC)/tb/run.sh

# Patched register unit test
.PHONY: eco-unit
eco-unit: $(ECO_DIR)/design.json
	REGS_BUILD=$(CURDIR)/$(ECO_DIR)/regs SIM_HOOK=$(CURDIR)/tools/sim_unit.sh bash $(ECO_SRC)/tests/unit/run_regs.sh

# Sign-off groups of the patched design that need only the sources
# Sign-off's bench check builds and runs the patched testbench, so CI runs it
# there alone and not also through tb/run.sh.
.PHONY: signoff-ci-eco1
signoff-ci-eco1: $(ECO_DIR)/design.json eco-unit
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/ci-eco1 -j 8

# Patched testbench on the 1.1 RTL, which must fail
ECO_OLD_DIR := $(ECO_DIR)/old_rtl
eco-bench-1.1: $(ECO_DIR)/design.json
	rm -rf $(ECO_OLD_DIR) && mkdir -p $(ECO_OLD_DIR)
	cp -r $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_OLD_DIR)/ && cp -r rtl $(ECO_OLD_DIR)/
	@status=0; bash $(ECO_OLD_DIR)/tb/run.sh resets transfer_resets > $(ECO_OLD_DIR)/bench.log 2>&1 || status=1; \
	  cat $(ECO_OLD_DIR)/bench.log; \
	  if [ $$status -eq 0 ]; then echo "eco: the patched testbench passed on the 1.1 RTL"; exit 1; fi; \
	  echo "eco: the patched testbench failed on the 1.1 RTL, as it must"

# The ECO on the routed 1.1 layout
$(ECO_FLOW_DIR)/eco1.stamp: eco/$(ECO_NAME).tcl flow/settings.tcl $(FUNC_SDC) $(ECO_BASE_DIR)/final.def FORCE
	$(stamp)

$(ECO_FLOW_DIR)/6_eco1.odb: private FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_FLOW_DIR)/6_eco1.odb: private export ECO_START := $(ECO_BASE_DIR)/final.odb
$(ECO_FLOW_DIR)/6_eco1.odb: private export ECO_FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_FLOW_DIR)/6_eco1.odb: $(ECO_FLOW_DIR)/eco1.stamp
	$(call pnr_recipe,eco/$(ECO_NAME).tcl,6_eco1)

# Finishing and stream-out as for release 1.1, in the ECO's own folder
ECO_MAKE = $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) FLOW_DIR=$(ECO_FLOW_DIR) \
  FINISH_FROM=$(ECO_FLOW_DIR)/6_eco1.odb SIGNOFF_STAGES=eco1 OWN_DIR=$(ECO_OWN_DIR) \
  SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) HANDOFF_DIR=$(ECO_HANDOFF_DIR) GDS_BOUNDARY=outline

eco1: $(ECO_FLOW_DIR)/6_eco1.odb $(ECO_SYN_DIR)/emory_ide.v
	@$(ECO_MAKE) eco-finish

eco-finish: $(FLOW_DIR)/final.gds
	cp $(ECO_BASE_DIR)/scan_chains.txt $(FLOW_DIR)/scan_chains.txt
	@$(MAKE) --no-print-directory -f $(THIS_MAKEFILE) eco-spares eco-compare eco-cone

# Spare list with the state of each spare
eco-spares:
	python3 eco/spare_state.py --spares $(ECO_FLOW_DIR)/spares.csv --used $(ECO_FLOW_DIR)/eco_spares.csv \
	  --def $(ECO_FLOW_DIR)/final.def --out $(ECO_FLOW_DIR)/spares_state.csv

# Cells, pins and wiring against the 1.1 layout
eco-compare:
	python3 eco/compare_layouts.py --start $(ECO_BASE_DIR)/final.def --final $(ECO_FLOW_DIR)/final.def \
	  --report $(ECO_FLOW_DIR)/compare.txt

# The ECO's final netlist against the patched RTL
eco-equiv: $(ECO_DIR)/design.json
	$(call equiv_recipe,$(ECO_FLOW_DIR)/final.v,$(ECO_SYN_DIR)/emory_ide_stages,$(ECO_DIR)/equiv,$(ECO_RTL_FILES))

# Sign-off of the ECO's layout, its own checks and its equivalence
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
.PHONY: signoff-eco1

signoff-eco1: eco1
	@status=0; \
	  $(ECO_MAKE) SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)" signoff-one || status=1; \
	  $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) eco-equiv || { status=1; echo "eco-equiv: FAIL"; }; \
	  exit $$status

# The register's cone against the patched netlist's, on both layouts
# The 1.1 layout must differ, or the comparison would prove nothing.
ECO_REGISTER := u_ahb_regs.reset_seen$$_DFF_P_
.PHONY: eco-cone

eco-cone:
	python3 eco/cone.py --register '$(ECO_REGISTER)' --reference $(ECO_SYN_DIR)/emory_ide.v \
	  --layout $(ECO_BASE_DIR)/final.v --report $(ECO_FLOW_DIR)/cone_1_1.txt --expect differ > $(ECO_FLOW_DIR)/cone_1_1.log \
	  || { tail -3 $(ECO_FLOW_DIR)/cone_1_1.log; exit 1; }
	@tail -1 $(ECO_FLOW_DIR)/cone_1_1.log
	python3 eco/cone.py --register '$(ECO_REGISTER)' --reference $(ECO_SYN_DIR)/emory_ide.v \
	  --layout $(ECO_FLOW_DIR)/final.v --report $(ECO_FLOW_DIR)/cone.txt --expect equal

# Hand-off views of a release: 1.2, the ECO's layout, unless RELEASE = 1.1, 1.3 or 1.5
# Release 1.4, the low-power grade's first tree, is built from its own commit.
# Each release's make names its own sign-off configuration in HANDOFF_CONFIG,
# whose allow list the timing-view check reads. The check has no default.
RELEASE ?= 1.2
.PHONY: handoff handoff-check handoff-check-lef-bad-1.3

# Release 1.3 is the 1 GHz grade, built from the patched copy into build/1ghz
# Its pins must be exactly those of 1.2, so its abstract is also compared
# with 1.2's, which must be built first.
GRADE_HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) GRADE=1ghz \
  HANDOFF_RTL_FILES="$(ECO_RTL_FILES)" HANDOFF_STAGES=build/1ghz/syn/emory_ide_stages \
  HANDOFF_REFERENCE_LEF=$(ECO_HANDOFF_DIR)/emory_ide.lef

ifeq ($(RELEASE),1.1)
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) HANDOFF_CONFIG=signoff/emory_ide.toml

handoff: handoff-views
else ifeq ($(RELEASE),1.2)
HANDOFF_MAKE = $(ECO_MAKE) HANDOFF_CONFIG=$(ECO_CONFIG) \
  HANDOFF_RTL_FILES="$(ECO_RTL_FILES)" HANDOFF_STAGES=$(ECO_SYN_DIR)/emory_ide_stages

handoff: eco1
	@$(HANDOFF_MAKE) handoff-views
else ifeq ($(RELEASE),1.3)
HANDOFF_MAKE = $(GRADE_HANDOFF_MAKE) HANDOFF_CONFIG=signoff/emory_ide_1ghz.toml

handoff:
	@$(HANDOFF_MAKE) handoff-views
else ifeq ($(RELEASE),1.4)
$(error release 1.4 is built from its own commit, a49433c; this tree builds the low-power grade as release 1.5 (RELEASE=1.5))
else ifeq ($(RELEASE),1.5)
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) GRADE=1ghz_lp \
  HANDOFF_RTL_FILES="$(ECO_RTL_FILES)" HANDOFF_STAGES=build/1ghz_lp/syn/emory_ide_hints \
  HANDOFF_REFERENCE_LEF=$(ECO_HANDOFF_DIR)/emory_ide.lef HANDOFF_CONFIG=signoff/emory_ide_1ghz_lp.toml

handoff:
	@$(HANDOFF_MAKE) handoff-views
else
$(error RELEASE is 1.1, 1.2, 1.3 or 1.5, not $(RELEASE))
endif

handoff-check:
	@$(HANDOFF_MAKE) handoff-check-views

# One hand-off check on the release's views (make release-handoff-check-lib-bad RELEASE=1.3)
release-%:
	@$(HANDOFF_MAKE) $*

# Broken copies of the grade's layout and abstract, a moved pin among them
handoff-check-lef-bad-1.3:
	@$(GRADE_HANDOFF_MAKE) handoff-check-lef-bad
