# emory-ide build

# A speed grade other than 850 MHz names its settings in grades/
GRADE ?=
ifneq ($(GRADE),)
include grades/$(GRADE).mk
endif

include tools/tools.mk
include flow/flow.mk
-include murphi/model.mk
-include signoff/checks.mk

SIGNOFF_CONFIG ?= signoff/emory_ide.toml
UNIT_TESTS := $(wildcard tests/unit/run_*.sh)

.PHONY: test ci bench unit gate-mutants stress formal model-check cases-check signoff-ci early xcheck

# Quick checks of the model, the units and the testbench
test: model-check cases-check unit gate-mutants stress formal xcheck bench

model-check:
	python3 model/test_model.py

# Check that the committed vectors are what the generators write
cases-check:
	python3 model/gen_cases.py
	python3 tests/cases/make_cases.py
	git diff --exit-code --stat tests/cases
	test -z "$$(git status --porcelain tests/cases)"

unit:
	@status=0; for script in $(UNIT_TESTS); do \
	  echo "unit: $$script"; bash $$script || status=1; \
	done; exit $$status

bench: $(PATCHED_DESIGN)
	bash $(PATCHED_SRC)/tb/run.sh

# The gating checks must fail on a gate enable stuck at 1
gate-mutants:
	bash tests/unit/run_sched.sh --mutant-gate
	bash tests/unit/run_ghash.sh --mutant-gate

# Proofs of the counter pipeline
formal:
	bash formal/run.sh

# Counters driven to their highest reachable values
stress:
	bash tests/stress/run.sh

# Four-state run from unknown state: no control output unknown after reset
xcheck: $(PATCHED_DESIGN)
	@mkdir -p build/xcheck
	@(python3 -c 'import json; print("\n".join(json.load(open("$(PATCHED_DESIGN)"))["files"]))'; \
	  ls tb/models/*.sv; echo tests/xcheck/xcheck_tb.sv) > build/xcheck/files.f
	tools/sim_unit.sh xcheck_tb build/xcheck/files.f --timescale 1ns/1ps > build/xcheck/xcheck.log 2>&1 \
	  || (tail -5 build/xcheck/xcheck.log; exit 1)
	@tail -2 build/xcheck/xcheck.log
	@tail -1 build/xcheck/xcheck.log | grep -qx 'BENCH PASS'

# The reset skew tests on the RTL before their mends, where every run must fail:
# both benches on the RTL of RESET_SKEW_BEFORE, and the fab bench with the write
# data cleared by the master's reset on the RTL of RESET_SKEW_WDATA_BEFORE
RESET_SKEW_BEFORE := 6dbf21c
RESET_SKEW_BEFORE_DIR := build/reset_skew_before
RESET_SKEW_WDATA_BEFORE := 72f1411
RESET_SKEW_WDATA_BEFORE_DIR := build/reset_skew_wdata_before
.PHONY: reset-skew-before reset-skew-wdata-before

# Run the tests on the RTL of a commit: commit, folder, settings of the run
# A bench that does not build or a run without a verdict fails the target, as it
# shows nothing about that RTL.
define reset_skew_must_fail
	rm -rf $(2) && mkdir -p $(2)
	git archive $(1) rtl | tar -x -C $(2)
	@$(3) RESET_SKEW_RTL=$(CURDIR)/$(2)/rtl RESET_SKEW_BUILD=$(CURDIR)/$(2)/build \
	  bash tests/unit/run_reset_skew.sh > $(2)/run.log 2>&1; \
	  runs=$$(grep -cE '^(verilator|four-state) .*seed [0-9]+: (pass|FAIL)' $(2)/run.log); \
	  failed=$$(grep -cE '^(verilator|four-state) .*seed [0-9]+: FAIL \(exit' $(2)/run.log); \
	  unrun=$$(grep -cE ': FAIL, no |build of .*: FAIL' $(2)/run.log); \
	  echo "$@: runs failed: $$failed of $$runs"; \
	  tail -1 $(2)/run.log; \
	  if [ $$unrun -ne 0 ]; then \
	    grep -E ': FAIL, no |build of .*: FAIL' $(2)/run.log | sed 's/^/  /'; \
	    echo "$@: $$unrun builds or runs gave no verdict on the RTL of $(1)"; exit 1; \
	  fi; \
	  if [ $$runs -eq 0 ] || [ $$failed -ne $$runs ]; then \
	    echo "$@: $$((runs - failed)) runs passed on the RTL of $(1)"; exit 1; \
	  fi; \
	  echo "$@: the tests failed on the RTL of $(1), as they must"
endef

reset-skew-before:
	$(call reset_skew_must_fail,$(RESET_SKEW_BEFORE),$(RESET_SKEW_BEFORE_DIR),)

reset-skew-wdata-before:
	$(call reset_skew_must_fail,$(RESET_SKEW_WDATA_BEFORE),$(RESET_SKEW_WDATA_BEFORE_DIR),RESET_SKEW_BENCHES=fab RESET_SKEW_WDATA=cleared)

# Sign-off groups that need only the sources
signoff-ci: $(PATCHED_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8

# Constraints and taps on the placed design
early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out build/signoff/early -j 8

# The 1 GHz grades' constraints against their limits, on the synthesized netlist
.PHONY: early-1ghz early-1ghz-lp
early-1ghz:
	@$(MAKE) --no-print-directory GRADE=1ghz early-grade

early-1ghz-lp:
	@$(MAKE) --no-print-directory GRADE=1ghz_lp early-grade

# What CI runs on every landing
# The testbench runs in sign-off's bench check alone, on the patched copy, in
# place of make bench. Both 1 GHz configurations read the same constraints and
# limits, so CI checks them once, on the low-power build's netlist with its
# clock gates.
ci: model-check cases-check unit unit-patched gate-mutants stress formal xcheck signoff-ci place place-check early equiv early-1ghz-lp
include tb/matrix.mk
