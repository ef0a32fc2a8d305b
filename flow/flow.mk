# ============================================================================
# flow.mk    Make rules of the layout up to detailed placement
# ============================================================================

# The stages find their folder and netlist in the environment
PNR_DIR      ?= $(BUILD)/pnr
PNR_NETLIST  ?= $(BUILD)/synth/$(TOP).v
export PNR_DIR PNR_NETLIST

PNR_SDC      := constraints/$(TOP)_func.sdc
PNR_SETTINGS := flow/settings.tcl flow/views.tcl tools/tools.mk

OPENROAD ?= openroad -no_splash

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

$(eval $(call layout_stage,floorplan,$(PNR_NETLIST) $(PNR_SDC)))
$(eval $(call layout_stage,scan_swap,$(PNR_DIR)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(PNR_DIR)/scan_swap.odb))
$(eval $(call layout_stage,place,$(PNR_DIR)/pdn.odb $(PNR_SDC)))
$(eval $(call layout_stage,scan_stitch,$(PNR_DIR)/place.odb))
$(eval $(call layout_stage,detail_place,$(PNR_DIR)/scan_stitch.odb $(PNR_SDC)))

# The netlist with scan chains comes with the placed database
$(PNR_DIR)/$(TOP).v: $(PNR_DIR)/detail_place.odb
	test -f $@

.PHONY: floorplan scan-swap pdn place scan-stitch detail-place
floorplan:    $(PNR_DIR)/floorplan.odb
scan-swap:    $(PNR_DIR)/scan_swap.odb
pdn:          $(PNR_DIR)/pdn.odb
place:        $(PNR_DIR)/place.odb
scan-stitch:  $(PNR_DIR)/scan_stitch.odb
detail-place: $(PNR_DIR)/detail_place.odb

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

.PHONY: layout-picture
layout-picture: $(PNR_DIR)/detail_place.png

# A constraint that matches nothing is only a warning to the timer, so the
# logs of the stages that read the constraints are searched for one.
.PHONY: layout-gates
layout-gates: $(PNR_DIR)/detail_place.odb
	scripts/check_constraint_names.sh $(PNR_DIR)/floorplan.log $(PNR_DIR)/place.log \
	  $(PNR_DIR)/detail_place.log

.PHONY: clean-layout
clean-layout:
	rm -rf $(PNR_DIR)
