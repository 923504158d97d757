# emory_ide layout flow

# Stand alone from the project root, or inside the top Makefile
ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif

SYN_DIR ?= build/syn
FLOW_DIR ?= build/flow
FUNC_SDC := constraints/emory_ide_func.sdc
SHIFT_SDC := constraints/emory_ide_shift.sdc

# RTL list from design.json, else every file in rtl/
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

# Sources that synthesis reads: the patched copy
include flow/sources.mk
SYNTH_RTL_FILES ?= $(PATCHED_RTL_FILES)

.PHONY: synth floorplan pdn place place-check place-image equiv flow-clean FORCE

synth: $(SYN_DIR)/emory_ide.v
floorplan: $(FLOW_DIR)/2_pdn.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on changed content and not on a fresh timestamp.
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A speed grade's settings count as content of every stage
GRADE_VARS ?=
ifneq ($(GRADE_VARS),)
$(GRADE_VARS): FORCE
	@mkdir -p $(@D)
	@echo '$(GRADE_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

$(SYN_DIR)/synth.stamp: tools/synth.tcl $(FUNC_SDC) $(SYNTH_RTL_FILES) $(GRADE_VARS) FORCE
	$(stamp)
# Every grade takes its pins from release 1.1's layout
PINS_FROM ?= flow/pins.def
export PINS_FROM

$(FLOW_DIR)/floorplan.stamp: flow/floorplan.tcl flow/scan.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_DIR)/1_synth.v $(PINS_FROM) $(GRADE_VARS) FORCE
	$(stamp)
$(FLOW_DIR)/pdn.stamp: flow/pdn.tcl flow/settings.tcl $(FLOW_DIR)/2_floorplan.def $(GRADE_VARS) FORCE
	$(stamp)
$(FLOW_DIR)/place.stamp: flow/place.tcl flow/scan.tcl flow/spares.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_DIR)/2_pdn.odb $(GRADE_VARS) FORCE
	$(stamp)

# Stages
$(SYN_DIR)/emory_ide.v: $(SYN_DIR)/synth.stamp
	$(call synth_recipe,$@,$(FUNC_SDC),$(SYNTH_RTL_FILES))

$(FLOW_DIR)/1_synth.v: $(SYN_DIR)/emory_ide.v
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/floorplan.stamp
	$(call pnr_recipe,flow/floorplan.tcl,2_floorplan)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call pnr_recipe,flow/pdn.tcl,2_pdn)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(call pnr_recipe,flow/place.tcl,3_place)

# Threshold swaps of a speed grade on the placement
.PHONY: vt-plan
vt-plan: $(FLOW_DIR)/3_vt.odb

$(FLOW_DIR)/vt.stamp: flow/vt_plan.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_DIR)/3_place.odb $(GRADE_VARS) FORCE
	$(stamp)

$(FLOW_DIR)/3_vt.odb: $(FLOW_DIR)/vt.stamp
	$(call pnr_recipe,flow/vt_plan.tcl,3_vt)

# Worst slack and TNS of each path group, on the placement and after the Vt plan
.PHONY: groups groups-vt
groups: private export GROUPS_DB := $(FLOW_DIR)/3_place.odb
groups: $(FLOW_DIR)/3_place.odb flow/path_groups.tcl
	$(call pnr_recipe,flow/report_groups.tcl,groups_place)

groups-vt: private export GROUPS_DB := $(FLOW_DIR)/3_vt.odb
groups-vt: $(FLOW_DIR)/3_vt.odb flow/path_groups.tcl
	$(call pnr_recipe,flow/report_groups.tcl,groups_vt)

# Picture of the placement after the Vt plan, cells coloured by Vt
VT_PICTURE ?= $(FLOW_DIR)/vt.png
.PHONY: vt-picture
vt-picture: $(FLOW_DIR)/3_vt.odb flow/place_picture.py
	PICTURE_DEF=$(FLOW_DIR)/3_vt.def PICTURE_PNG=$(VT_PICTURE) $${PYTHON_EXE:-python3} flow/place_picture.py

# Checks and pictures
place-check: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/logs
	@CHECK_DEF=$(FLOW_DIR)/3_place.def CHECK_CHAINS=1 openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/logs/place_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SKIP|check_floorplan)' $(FLOW_DIR)/logs/place_check.log; exit $$status

