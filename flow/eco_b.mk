# ============================================================================
# eco_b.mk    Layout of revision B: the metal-only ECO on revision A
# ============================================================================

# hunan_pce8_b is made from the final layout of hunan_pce8 (revision A) as
# that build makes it. Its stages patch a copy of that layout, route the
# changed nets alone, splice their wiring into the patched DEF, and then
# run the final stage and the GDS merge of every build. No stage places,
# sizes or adds a cell. The layout settings are those of hunan_pce8.
PNR_DIR      := $(BUILD)/pnr
PNR_NETLIST  := $(BUILD)/synth/$(TOP).v
export PNR_DIR PNR_NETLIST

REV_A        := hunan_pce8
REV_A_DIR    := build/$(REV_A)/pnr
ECO_START    := $(REV_A_DIR)/final.def
REV_A_SYNTH  := build/$(REV_A)/synth/$(TOP).v
ECO_DIR      := $(BUILD)/eco

PNR_SDC      := constraints/$(TOP)_func.sdc
PNR_SETTINGS := flow/settings.tcl flow/$(REV_A).tcl flow/views.tcl tools/tools.mk
ROUTE_SETTINGS := flow/scenes.tcl flow/clock_report.tcl $(PNR_SDC) constraints/$(TOP)_shift.sdc

OPENROAD ?= openroad -no_splash

include tools/eco.mk

# ----------------------------------------------------------------------------
# Revision A
# ----------------------------------------------------------------------------

# The start is revision A's final layout, built or confirmed by its own
# make, and its scan chains, which the patch leaves as they are
$(ECO_START) $(REV_A_DIR)/scan_chains.txt $(REV_A_DIR)/scan_swap.def: revision-a

.PHONY: revision-a
revision-a:
	$(MAKE) --no-print-directory DESIGN=$(REV_A) final

# Revision A's build makes its synthesized netlist on the way, and a second
# make of that build beside the first would race on its stamps
$(REV_A_SYNTH): revision-a

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

# The registers whose next state differs between the synthesized netlists
# of the two revisions must be the ones that the patch names
$(ECO_DIR)/differences.txt: $(REV_A_SYNTH) $(NETLIST) $(SYNTH_DIR)/liberty.txt tools/eco.mk tools/eqcheck/differ.sh
	@mkdir -p $(ECO_DIR)
	$(call netlist_differences,$(ECO_DIR)/differ,$(REV_A_SYNTH),$(NETLIST),$(SYNTH_DIR)/liberty.txt,$@.new)
	mv $@.new $@

$(ECO_DIR)/derive.pass: $(ECO_DIR)/differences.txt eco/patch.tcl scripts/check_patch_points.tcl
	rm -f $@
	tclsh scripts/check_patch_points.tcl eco/patch.tcl $<
	touch $@

.PHONY: eco-derive
eco-derive: $(ECO_DIR)/derive.pass

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call eco_stage,STAGE,INPUTS,OUTPUT)
define eco_stage
$(PNR_DIR)/$(1).sha: $(2) FORCE
	$$(call content_stamp,flow/$(1).tcl $(PNR_SETTINGS) $(2),$$(LAYOUT_VERSION))

$(PNR_DIR)/$(3): $(PNR_DIR)/$(1).sha
	$$(call layout,flow/$(1).tcl,$(PNR_DIR)/$(1).log)
endef

# The patch, on a copy of revision A's layout
export ECO_START
$(eval $(call eco_stage,eco_patch,$(ECO_START) eco/patch.tcl $(ECO_DIR)/derive.pass,eco_patch.odb))

$(PNR_DIR)/eco_patch.def $(PNR_DIR)/eco_nets.txt: $(PNR_DIR)/eco_patch.odb
	test -f $@

