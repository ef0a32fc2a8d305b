# ============================================================================
# flow.mk    Make rules of the layout stages
# ============================================================================

# The stages find their folder and netlist in the environment. Both are set
# here for the design, so that a make of another design does not inherit
# them; the command line may still name others.
PNR_DIR      := $(BUILD)/pnr
PNR_NETLIST  := $(START_NETLIST)
export PNR_DIR PNR_NETLIST

PNR_SDC      := constraints/$(TOP)_func.sdc
PNR_SETTINGS := flow/settings.tcl flow/$(DESIGN).tcl flow/views.tcl tools/tools.mk

OPENROAD ?= openroad -no_splash
OPENROAD_VERSION = $(shell openroad -version)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before, and runs again when the
# content of its script, the settings or its inputs changes.
# $(call layout_stage,STAGE,INPUTS)
define layout_stage
$(PNR_DIR)/$(1).sha: $(2) FORCE
	$$(call content_stamp,flow/$(1).tcl $(PNR_SETTINGS) $(2),$$(LAYOUT_VERSION))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha
	$$(call layout,flow/$(1).tcl,$(PNR_DIR)/$(1).log)
endef

# The pin table that the design's settings name, if any
PIN_TABLE := $(shell sed -n 's/^set pin_table \(flow\/[^ ]*\)$$/\1/p' flow/$(DESIGN).tcl)

$(eval $(call layout_stage,floorplan,$(PNR_NETLIST) $(ADDER_CHECK) $(PNR_SDC) $(PIN_TABLE)))
$(eval $(call layout_stage,scan_swap,$(PNR_DIR)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(PNR_DIR)/scan_swap.odb))
$(eval $(call layout_stage,place,$(PNR_DIR)/pdn.odb $(PNR_SDC)))
# hunan_pce8 gets spare cells after global placement, and its chains are
# stitched with them; hunan_pce has none
ifeq ($(DESIGN),hunan_pce8)
$(eval $(call layout_stage,spares,$(PNR_DIR)/place.odb))
$(eval $(call layout_stage,scan_stitch,$(PNR_DIR)/spares.odb))
else
$(eval $(call layout_stage,scan_stitch,$(PNR_DIR)/place.odb))
endif
$(eval $(call layout_stage,detail_place,$(PNR_DIR)/scan_stitch.odb $(PNR_SDC)))

# From the clock tree on, the stages time both modes at both corners and
# share the report of the trees.
ROUTE_SETTINGS := flow/scenes.tcl flow/clock_report.tcl $(PNR_SDC) constraints/$(TOP)_shift.sdc

$(eval $(call layout_stage,cts,$(PNR_DIR)/detail_place.odb $(ROUTE_SETTINGS) tools/layout/tree_options.tcl tools/layout/hold_options.tcl))
$(eval $(call layout_stage,route_global,$(PNR_DIR)/cts.odb $(ROUTE_SETTINGS) tools/layout/hold_options.tcl))
$(eval $(call layout_stage,route_detail,$(PNR_DIR)/route_global.odb $(ROUTE_SETTINGS)))

# The sync capture slacks and the hold misses at FF, one session for each
# corner and mode, side by side
SYNC_SCENES  := func_ss func_ff shift_ss shift_ff
SYNC_WINDOWS := $(foreach scene,$(SYNC_SCENES),$(PNR_DIR)/reports/sync_window_$(scene).txt) \
                $(foreach scene,$(SYNC_SCENES),$(PNR_DIR)/reports/hold_ends_$(scene).txt) \
                $(foreach scene,$(SYNC_SCENES),$(PNR_DIR)/reports/slew_ends_$(scene).txt)

$(PNR_DIR)/sync_window.sha: $(PNR_DIR)/route_detail.odb FORCE
	$(call content_stamp,flow/sync_window.tcl flow/cut_resistance.tcl $(PNR_SETTINGS) $(ROUTE_SETTINGS) $(PNR_DIR)/route_detail.def,$(OPENROAD_VERSION))

$(SYNC_WINDOWS) &: $(PNR_DIR)/sync_window.sha
	@mkdir -p $(PNR_DIR)/reports
	@rm -f $(SYNC_WINDOWS)
	@pids=""; for scene in $(SYNC_SCENES); do \
	  PNR_SCENE=$$scene $(OPENROAD) -threads 1 -exit flow/sync_window.tcl \
	    > $(PNR_DIR)/sync_window_$$scene.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for scene in $(SYNC_SCENES); do \
	  test -s $(PNR_DIR)/reports/sync_window_$$scene.txt -a -f $(PNR_DIR)/reports/hold_ends_$$scene.txt \
	    -a -f $(PNR_DIR)/reports/slew_ends_$$scene.txt \
	    || { tail -5 $(PNR_DIR)/sync_window_$$scene.log; status=1; }; \
	done; exit $$status

