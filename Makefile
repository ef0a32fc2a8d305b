# ============================================================================
# Makefile    Build of the hunan_pce block
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -euo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

TOP   := hunan_pce
BUILD := build

# RTL files in the order of design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL)),)
  $(error design.json lists no RTL files)
endif

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their
# dates. Its stamp holds a hash of the input files and of the settings, and
# is rewritten only when that hash changes.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/$(TOP)_func.sdc
NETLIST   := $(SYNTH_DIR)/$(TOP).v

KIT_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBERTY   := $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*)) \
                 $(KIT_LIB_DIR)/fakeram7_2048x39.lib $(KIT_LIB_DIR)/fakeram7_128x64.lib
SIGNOFF_SDC   := /opt/signoff/sdc.tcl
SYNTH_INPUTS  := design.json $(RTL) $(SYNTH_SDC) $(SIGNOFF_SDC) $(SYNTH_TOOL_FILES) $(KIT_LIBERTY)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_SDC),$(RTL))

.PHONY: synth
synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQ_DIR    := $(BUILD)/eq
EQ_INPUTS := $(NETLIST) $(RTL) $(EQUIV_TOOL_FILES) $(SYNTH_DIR)/liberty.txt

$(EQ_DIR)/synth.sha: $(NETLIST) FORCE
	$(call content_stamp,$(EQ_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQ_DIR)/synth.pass: $(EQ_DIR)/synth.sha
	rm -f $@
	$(call prove_equivalence,synth,$(EQ_DIR)/synth,$(NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/liberty.txt,$(RTL))
	touch $@

.PHONY: eq
eq: $(EQ_DIR)/synth.pass

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout stages read NETLIST and may set LAYOUT_NETLIST to the netlist
# with scan chains that the layout equivalence check takes.
-include flow/flow.mk

LAYOUT_NETLIST ?= $(BUILD)/pnr/$(TOP).v

# ----------------------------------------------------------------------------
# Layout equivalence
# ----------------------------------------------------------------------------

$(EQ_DIR)/layout.sha: $(NETLIST) $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,$(EQ_INPUTS) $(LAYOUT_NETLIST),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQ_DIR)/layout.pass: $(EQ_DIR)/layout.sha
	rm -f $@
	$(call prove_equivalence,layout,$(EQ_DIR)/layout,$(LAYOUT_NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/liberty.txt,$(RTL))
	touch $@

.PHONY: eq-layout
eq-layout: $(EQ_DIR)/layout.pass

# ----------------------------------------------------------------------------
# Sign-off checks
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml

# Testbench on the RTL, as sign-off runs it
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

# Constraints of both modes against the limits, on the synthesized netlist
.PHONY: early
early: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_DIR := $(BUILD)/ci

# The RTL checks, the layout through detailed placement with its gates, the
# layout netlist's equivalence with the RTL, and the constraints on the
# placed design. Each step stops the run when it fails.
.PHONY: ci
ci:
	@passed=0; \
	for step in ci-function ci-layout ci-floorplan ci-equivalence ci-early; do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "$$step failed"; echo "$$passed passed, 1 failed"; exit 1; \
	  fi; \
	done; \
	echo "$$passed passed, 0 failed"

.PHONY: ci-function ci-layout ci-floorplan ci-equivalence ci-early
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_DIR)/function

ci-layout:
	$(MAKE) detail-place layout-gates

ci-floorplan:
	$(MAKE) check-floorplan

ci-equivalence:
	$(MAKE) eq-layout

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/detail_place.def --out $(CI_DIR)/early

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: clean
clean::
	rm -rf $(SYNTH_DIR) $(EQ_DIR)
