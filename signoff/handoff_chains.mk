# Scan chain view and its trace

HANDOFF_CHAINS := $(HANDOFF_DIR)/emory_ide_chains.txt

.PHONY: handoff-chains handoff-check-chains handoff-check-chains-bad

# The view alone (make handoff-chains GRADE=1ghz)
handoff-views handoff-chains: $(HANDOFF_CHAINS)

# Trace the chains in the routed database
$(HANDOFF_CHAINS): $(FLOW_DIR)/final.def flow/handoff_chains.tcl
	$(call pnr_recipe,flow/handoff_chains.tcl,handoff_chains)

# Trace the chains again in the hand-off netlist and compare with the view
chain_check = python3 scripts/check_handoff_chains.py --netlist $(HANDOFF_DIR)/emory_ide.v --view $(1) > $(2) 2>&1

handoff-check-chains:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "check: scan chains of $(HANDOFF_DIR)/emory_ide.v against $(HANDOFF_CHAINS)"
	@$(call chain_check,$(HANDOFF_CHAINS),$(HANDOFF_CHECK_DIR)/chains.log); status=$$?; \
	  grep -E '^chain_check: (chain|SE|FAULT|PASS|FAIL)' $(HANDOFF_CHECK_DIR)/chains.log || tail -5 $(HANDOFF_CHECK_DIR)/chains.log; \
	  exit $$status

# A copy of the view with two flops of one chain swapped, which the check must fail
# The copy counts as caught only if every fault is a name at one of the two positions.
HANDOFF_CHAINS_BAD_DIR = $(HANDOFF_CHECK_DIR)/chains_bad
HANDOFF_CHAINS_BAD_CHAIN ?= 3
HANDOFF_CHAINS_BAD_FIRST ?= 10
HANDOFF_CHAINS_BAD_SECOND ?= 11

handoff-check-chains-bad:
	@test -r $(HANDOFF_CHAINS) || { echo "chain_check_bad: $(HANDOFF_CHAINS) missing"; exit 1; }
	@mkdir -p $(HANDOFF_CHAINS_BAD_DIR)
	@echo "chain_check_bad: chain $(HANDOFF_CHAINS_BAD_CHAIN) positions $(HANDOFF_CHAINS_BAD_FIRST) and $(HANDOFF_CHAINS_BAD_SECOND) swapped in $(HANDOFF_CHAINS_BAD_DIR)/swapped.txt"
	@awk -v chain=$(HANDOFF_CHAINS_BAD_CHAIN) -v first=$(HANDOFF_CHAINS_BAD_FIRST) -v second=$(HANDOFF_CHAINS_BAD_SECOND) ' \
	  { line[NR] = $$0 } \
	  /^chain / { inside = $$2 == chain } \
	  inside && $$1 == first && NF == 4 { at[1] = NR } \
	  inside && $$1 == second && NF == 4 { at[2] = NR } \
	  END { \
	    if (!at[1] || !at[2]) exit 1; \
	    split(line[at[1]], one); split(line[at[2]], two); \
	    line[at[1]] = sprintf("%6d  %s  %s  %s", one[1], two[2], one[3], one[4]); \
	    line[at[2]] = sprintf("%6d  %s  %s  %s", two[1], one[2], two[3], two[4]); \
	    for (i = 1; i <= NR; i++) print line[i] }' $(HANDOFF_CHAINS) > $(HANDOFF_CHAINS_BAD_DIR)/swapped.txt \
	  || { echo "chain_check_bad: chain $(HANDOFF_CHAINS_BAD_CHAIN) has no positions $(HANDOFF_CHAINS_BAD_FIRST) and $(HANDOFF_CHAINS_BAD_SECOND)"; exit 1; }
	@$(call chain_check,$(HANDOFF_CHAINS_BAD_DIR)/swapped.txt,$(HANDOFF_CHAINS_BAD_DIR)/swapped.log); code=$$?; \
	  log=$(HANDOFF_CHAINS_BAD_DIR)/swapped.log; \
	  expected='^chain_check: FAULT chain $(HANDOFF_CHAINS_BAD_CHAIN) position ($(HANDOFF_CHAINS_BAD_FIRST)|$(HANDOFF_CHAINS_BAD_SECOND)): name in view '; \
	  ours=$$(grep -cE "$$expected" $$log); \
	  others=$$(grep '^chain_check: FAULT' $$log | grep -cvE "$$expected"); \
	  grep -E '^chain_check: (FAULT|PASS|FAIL)' $$log || tail -5 $$log; \
	  if [ $$code -ne 0 ] && grep -q '^chain_check: FAIL' $$log && [ $$ours -eq 2 ] && [ $$others -eq 0 ]; then \
	    echo "chain_check_bad: PASS, the copy failed on the two swapped flops alone"; \
	  else \
	    echo "chain_check_bad: FAIL, exit $$code, $$ours faults at the swapped flops, $$others others"; exit 1; \
	  fi

HANDOFF_EXTRA_CHECKS += handoff-check-chains handoff-check-chains-bad
