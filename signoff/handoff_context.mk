# Hand-off views in sign-off's context

CONTEXT_DIR ?= $(HANDOFF_CHECK_DIR)/context
CONTEXT_MODES ?= $(HANDOFF_MODES)
CONTEXT_CORNERS ?= $(HANDOFF_CORNERS)
CONTEXT_SESSIONS ?= 4
CONTEXT_TOLERANCE_PS ?= 2
CONTEXT_ABOVE_PS ?= 1
CONTEXT_BELOW_PS ?= 3
CONTEXT_VIEWS ?= $(HANDOFF_DIR)
CONTEXT_SHIFT_VIEWS ?= $(CONTEXT_VIEWS)
CONTEXT_VTS ?= $(or $(CELL_VTS),LVT RVT)

HANDOFF_EXTRA_CHECKS += handoff-check-context handoff-check-context-bad

.PHONY: handoff-check-context handoff-check-context-netlist handoff-check-context-views handoff-check-context-bad

context_view = $(if $(filter shift,$(1)),$(CONTEXT_SHIFT_VIEWS)/emory_ide_shift_$(2).lib,$(CONTEXT_VIEWS)/emory_ide_$(2).lib)

# Time the netlist: $(1) mode, $(2) corner, $(3) SDC or empty, $(4) label
context_netlist = HANDOFF_DIR=$(HANDOFF_DIR) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_LABEL=$(4) \
  CHECK_OUT=$(CONTEXT_DIR) CELL_VTS="$(CONTEXT_VTS)" \
  CHECK_SIGNOFF_TABLE=$(SIGNOFF_OUT)/timing/$(1)/$$(echo $(2) | tr a-z A-Z)/sta.tsv \
  timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/check_context_netlist.tcl

# Time a view: $(1) mode, $(2) corner, $(3) view, $(4) label
context_views = HANDOFF_DIR=$(HANDOFF_DIR) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_VIEW=$(3) CHECK_LABEL=$(4) \
  CHECK_NETLIST_TABLE=$(CONTEXT_DIR)/netlist_$(1)_$(2).tsv CHECK_OUT=$(CONTEXT_DIR) \
  timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/check_context_views.tcl

context_compare = python3 scripts/check_context.py $(1) --work $(CONTEXT_DIR) --handoff $(HANDOFF_DIR) --config $(HANDOFF_CONFIG)

# Both steps, every mode and corner
handoff-check-context:
	@$(need_handoff_config)
	@status=0; \
	  $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) handoff-check-context-netlist || status=1; \
	  $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) handoff-check-context-views || status=1; \
	  if [ $$status -eq 0 ]; then echo "context: PASS, $(HANDOFF_DIR) in sign-off's context, modes $(CONTEXT_MODES)"; \
	  else echo "context: FAIL, $(HANDOFF_DIR) in sign-off's context"; fi; \
	  exit $$status

# Step 1, each mode and corner in a session of its own
# The budgets count from sign-off's own reference register of the mode and
# corner, read from its timing table.
handoff-check-context-netlist:
	@$(need_handoff_config)
	@mkdir -p $(CONTEXT_DIR)
	@echo "context: step 1, netlist of $(HANDOFF_DIR) against $(SIGNOFF_OUT), $(CONTEXT_SESSIONS) sessions at a time"
	@rm -f $(CONTEXT_DIR)/netlist_exits.log
	@printf '%s\n' $(foreach mode,$(CONTEXT_MODES),$(foreach corner,$(CONTEXT_CORNERS),$(mode):$(corner))) | \
	  xargs -P $(CONTEXT_SESSIONS) -I{} sh -c 'mode=$${1%:*}; corner=$${1#*:}; start=$$(date +%s); \
	    $(call context_netlist,$$mode,$$corner,,) > $(CONTEXT_DIR)/netlist_$${mode}_$${corner}.log 2>&1; code=$$?; \
	    echo "context: netlist $$mode $$corner exit $$code, $$(( $$(date +%s) - start )) s"' _ {} \
	  | tee $(CONTEXT_DIR)/netlist_exits.log
	@$(call context_compare,netlist) --signoff $(SIGNOFF_OUT) --modes $(CONTEXT_MODES) --corners $(CONTEXT_CORNERS) \
	  --tolerance $(CONTEXT_TOLERANCE_PS) > $(CONTEXT_DIR)/netlist.log 2>&1; status=$$?; \
	  grep -E '^context: ' $(CONTEXT_DIR)/netlist.log || tail -5 $(CONTEXT_DIR)/netlist.log; \
	  exit $$status

