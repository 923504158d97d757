# Shift-mode timing views and the scan_en timing

# Shift views
# Each corner's view is written twice in shift mode, once from the shift
# constraints and once with scan_en free, and scan_en's pin group is then
# taken from the second into the first. Freeing scan_en also changes other
# arcs, because the case analysis picks among the cells' conditional arcs, so
# the second view is never handed off.
HANDOFF_SHIFT_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/emory_ide_shift_$(corner).lib)
HANDOFF_FILES += $(HANDOFF_SHIFT_FILES)
SHIFT_PLAIN_DIR = $(HANDOFF_DIR)/work/shift
SHIFT_FREE_DIR = $(HANDOFF_DIR)/work/shift_scan_en_free
SHIFT_CASE_LINE := ^set_case_analysis 1 \[get_ports scan_en\]

.PHONY: handoff-shift-views handoff-shift-splice-bad handoff-scan-en handoff-scan-en-bad

handoff-views: $(HANDOFF_SHIFT_FILES)
handoff-shift-views: $(HANDOFF_SHIFT_FILES)
	@ls -l $(HANDOFF_SHIFT_FILES) | awk '{printf "handoff: %12d bytes  %s\n", $$5, $$9}'

# Keep the functional views functional
# The mode comes from the environment, so a HANDOFF_MODE left there must not
# turn a functional view into a shift one.
$(HANDOFF_DIR)/emory_ide_%.lib: export HANDOFF_MODE = func