# Prove the placed netlist, scan chains stitched, equal to the RTL
equiv: $(FLOW_DIR)/3_place.odb
	$(call equiv_recipe,$(FLOW_DIR)/3_place.v,$(SYN_DIR)/emory_ide_stages,$(FLOW_DIR)/equiv,$(SYNTH_RTL_FILES))

place-image: $(FLOW_DIR)/3_place.odb
	IMAGE_DEF=$(FLOW_DIR)/3_place.def IMAGE_PNG=$(FLOW_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/logs/place_image.log 2>&1

flow-clean:
	rm -rf $(FLOW_DIR) $(SYN_DIR)

FORCE:

# Clock tree, routing and finishing
.PHONY: cts route finish eco final-image layout-picture

# Finishing starts from the ECO stage's database, which repairs what the
# routed layout still breaks
FINISH_FROM ?= $(FLOW_DIR)/6_eco.odb
export FINISH_FROM

# The clock tree starts from the placement, or from a speed grade's Vt plan
CTS_FROM ?= $(FLOW_DIR)/3_place.odb
export CTS_FROM

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/final.gds
eco: $(FLOW_DIR)/6_eco.odb

# The tree builder's bounds (CTS_ARGS) count as content of the tree stage
CTS_BOUNDS_VARS := $(FLOW_DIR)/cts_bounds.vars
$(CTS_BOUNDS_VARS): FORCE
	@mkdir -p $(@D)
	@echo '$(CTS_ARGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Print the tree builder's bounds and the grade's skew bound, for the test
# that a grade's settings do not depend on how make was started
.PHONY: tree-bounds
tree-bounds:
	@echo 'skew $(CTS_MAX_SKEW_PS) bounds $(CTS_ARGS)'

# Every variable that the make files, the environment or the command line
# set, with its value, for the same test
.PHONY: make-vars
make-vars:
	@:$(foreach name,$(sort $(.VARIABLES)),$(if $(filter file environment override command,$(firstword $(origin $(name)))),$(info $(name)=$($(name)))))

# A make run that this one starts for NESTED_GRADE, with NESTED_ARGS, as make
# signoff starts each grade's
.PHONY: grade-nested
grade-nested:
	@$(MAKE) --no-print-directory GRADE=$(NESTED_GRADE) $(NESTED_ARGS)

$(FLOW_DIR)/cts.stamp: flow/cts.tcl flow/balance.tcl flow/settings.tcl $(FUNC_SDC) $(CTS_FROM) $(GRADE_VARS) $(CTS_BOUNDS_VARS) FORCE
	$(stamp)
$(FLOW_DIR)/route.stamp: flow/route.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_DIR)/4_cts.odb $(GRADE_VARS) FORCE
	$(stamp)
$(FLOW_DIR)/finish.stamp: flow/finish.tcl flow/spares.tcl flow/settings.tcl $(FINISH_FROM) $(GRADE_VARS) FORCE
	$(stamp)
$(FLOW_DIR)/eco.stamp: flow/eco.tcl flow/balance.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_DIR)/5_route.odb $(GRADE_VARS) FORCE
	$(stamp)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call pnr_recipe,flow/cts.tcl,4_cts)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(call pnr_recipe,flow/route.tcl,5_route)

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/eco.stamp
	$(call pnr_recipe,flow/eco.tcl,6_eco)

# Merge the cells' layouts into the routed DEF
$(FLOW_DIR)/final.def: $(FLOW_DIR)/finish.stamp
	$(call pnr_recipe,flow/finish.tcl,6_finish)

# Draw the die boundary as the L, as release 1.2's GDS did
GDS_BOUNDARY ?= outline
export GDS_BOUNDARY

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	FLOW_DIR=$(FLOW_DIR) klayout -zz -r flow/gds.py > $(FLOW_DIR)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/6_gds.log; exit 1)
	@grep '^gds: ' $(FLOW_DIR)/logs/6_gds.log

# The README's picture, written into runs/ from the final GDS
LAYOUT_PICTURE ?= runs/layout.png

layout-picture: $(FLOW_DIR)/final.gds flow/picture.py
	PICTURE_GDS=$(FLOW_DIR)/final.gds PICTURE_PNG=$(LAYOUT_PICTURE) $${PYTHON_EXE:-python3} flow/picture.py

final-image: $(FLOW_DIR)/final.def
	IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_PNG=$(FLOW_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/logs/final_image.log 2>&1