# Step 2, on the reference arrivals of step 1
# Each view is one instance in a top netlist, with the budgets as plain
# delays from those arrivals, and is compared port by port.
handoff-check-context-views:
	@$(need_handoff_config)
	@echo "context: step 2, views from $(CONTEXT_VIEWS), shift views from $(CONTEXT_SHIFT_VIEWS), against step 1"
	@for mode in $(CONTEXT_MODES); do for corner in $(CONTEXT_CORNERS); do \
	  view=$$(test $$mode = shift && echo $(CONTEXT_SHIFT_VIEWS)/emory_ide_shift_$$corner.lib || echo $(CONTEXT_VIEWS)/emory_ide_$$corner.lib); \
	  test -r $$view || echo "context: $$view missing"; \
	  $(call context_views,$${mode},$${corner},$$view,) > $(CONTEXT_DIR)/views_$${mode}_$${corner}.log 2>&1; \
	  echo "context: views $$mode $$corner exit $$?"; \
	done; done
	@$(call context_compare,views) --modes $(CONTEXT_MODES) --corners $(CONTEXT_CORNERS) \
	  --above $(CONTEXT_ABOVE_PS) --below $(CONTEXT_BELOW_PS) > $(CONTEXT_DIR)/views.log 2>&1; status=$$?; \
	  grep -E '^context: ' $(CONTEXT_DIR)/views.log || tail -5 $(CONTEXT_DIR)/views.log; \
	  exit $$status

# Broken inputs, each of which a step must fail
# The SDC copy counts its budgets from the mean of the reference's late and
# early arrival, which is off by half their spread. The view copy has one
# table of one port's timing group moved by 5 ps. Each copy counts as caught
# only by faults of its own kind that the unbroken input does not show.
CONTEXT_BAD_MODE ?= func
CONTEXT_BAD_CORNER ?= ss
CONTEXT_BAD_PORT ?= pt_ready
CONTEXT_BAD_SIDE ?= setup
CONTEXT_BAD_DIR = $(CONTEXT_DIR)/bad
bad_label = $(CONTEXT_BAD_MODE)_$(CONTEXT_BAD_CORNER)

handoff-check-context-bad:
	@$(need_handoff_config)
	@for table in netlist views; do test -r $(CONTEXT_DIR)/$${table}_$(bad_label).tsv || \
	  { echo "context_bad: no $(CONTEXT_DIR)/$${table}_$(bad_label).tsv, run handoff-check-context first"; exit 1; }; done
	@mkdir -p $(CONTEXT_BAD_DIR)

# Step 1 on budgets from the mean arrival
	@python3 scripts/check_context.py midpoint --sdc $(HANDOFF_DIR)/emory_ide_$(CONTEXT_BAD_MODE).sdc \
	  --table $(CONTEXT_DIR)/netlist_$(bad_label).tsv --out $(CONTEXT_BAD_DIR)/midpoint.sdc | sed 's/^context:/context_bad:/'
	@$(call context_netlist,$(CONTEXT_BAD_MODE),$(CONTEXT_BAD_CORNER),$(CONTEXT_BAD_DIR)/midpoint.sdc,$(bad_label)_midpoint) \
	  > $(CONTEXT_DIR)/netlist_$(bad_label)_midpoint.log 2>&1 || echo "context_bad: midpoint session exit $$?"
	@$(call context_compare,netlist) --signoff $(SIGNOFF_OUT) --modes $(CONTEXT_BAD_MODE) --corners $(CONTEXT_BAD_CORNER) \
	  --tolerance $(CONTEXT_TOLERANCE_PS) > $(CONTEXT_BAD_DIR)/base_netlist.log 2>&1; \
	  grep '^context: FAULT' $(CONTEXT_BAD_DIR)/base_netlist.log > $(CONTEXT_BAD_DIR)/base_netlist.faults; \
	  $(call context_compare,netlist) --signoff $(SIGNOFF_OUT) --modes $(CONTEXT_BAD_MODE) --corners $(CONTEXT_BAD_CORNER) \
	  --tolerance $(CONTEXT_TOLERANCE_PS) --suffix _midpoint --sdc $(CONTEXT_BAD_DIR)/midpoint.sdc > $(CONTEXT_BAD_DIR)/midpoint.log 2>&1; \
	  code=$$?; log=$(CONTEXT_BAD_DIR)/midpoint.log; \
	  grep '^context: FAULT' $$log | grep -vxF -f $(CONTEXT_BAD_DIR)/base_netlist.faults > $(CONTEXT_BAD_DIR)/midpoint.faults; \
	  ours=$$(grep -c ': netlist .* ps at .*, sign-off ' $(CONTEXT_BAD_DIR)/midpoint.faults); \
	  others=$$(grep -vc ': netlist .* ps at .*, sign-off ' $(CONTEXT_BAD_DIR)/midpoint.faults); \
	  grep -E '^context: (FAULT|FAIL|PASS)' $$log | sed 's/^context:/context_bad:/'; \
	  if [ $$code -ne 0 ] && grep -q '^context: FAIL' $$log && [ $$ours -gt 0 ] && [ $$others -eq 0 ]; then \
	    echo "context_bad: midpoint caught, $$ours groups off sign-off"; \
	  else \
	    tail -3 $$log; echo "context_bad: midpoint NOT caught, exit $$code, $$ours groups off sign-off, $$others other faults"; exit 1; \
	  fi