# Write a shift view into a folder of its own: $(1) folder, $(2) settings
# The router writes the view into its HANDOFF_DIR and reads the SPEF there.
define shift_view_recipe
	@mkdir -p $(1)
	@ln -sf $(abspath $(HANDOFF_DIR)/emory_ide.spef) $(1)/emory_ide.spef
	@echo "handoff: shift view at $* in $(1)"
	@FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(1) HANDOFF_VIEW=lib HANDOFF_CORNER=$* HANDOFF_MODE=shift $(2) \
	  $(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff.tcl > $(1)/lib_$*.log 2>&1 \
	  || (tail -30 $(1)/lib_$*.log; exit 1)
	@grep -E '^handoff: (shift|wrote)' $(1)/lib_$*.log
endef

$(HANDOFF_DIR)/emory_ide_shift_%.lib: export HANDOFF_MODE = shift
$(HANDOFF_DIR)/emory_ide_shift_%.lib: $(HANDOFF_DIR)/emory_ide.spef $(SHIFT_SDC) flow/handoff.tcl flow/handoff_pin_load.tcl \
  $(HANDOFF_TIMER_HOOKS) scripts/splice_lib_pin.py
	$(call shift_view_recipe,$(SHIFT_PLAIN_DIR))
	@mkdir -p $(SHIFT_FREE_DIR)
	@test "$$(grep -c '$(SHIFT_CASE_LINE)' $(SHIFT_SDC))" = 1 \
	  || { echo "handoff: $(SHIFT_SDC) has no single case analysis on scan_en"; exit 1; }
	@grep -v '$(SHIFT_CASE_LINE)' $(SHIFT_SDC) > $(SHIFT_FREE_DIR)/emory_ide_shift_free_$*.sdc
	$(call shift_view_recipe,$(SHIFT_FREE_DIR),SHIFT_SDC=$(SHIFT_FREE_DIR)/emory_ide_shift_free_$*.sdc)
	python3 scripts/splice_lib_pin.py --view $(SHIFT_PLAIN_DIR)/emory_ide_shift_$*.lib \
	  --donor $(SHIFT_FREE_DIR)/emory_ide_shift_$*.lib --pin scan_en --out $@.new
	@mv $@.new $@

# A donor without scan_en's arcs, which the splice must refuse
handoff-shift-splice-bad:
	@test -r $(SHIFT_PLAIN_DIR)/emory_ide_shift_ss.lib || { echo "splice_bad: no $(SHIFT_PLAIN_DIR)/emory_ide_shift_ss.lib"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "splice_bad: the plain SS shift view as its own donor"
	@python3 scripts/splice_lib_pin.py --view $(SHIFT_PLAIN_DIR)/emory_ide_shift_ss.lib \
	  --donor $(SHIFT_PLAIN_DIR)/emory_ide_shift_ss.lib --pin scan_en --out $(HANDOFF_CHECK_DIR)/splice_bad.lib \
	  > $(HANDOFF_CHECK_DIR)/splice_bad.log 2>&1; code=$$?; cat $(HANDOFF_CHECK_DIR)/splice_bad.log; \
	  if [ $$code -ne 0 ] && grep -q '^splice: FAIL .* gives scan_en no arcs' $(HANDOFF_CHECK_DIR)/splice_bad.log; then \
	    echo "splice_bad: PASS, the splice refused a donor without arcs"; \
	  else \
	    echo "splice_bad: FAIL, exit $$code"; exit 1; \
	  fi

# Time scan_en at every test enable, one corner per session
SCAN_EN_DIR = $(HANDOFF_CHECK_DIR)/scan_en
SCAN_EN_BAD_DIR = $(SCAN_EN_DIR)/bad

scan_en_check = HANDOFF_DIR=$(HANDOFF_DIR) CHECK_CORNER=$(1) CHECK_LOG_DIR=$(2) $(3) \
  timeout $(CHECK_TIMEOUT) sta -threads $(CHECK_THREADS) -no_splash -exit scripts/check_scan_en.tcl > $(2)/scan_en_$(1).log 2>&1

handoff-scan-en:
	@mkdir -p $(SCAN_EN_DIR)
	@echo "check: scan_en timing of $(HANDOFF_DIR) at $(HANDOFF_CORNERS)"
	@status=0; \
	  for corner in $(HANDOFF_CORNERS); do \
	    start=$$(date +%s); log=$(SCAN_EN_DIR)/scan_en_$$corner.log; \
	    $(call scan_en_check,$$corner,$(SCAN_EN_DIR)) || echo "scan_en: $$corner exit $$?"; \
	    grep -E '^scan_en: ([A-Z]{2} |netlist|timer|worst|window|FAULT|PASS|FAIL)' $$log || tail -5 $$log; \
	    grep -q '^scan_en: PASS' $$log || status=1; \
	    echo "scan_en: $$corner took $$(( $$(date +%s) - start )) s"; \
	  done; \
	  echo "scan_en: windows at the block's pins, from the ideal clock edge before the sign-off driver"; \
	  grep -h '^scan_en: window' $(foreach corner,$(HANDOFF_CORNERS),$(SCAN_EN_DIR)/scan_en_$(corner).log); \
	  exit $$status

# A netlist copy with one scan flop's SE cut from scan_en, which the check must fail
# It counts as caught only if that pin is named as lacking its figures.
handoff-scan-en-bad:
	@mkdir -p $(SCAN_EN_BAD_DIR)
	@awk 'cut == 0 && /^ *SDFH/ && $$2 !~ /^\\?spare/ { inside = 1; name = $$2 } \
	  inside && sub(/\.SE\([^)]*\)/, ".SE()") { cut = 1; inside = 0; sub(/^\\/, "", name); print name "/SE" > "$(SCAN_EN_BAD_DIR)/cut.txt" } \
	  inside && /\);$$/ { inside = 0 } \
	  { print } END { exit !cut }' $(HANDOFF_DIR)/emory_ide.v > $(SCAN_EN_BAD_DIR)/emory_ide.v \
	  || { echo "scan_en_bad: no scan flop found in $(HANDOFF_DIR)/emory_ide.v"; exit 1; }
	@echo "scan_en_bad: $$(cat $(SCAN_EN_BAD_DIR)/cut.txt) cut from scan_en in $(SCAN_EN_BAD_DIR)/emory_ide.v"
	@$(call scan_en_check,ss,$(SCAN_EN_BAD_DIR),CHECK_NETLIST=$(SCAN_EN_BAD_DIR)/emory_ide.v); code=$$?; \
	  log=$(SCAN_EN_BAD_DIR)/scan_en_ss.log; \
	  grep -E '^scan_en: (FAULT|PASS|FAIL)' $$log || tail -5 $$log; \
	  if [ $$code -ne 0 ] && grep -q '^scan_en: FAIL' $$log \
	    && grep -qxF "scan_en: FAULT no figure for $$(cat $(SCAN_EN_BAD_DIR)/cut.txt) setup" $$log; then \
	    echo "scan_en_bad: PASS, the check failed on the cut pin"; \
	  else \
	    echo "scan_en_bad: FAIL, exit $$code"; exit 1; \
	  fi

HANDOFF_EXTRA_CHECKS += handoff-scan-en handoff-scan-en-bad handoff-shift-splice-bad