$(eval $(call layout_stage,eco,$(PNR_DIR)/route_detail.odb $(SYNC_WINDOWS)))

# The last stage writes the final database, DEF, netlist and parasitics
$(PNR_DIR)/final.sha: $(PNR_DIR)/eco.odb FORCE
	$(call content_stamp,flow/finish.tcl flow/cut_resistance.tcl $(PNR_SETTINGS) $(ROUTE_SETTINGS) scripts/check_supplies.tcl $(PNR_DIR)/eco.odb,$(LAYOUT_VERSION))

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.sha
	$(call layout,flow/finish.tcl,$(PNR_DIR)/final.log)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb
	test -f $@

# The GDS merges the kit's cell layouts into the final DEF
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/merge_gds.py
	klayout -zz -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(FLOW_HOME)/platforms/asap7 -r flow/merge_gds.py \
	  > $(PNR_DIR)/merge_gds.log 2>&1 || { tail -20 $(PNR_DIR)/merge_gds.log; exit 1; }

# The netlist with scan chains comes with the placed database
$(PNR_DIR)/$(TOP).v: $(PNR_DIR)/detail_place.odb
	test -f $@

.PHONY: floorplan scan-swap pdn place spares scan-stitch detail-place
floorplan:    $(PNR_DIR)/floorplan.odb
spares:       $(PNR_DIR)/spares.odb
scan-swap:    $(PNR_DIR)/scan_swap.odb
pdn:          $(PNR_DIR)/pdn.odb
place:        $(PNR_DIR)/place.odb
scan-stitch:  $(PNR_DIR)/scan_stitch.odb
detail-place: $(PNR_DIR)/detail_place.odb

.PHONY: cts route-global route-detail eco final gds
cts:          $(PNR_DIR)/cts.odb
route-global: $(PNR_DIR)/route_global.odb
route-detail: $(PNR_DIR)/route_detail.odb
eco:          $(PNR_DIR)/eco.odb
final:        $(PNR_DIR)/final.odb
gds:          $(PNR_DIR)/final.gds

# ----------------------------------------------------------------------------
# Outline, checks and picture
# ----------------------------------------------------------------------------

# Core outline that the synthesized netlist needs, for the floorplan settings
.PHONY: outline
outline: $(PNR_NETLIST)
	@mkdir -p $(PNR_DIR)
	$(call layout,flow/outline.tcl,$(PNR_DIR)/outline.log)

# Floorplan and scan targets of the placed design
.PHONY: check-floorplan
check-floorplan: $(PNR_DIR)/scan_swap.odb $(PNR_DIR)/detail_place.odb
	$(OPENROAD) -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/check_floorplan.log

# Constraints and taps of the globally placed design
.PHONY: early-place
early-place: $(PNR_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def --out $(PNR_DIR)/early

$(PNR_DIR)/detail_place.png: $(PNR_DIR)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_STAGE=detail_place $(OPENROAD) -exit flow/picture.tcl \
	  > $(PNR_DIR)/picture.log 2>&1

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_STAGE=final $(OPENROAD) -exit flow/picture.tcl \
	  > $(PNR_DIR)/final_picture.log 2>&1

.PHONY: layout-picture route-picture
layout-picture: $(PNR_DIR)/detail_place.png
route-picture:  $(PNR_DIR)/final.png

# A constraint that matches nothing is only a warning to the timer, so the
# logs of the stages that read the constraints are searched for one.
.PHONY: layout-gates
layout-gates: $(PNR_DIR)/detail_place.odb
	scripts/check_constraint_names.sh $(PNR_DIR)/floorplan.log $(PNR_DIR)/place.log \
	  $(PNR_DIR)/detail_place.log

# The same gate over the stages from the clock tree on
.PHONY: route-gates
route-gates: $(PNR_DIR)/final.odb
	scripts/check_constraint_names.sh $(PNR_DIR)/cts.log $(PNR_DIR)/route_global.log \
	  $(PNR_DIR)/route_detail.log $(foreach scene,$(SYNC_SCENES),$(PNR_DIR)/sync_window_$(scene).log) \
	  $(PNR_DIR)/final.log

.PHONY: clean-layout
clean-layout:
	rm -rf $(PNR_DIR)