# Step 2 on a view with one arc moved
	@python3 scripts/check_context.py bad-view --view $(call context_view,$(CONTEXT_BAD_MODE),$(CONTEXT_BAD_CORNER)) \
	  --table $(CONTEXT_DIR)/views_$(bad_label).tsv --port '$(CONTEXT_BAD_PORT)' --side $(CONTEXT_BAD_SIDE) \
	  --out $(CONTEXT_BAD_DIR)/moved_arc.lib | sed 's/^context:/context_bad:/'
	@$(call context_views,$(CONTEXT_BAD_MODE),$(CONTEXT_BAD_CORNER),$(CONTEXT_BAD_DIR)/moved_arc.lib,$(bad_label)_moved) \
	  > $(CONTEXT_DIR)/views_$(bad_label)_moved.log 2>&1 || echo "context_bad: moved arc session exit $$?"
	@$(call context_compare,views) --modes $(CONTEXT_BAD_MODE) --corners $(CONTEXT_BAD_CORNER) \
	  --above $(CONTEXT_ABOVE_PS) --below $(CONTEXT_BELOW_PS) > $(CONTEXT_BAD_DIR)/base_views.log 2>&1; \
	  grep '^context: FAULT' $(CONTEXT_BAD_DIR)/base_views.log > $(CONTEXT_BAD_DIR)/base_views.faults; \
	  $(call context_compare,views) --modes $(CONTEXT_BAD_MODE) --corners $(CONTEXT_BAD_CORNER) \
	  --above $(CONTEXT_ABOVE_PS) --below $(CONTEXT_BELOW_PS) --suffix _moved > $(CONTEXT_BAD_DIR)/moved_arc.log 2>&1; \
	  code=$$?; log=$(CONTEXT_BAD_DIR)/moved_arc.log; \
	  grep '^context: FAULT' $$log | grep -vxF -f $(CONTEXT_BAD_DIR)/base_views.faults > $(CONTEXT_BAD_DIR)/moved_arc.faults; \
	  ours=$$(grep -cF ' $(CONTEXT_BAD_PORT) $(CONTEXT_BAD_SIDE): view ' $(CONTEXT_BAD_DIR)/moved_arc.faults); \
	  others=$$(grep -vcF ' $(CONTEXT_BAD_PORT) $(CONTEXT_BAD_SIDE): view ' $(CONTEXT_BAD_DIR)/moved_arc.faults); \
	  grep -E '^context: (FAULT|FAIL|PASS)' $$log | sed 's/^context:/context_bad:/'; \
	  if [ $$code -ne 0 ] && grep -q '^context: FAIL' $$log && [ $$ours -eq 1 ] && [ $$others -eq 0 ]; then \
	    echo "context_bad: moved arc caught on $(CONTEXT_BAD_PORT) $(CONTEXT_BAD_SIDE)"; \
	  else \
	    tail -3 $$log; echo "context_bad: moved arc NOT caught, exit $$code, $$ours faults on $(CONTEXT_BAD_PORT), $$others others"; exit 1; \
	  fi
	@echo "context_bad: PASS, both broken inputs failed"