$(PNR_DIR)/scan_chains.txt: $(REV_A_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Routes of the changed nets alone, their wiring spliced into the patched
# DEF, and the router's check of the result. A net of the old layout that
# a marker names is routed again in the next pass, or the branch beside it
# starts from another old pin, up to ECO_PASSES; the stage fails if
# markers remain, or if a pass finds nothing to change.
ECO_PASSES := 4
ECO_ROUTE_FILES := flow/eco_route.tcl flow/eco_check.tcl scripts/splice_routes.py eco/patch.tcl

# A script named by ECO_PLANT edits each spliced DEF before its check, for
# the test of the stage below
ECO_PLANT ?=

$(PNR_DIR)/eco_route.sha: $(PNR_DIR)/eco_patch.odb $(PNR_DIR)/eco_nets.txt FORCE
	$(call content_stamp,$(ECO_ROUTE_FILES) $(PNR_SETTINGS) $(PNR_DIR)/eco_patch.odb $(PNR_DIR)/eco_patch.def $(PNR_DIR)/eco_nets.txt,$(LAYOUT_VERSION))

$(PNR_DIR)/eco.def: $(PNR_DIR)/eco_route.sha
	@rm -f $(PNR_DIR)/eco_neighbours.txt $(PNR_DIR)/eco_retarget.txt $@
	@for pass in $$(seq 1 $(ECO_PASSES)); do \
	  $(call layout,flow/eco_route.tcl,$(PNR_DIR)/eco_route_$$pass.log) > /dev/null \
	    || { tail -n 3 $(PNR_DIR)/eco_route_$$pass.log; exit 1; }; \
	  scripts/splice_routes.py $(PNR_DIR)/eco_patch.def $(PNR_DIR)/eco_route.def \
	    $(PNR_DIR)/eco_route_nets.txt $(PNR_DIR)/eco_branches.txt $@.new || exit 1; \
	  mv $@.new $(PNR_DIR)/eco.def; \
	  $(if $(ECO_PLANT),$(ECO_PLANT) $(PNR_DIR)/eco.def $(PNR_DIR)/eco_route_nets.txt || exit 1;) \
	  $(call layout,flow/eco_check.tcl,$(PNR_DIR)/eco_check_$$pass.log) > /dev/null \
	    || { tail -n 3 $(PNR_DIR)/eco_check_$$pass.log; rm -f $@; exit 1; }; \
	  result=$$(grep '^ECO check:' $(PNR_DIR)/eco_check_$$pass.log); \
	  echo "pass $$pass: $$result"; \
	  case "$$result" in "ECO check: 0 markers"*) exit 0;; \
	    *", 0 nets to change"*) rm -f $@; echo "ECO: markers remain, and no net of them may change"; exit 1;; esac; \
	done; rm -f $@; echo "ECO: markers remain after $(ECO_PASSES) passes"; exit 1

$(eval $(call eco_stage,eco_read,$(PNR_DIR)/eco.def,eco.odb))

# The route stage must fail on a marker that no net of the ECO may mend: a
# short planted between two held nets in each spliced DEF, in a build
# folder of its own
PLANT_BUILD := build/$(DESIGN)_plant
PLANT_LOG   := $(PLANT_BUILD)/plant.log

.PHONY: eco-plant-test
eco-plant-test:
	rm -rf $(PLANT_BUILD)
	mkdir -p $(PLANT_BUILD)
	@if $(MAKE) --no-print-directory DESIGN=$(DESIGN) BUILD=$(PLANT_BUILD) ECO_PLANT=tests/eco/plant_marker.py \
	     $(PLANT_BUILD)/pnr/eco.def > $(PLANT_LOG) 2>&1; then \
	  echo "FAIL  the route stage passed a planted short, see $(PLANT_LOG)"; exit 1; \
	fi
	@grep -E '^(planted|pass [0-9]|ECO:)' $(PLANT_LOG)
	@grep -q '^ECO: markers remain, and no net of them may change' $(PLANT_LOG) || \
	  { echo "FAIL  the route stage failed otherwise, see $(PLANT_LOG)"; exit 1; }
	@echo "PASS  the route stage failed on the planted short"

# The last stage writes the final database, DEF, netlist and parasitics
$(PNR_DIR)/final.sha: $(PNR_DIR)/eco.odb FORCE
	$(call content_stamp,flow/finish.tcl flow/cut_resistance.tcl $(PNR_SETTINGS) $(ROUTE_SETTINGS) scripts/check_supplies.tcl $(PNR_DIR)/eco.odb,$(LAYOUT_VERSION))

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.sha
	$(call layout,flow/finish.tcl,$(PNR_DIR)/final.log)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb
	test -f $@

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/merge_gds.py
	klayout -zz -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(FLOW_HOME)/platforms/asap7 -r flow/merge_gds.py \
	  > $(PNR_DIR)/merge_gds.log 2>&1 || { tail -20 $(PNR_DIR)/merge_gds.log; exit 1; }

.PHONY: eco-patch eco-route final gds
eco-patch: $(PNR_DIR)/eco_patch.odb
eco-route: $(PNR_DIR)/eco.def
final:     $(PNR_DIR)/final.odb $(PNR_DIR)/scan_chains.txt
gds:       $(PNR_DIR)/final.gds $(PNR_DIR)/scan_chains.txt

# The netlist of the layout is the ECO's: revision B has no placed netlist
# of its own
LAYOUT_NETLIST := $(PNR_DIR)/final.v

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

# The floorplan is revision A's, and the placed layout the ECO's
.PHONY: check-floorplan
check-floorplan: $(PNR_DIR)/final.def $(REV_A_DIR)/scan_swap.def
	CHECK_FLOORPLAN_DEF=$(REV_A_DIR)/scan_swap.def CHECK_PLACED_DEF=$${CHECK_PLACED_DEF:-$(PNR_DIR)/final.def} \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/check_floorplan.log

.PHONY: route-gates
route-gates: $(PNR_DIR)/final.odb
	scripts/check_constraint_names.sh $(PNR_DIR)/final.log

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_STAGE=final $(OPENROAD) -exit flow/picture.tcl \
	  > $(PNR_DIR)/final_picture.log 2>&1

.PHONY: route-picture
route-picture: $(PNR_DIR)/final.png

.PHONY: clean-layout
clean-layout:
	rm -rf $(PNR_DIR) $(ECO_DIR)
