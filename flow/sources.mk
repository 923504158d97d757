# emory_ide release sources

# Every layout is built from rtl/ with the CORE_RESET_SEEN patch applied.
# The patch also brings the testbench and the register unit test that go with it.
PATCH := eco/core_reset_seen.patch
PATCHED_DIR := build/patched
PATCHED_SRC := $(PATCHED_DIR)/src
PATCHED_DESIGN := $(PATCHED_DIR)/design.json
PATCHED_RTL_FILES = $(addprefix $(PATCHED_SRC)/,$(RTL_FILES))
PATCHED_SOURCES := $(RTL_FILES) design.json $(wildcard tb/*.sv tb/*.svh tb/*.f tb/*.sh tb/models/*.sv) \
  $(wildcard tests/unit/* tests/cases/*.hex tests/xcheck/*)

.PHONY: patched unit-patched

patched: $(PATCHED_DESIGN)

# Copy and patch
$(PATCHED_DIR)/src.stamp: $(PATCH) eco/patched_design.py $(PATCHED_SOURCES) FORCE
	$(stamp)

$(PATCHED_RTL_FILES): $(PATCHED_DESIGN) ;

# Patch a new copy beside the old one and swap them, so that a run reading
# the old copy sees it whole until the swap
$(PATCHED_DESIGN): $(PATCHED_DIR)/src.stamp
	rm -rf $(PATCHED_SRC).new && mkdir -p $(PATCHED_SRC).new
	cp -r rtl tb tests design.json $(PATCHED_SRC).new/
	patch -p1 -s --no-backup-if-mismatch -d $(PATCHED_SRC).new < $(PATCH)
	rm -rf $(PATCHED_SRC) && mv $(PATCHED_SRC).new $(PATCHED_SRC)
	python3 eco/patched_design.py --design design.json --prefix $(PATCHED_SRC) --out $@
	@echo "sources: $(PATCH) applied in $(PATCHED_SRC)"

# Run the register unit tests on the patched copy
unit-patched: $(PATCHED_DESIGN)
	REGS_BUILD=$(CURDIR)/$(PATCHED_DIR)/regs SIM_HOOK=$(CURDIR)/tools/sim_unit.sh bash $(PATCHED_SRC)/tests/unit/run_regs.sh
	RESET_SKEW_BUILD=$(CURDIR)/$(PATCHED_DIR)/reset_skew SIM_HOOK=$(CURDIR)/tools/sim_unit.sh \
	  bash $(PATCHED_SRC)/tests/unit/run_reset_skew.sh
