# ============================================================================
# views.mk    Hand-off views of the routed block
# ============================================================================

# The views are built from the final layout of the route stages, or from
# the folder in VIEWS_LAYOUT
VIEWS_LAYOUT ?= $(PNR_DIR)
VIEWS_DIR    := $(BUILD)/views
VIEWS_WORK   := $(VIEWS_DIR)/work

VIEWS_MODES   := func shift
VIEWS_CORNERS := ss tt ff
VIEWS_CASES   := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

VIEWS_GDS     := $(VIEWS_DIR)/$(DESIGN).gds
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEWS_LEF     := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_LIBERTY := $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/$(DESIGN)_$(case).lib)
VIEWS_SDC     := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_MODELS  := $(VIEWS_LIBERTY) $(VIEWS_SDC) $(VIEWS_LEF)

VIEWS_TIMEOUT := timeout 1800

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

$(VIEWS_GDS): $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_NETLIST): $(VIEWS_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit gives one set of extraction rules, so the routed DEF is extracted
# once and the result is written under each corner's name. The extractor is
# the one that sign-off uses.
$(VIEWS_SPEF) &: $(VIEWS_LAYOUT)/final.def scripts/extract_parasitics.tcl flow/cut_resistance.tcl
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_SPEF)
	EXTRACT_DEF=$< EXTRACT_SPEF=$(VIEWS_WORK)/extracted.spef $(VIEWS_TIMEOUT) $(OPENROAD) -exit \
	  scripts/extract_parasitics.tcl > $(VIEWS_WORK)/extract.log 2>&1 || \
	  { tail -n 3 $(VIEWS_WORK)/extract.log; exit 1; }
	for spef in $(VIEWS_SPEF); do \
	  sed '1,20s/^\*DATE .*/*DATE ""/' $(VIEWS_WORK)/extracted.spef > $$spef; \
	done
	rm $(VIEWS_WORK)/extracted.spef

# ----------------------------------------------------------------------------
# Timing models, constraints and abstract
# ----------------------------------------------------------------------------

# Constraints of the models, without the driving cell of the ports
$(VIEWS_WORK)/$(DESIGN)_%.sdc: constraints/$(TOP)_%.sdc scripts/strip_sdc.tcl
	tclsh scripts/strip_sdc.tcl $< $@ set_driving_cell

# One session for each mode and corner, side by side on one thread each
VIEWS_INPUTS := $(VIEWS_LAYOUT)/final.odb $(VIEWS_SPEF) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(DESIGN)_$(mode).sdc) \
  flow/write_views.tcl scripts/kit_views.tcl flow/settings.tcl $(SIGNOFF_SDC) tools/tools.mk

$(VIEWS_MODELS) &: $(VIEWS_INPUTS)
	@rm -f $(VIEWS_MODELS)
	@pids=""; for case in $(VIEWS_CASES); do \
	  VIEWS_CASE=$$case VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_THREADS=1 \
	    $(VIEWS_TIMEOUT) $(call layout,flow/write_views.tcl,$(VIEWS_WORK)/$$case.log) \
	    > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for case in $(VIEWS_CASES); do \
	  grep -q "^views of $$case written" $(VIEWS_WORK)/$$case.log \
	    || { echo "views $$case:"; tail -n 5 $(VIEWS_WORK)/$$case.log; status=1; }; \
	done; \
	for view in $(VIEWS_MODELS); do \
	  test -s $$view || { echo "views: $$view was not written"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then rm -f $(VIEWS_MODELS); fi; \
	exit $$status

.PHONY: views
views: $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_MODELS)

.PHONY: clean-views
clean-views:
	rm -rf $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------

# The models of each case, linked in a small top, against flat timing of the
# routed netlist. The check reads the views in VIEWS_CHECKED and builds
# none of them, so a missing view fails it.
VIEWS_CHECKED   ?= $(VIEWS_DIR)
VIEWS_CHECK_DIR ?= $(VIEWS_CHECKED)/check
VIEWS_SIDES     := flat model

.PHONY: check-views
check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/*.arcs
	@for side in $(VIEWS_SIDES); do \
	  pids=""; for case in $(VIEWS_CASES); do \
	    CHECK_VIEWS_SIDE=$$side CHECK_VIEWS_CASE=$$case CHECK_VIEWS_DIR=$(VIEWS_CHECKED) \
	    CHECK_VIEWS_OUT=$(VIEWS_CHECK_DIR) CHECK_VIEWS_THREADS=1 \
	      $(VIEWS_TIMEOUT) $(call layout,scripts/check_views.tcl,$(VIEWS_CHECK_DIR)/$${case}_$$side.log) \
	      > /dev/null 2>&1 & pids="$$pids $$!"; \
	  done; for pid in $$pids; do wait $$pid || true; done; \
	done
	CHECK_VIEWS_SIDE=summary CHECK_VIEWS_DIR=$(VIEWS_CHECKED) CHECK_VIEWS_OUT=$(VIEWS_CHECK_DIR) \
	  tclsh scripts/check_views.tcl
