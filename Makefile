# ============================================================================
# Makefile    Build of the hunan_pce block
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -euo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# Two designs share the RTL and the scripts: hunan_pce with seven beams and
# the derivative hunan_pce8 with eight. DESIGN selects the design of a
# target; each design has its own design file, sign-off configuration,
# layout settings (flow/DESIGN.tcl) and build folder. The top module of both
# is hunan_pce.
# hunan_pce8_b is revision B of hunan_pce8, made from the final layout of
# hunan_pce8 by a metal-only ECO (flow/eco_b.mk), so its build runs after
# that of hunan_pce8.
DESIGNS := hunan_pce hunan_pce8 hunan_pce8_b
DESIGN  ?= hunan_pce
ifeq ($(filter $(DESIGN),$(DESIGNS)),)
  $(error DESIGN is one of $(DESIGNS), not $(DESIGN))
endif
ECO_DESIGNS := hunan_pce8_b

TOP         := hunan_pce
BUILD       := build/$(DESIGN)
DESIGN_FILE := $(if $(filter hunan_pce,$(DESIGN)),design.json,design_$(DESIGN).json)

# RTL files in the order of the design file, and its macros as NAME=VALUE
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
ifeq ($(strip $(RTL)),)
  $(error $(DESIGN_FILE) lists no RTL files)
endif
RTL_DEFINES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")).get("defines") or {}; \
  print(" ".join(f"{k}={v}" for k, v in d.items()))')
export DESIGN RTL_DEFINES

# Cells that the synthesis of a design may leave out beyond the common
# list, given on the command line (a trial without the full adder, say)
SYNTH_DONT_USE ?=
export SYNTH_DONT_USE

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
SYNTH_INPUTS  := $(DESIGN_FILE) $(RTL) $(SYNTH_SDC) $(SIGNOFF_SDC) $(SYNTH_TOOL_FILES) $(KIT_LIBERTY)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(RTL_DEFINES) $(SYNTH_DONT_USE))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_SDC),$(RTL))

# Synthesis also lists the Liberty files that it read, for the equivalence
# jobs
$(SYNTH_DIR)/liberty.txt: $(NETLIST)
	test -f $@

.PHONY: synth
synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Full adders on port paths
# ----------------------------------------------------------------------------

# The timing model writer drops the arc from CON to SN inside the full
# adder, so where the input s_axis_tvalid reaches the skid counter through
# two, the adders on port paths are split into gates before the layout
# (run r24 for hunan_pce8, run r27 for hunan_pce). The rest of the netlist
# keeps its adders. START_NETLIST is the netlist that the layout and its
# proof start from.
ADDER_DESIGNS := hunan_pce hunan_pce8
ADDERS_DIR    := $(BUILD)/adders
ADDER_SCRIPTS := scripts/port_adders.tcl scripts/kit_views.tcl flow/settings.tcl flow/$(DESIGN).tcl $(SYNTH_SDC)

ifneq ($(filter $(DESIGN),$(ADDER_DESIGNS)),)
START_NETLIST := $(ADDERS_DIR)/$(TOP).v

$(ADDERS_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(ADDER_SCRIPTS),$(LAYOUT_VERSION))

$(START_NETLIST): $(ADDERS_DIR)/inputs.sha
	rm -f $@
	ADDERS_MODE=rewrite ADDERS_NETLIST=$(NETLIST) ADDERS_OUT=$@ ADDERS_REPORT=$(ADDERS_DIR)/split.txt \
	  $(call layout,scripts/port_adders.tcl,$(ADDERS_DIR)/split.log) > /dev/null || \
	  { tail -n 3 $(ADDERS_DIR)/split.log; exit 1; }
	cat $(ADDERS_DIR)/split.txt

# The split netlist holds no full adder on a port path
ADDER_CHECK := $(ADDERS_DIR)/check.pass

$(ADDER_CHECK): $(START_NETLIST)
	rm -f $@
	ADDERS_MODE=check ADDERS_NETLIST=$< ADDERS_REPORT=$(ADDERS_DIR)/check.txt \
	  $(call layout,scripts/port_adders.tcl,$(ADDERS_DIR)/check.log) > /dev/null || \
	  { cat $(ADDERS_DIR)/check.txt; grep '^FAIL' $(ADDERS_DIR)/check.log; exit 1; }
	grep '^PASS' $(ADDERS_DIR)/check.log
	touch $@
else
START_NETLIST := $(NETLIST)
ADDER_CHECK   :=
endif

# Any netlist named by ADDERS_NETLIST, such as synthesis's own
.PHONY: adders adders-check
adders: $(START_NETLIST) $(ADDER_CHECK)
adders-check:
	@mkdir -p $(ADDERS_DIR)
	@status=0; ADDERS_MODE=check ADDERS_NETLIST=$(or $(ADDERS_NETLIST),$(START_NETLIST)) \
	  ADDERS_REPORT=$(ADDERS_DIR)/named_check.txt \
	  $(call layout,scripts/port_adders.tcl,$(ADDERS_DIR)/named_check.log) > /dev/null || status=$$?; \
	  cat $(ADDERS_DIR)/named_check.txt || true; grep -E '^(PASS|FAIL)' $(ADDERS_DIR)/named_check.log || true; \
	  exit $$status

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQ_DIR    := $(BUILD)/eq
EQ_INPUTS := $(START_NETLIST) $(RTL) $(DESIGN_FILE) $(EQUIV_TOOL_FILES) $(SYNTH_DIR)/liberty.txt

$(EQ_DIR)/synth.sha: $(START_NETLIST) FORCE
	$(call content_stamp,$(EQ_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQ_DIR)/synth.pass: $(EQ_DIR)/synth.sha $(ADDER_CHECK)
	rm -f $@
	$(call prove_equivalence,synth,$(EQ_DIR)/synth,$(START_NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/liberty.txt,$(RTL))
	touch $@

.PHONY: eq
eq: $(EQ_DIR)/synth.pass

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout stages read START_NETLIST and may set LAYOUT_NETLIST to the netlist
# with scan chains that the layout equivalence check takes.
ifeq ($(filter $(DESIGN),$(ECO_DESIGNS)),)
-include flow/flow.mk
else
# RTL and bench of an ECO design, patched in a copy
include eco/sources.mk
-include flow/eco_b.mk
endif
-include flow/views.mk

LAYOUT_NETLIST ?= $(BUILD)/pnr/$(TOP).v

# ----------------------------------------------------------------------------
# Layout equivalence
# ----------------------------------------------------------------------------

$(EQ_DIR)/layout.sha: $(START_NETLIST) $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,$(EQ_INPUTS) $(LAYOUT_NETLIST),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQ_DIR)/layout.pass: $(EQ_DIR)/layout.sha
	rm -f $@
	$(call prove_equivalence,layout,$(EQ_DIR)/layout,$(LAYOUT_NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_DIR)/liberty.txt,$(RTL))
	touch $@

.PHONY: eq-layout
eq-layout: $(EQ_DIR)/layout.pass

# The routed netlist, with its trees, repair buffers and flavour swaps, is
# proved by the same job
FINAL_NETLIST ?= $(PNR_DIR)/final.v

# The layout also swaps flip-flops and clock gates to other flavours, so
# the job reads the sequential views of all three.
$(EQ_DIR)/final_liberty.txt: $(SYNTH_DIR)/liberty.txt
	@mkdir -p $(@D)
	{ cat $<; sed -n 's/_SEQ_LVT_/_SEQ_RVT_/p' $<; sed -n 's/_SEQ_LVT_/_SEQ_SLVT_/p' $<; } > $@

$(EQ_DIR)/final.sha: $(START_NETLIST) $(FINAL_NETLIST) $(EQ_DIR)/final_liberty.txt FORCE
	$(call content_stamp,$(EQ_INPUTS) $(FINAL_NETLIST) $(EQ_DIR)/final_liberty.txt,$(EQUIV_VERSION) $(SYNTH_VERSION))

$(EQ_DIR)/final.pass: $(EQ_DIR)/final.sha
	rm -f $@
	$(call prove_equivalence,layout,$(EQ_DIR)/final,$(FINAL_NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR)/final_liberty.txt,$(RTL))
	touch $@

.PHONY: eq-final
eq-final: $(EQ_DIR)/final.pass

# ----------------------------------------------------------------------------
# Sign-off checks
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Testbench on the RTL, as sign-off runs it
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

# Constraints of both modes against the limits, on the synthesized netlist
.PHONY: early
early: $(START_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(START_NETLIST)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_DIR := $(BUILD)/ci

# For each design: the RTL checks, the layout through detailed placement
# with its gates, the layout netlist's equivalence with the RTL, and the
# constraints on the placed design. Each step stops the run when it fails.
# Revision B has no placement of its own, since its layout is made from the
# routed layout of revision A, so CI runs its RTL checks and bench alone.
.PHONY: ci
ci:
	@passed=0; \
	for design in $(DESIGNS); do \
	  steps="ci-function ci-probes ci-layout ci-floorplan ci-equivalence ci-early"; \
	  case " $(ECO_DESIGNS) " in *" $$design "*) steps="ci-function ci-probes";; esac; \
	  for step in $$steps; do \
	    if $(MAKE) --no-print-directory DESIGN=$$design $$step; then \
	      passed=$$((passed + 1)); \
	    else \
	      echo "$$design $$step failed"; echo "$$passed passed, 1 failed"; exit 1; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, 0 failed"

.PHONY: ci-function ci-probes ci-layout ci-floorplan ci-equivalence ci-early
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-probes:
	$(MAKE) --no-print-directory bench-probes CHECK_DIR=$(CI_DIR)

ci-layout:
	$(MAKE) detail-place layout-gates

# A floorplan miss that signoff/pending lists stays open in CI, as long as
# it is the only one: any other failing item, or a listed miss that passes,
# fails CI
ci-floorplan:
	@mkdir -p $(CI_DIR)
	@if $(MAKE) --no-print-directory check-floorplan > $(CI_DIR)/floorplan.log 2>&1; then \
	  cat $(CI_DIR)/floorplan.log; \
	  if grep -q '^$(DESIGN)/floorplan ' signoff/pending 2>/dev/null; then \
	    echo "FAIL  $(DESIGN)/floorplan passes, so its row in signoff/pending must be removed"; exit 1; \
	  fi; \
	else \
	  cat $(CI_DIR)/floorplan.log; \
	  listed=$$(grep '^$(DESIGN)/floorplan ' signoff/pending 2>/dev/null || true); \
	  others=$$(grep '^FAIL ' $(CI_DIR)/floorplan.log | grep -v '^FAIL  utilization at floorplan ' || true); \
	  if [ -n "$$listed" ] && [ -z "$$others" ] && grep -q '^FAIL  utilization at floorplan ' $(CI_DIR)/floorplan.log; then \
	    echo "OPEN  $$listed"; \
	  else \
	    exit 1; \
	  fi; \
	fi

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

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# What the sign-off command does not measure. Each check reads the layout
# and netlist named here, or the final ones under make signoff, and rebuilds
# neither. CHECK_WIRES=extracted times the clocks on extracted parasitics,
# which needs a routed layout.
CHECK_DIR     := $(BUILD)/checks
CHECK_NETLIST ?= $(LAYOUT_NETLIST)
CHECK_CHAINS  ?= $(PNR_DIR)/scan_chains.txt
CHECK_LAYOUT  ?= $(PNR_DIR)/detail_place.def
CHECK_WIRES   ?= estimated

SIM_TIMEOUT    := timeout 600
LAYOUT_TIMEOUT := timeout 1800

# Kit cell models in every flavour, and the project's macro models
MODEL_DIR      := $(CHECK_DIR)/models
NETLIST_MODELS := -f $(MODEL_DIR)/models.f sim/fakeram7_2048x39.sv sim/fakeram7_128x64.sv

$(MODEL_DIR)/models.f: scripts/netlist_models.tcl
	tclsh scripts/netlist_models.tcl $(MODEL_DIR)

# Shift through every scan chain
.PHONY: check-scan
check-scan: $(MODEL_DIR)/models.f
	@mkdir -p $(CHECK_DIR)/scan
	tclsh scripts/scan_lengths.tcl $(CHECK_CHAINS) $(CHECK_NETLIST) $(CHECK_DIR)/scan/chains.f
	$(SIM_TIMEOUT) $(call simulate_netlist,scan_shift_tb,tests/netlist/scan_shift_tb.sv \
	  $(NETLIST_MODELS) $(CHECK_NETLIST) -f $(CHECK_DIR)/scan/chains.f) \
	  2>&1 | tee $(CHECK_DIR)/scan/shift.log
	@grep -q '^SCAN PASS' $(CHECK_DIR)/scan/shift.log || \
	  { echo "scan shift: no pass line in $(CHECK_DIR)/scan/shift.log"; exit 1; }

# Tests of the extra bench that need the design's hierarchy, so they stand
# here and not in the sign-off command's extra benches, whose mutants run a
# flat netlist. pipeline binds a probe into every lane to check that its
# valid bits drain before a reset ends, which no port shows (run r24).
# restart_reset restarts the dividers during each reset and reads the
# divided clocks at their roots, and its probes repeat the assertions on
# the freed pointer of each write queue and the published pointer of each
# lane, which the zero-delay run shows only there (run r26).
PROBE_TESTS := pipeline restart_reset

.PHONY: bench-probes check-probes
bench-probes:
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; for test in $(PROBE_TESTS); do \
	  $(SIM_TIMEOUT) $(call simulate,hunan_pce_extra_tb,--timescale 1ns/1ps $(addprefix -D,$(RTL_DEFINES)) \
	    $(sort $(wildcard sim/*.sv)) $(RTL) model/pce_model_pkg.sv tests/hunan_pce_extra_tb.sv \
	    --seed 1 +test=$$test) 2>&1 | tee $(CHECK_DIR)/$$test.log || \
	    { echo "bench-probes: $$test failed, see $(CHECK_DIR)/$$test.log"; exit 1; }; \
	  grep -q '^BENCH PASS' $(CHECK_DIR)/$$test.log || \
	    { echo "bench-probes: no pass line in $(CHECK_DIR)/$$test.log"; exit 1; }; \
	done

check-probes: bench-probes

# Four-state run through reset and sync, in both orders
RESET_ORDERS := release_first sync_in_reset

.PHONY: check-reset-sync
check-reset-sync: $(MODEL_DIR)/models.f
	@mkdir -p $(CHECK_DIR)/reset
	@for order in $(RESET_ORDERS); do \
	  echo "reset and sync, order $$order: $(CHECK_NETLIST)"; \
	  $(SIM_TIMEOUT) $(call simulate_netlist,reset_sync_tb,tests/netlist/reset_sync_tb.sv \
	    $(NETLIST_MODELS) $(CHECK_NETLIST) +order=$$order) \
	    2>&1 | tee $(CHECK_DIR)/reset/$$order.log; \
	  grep -q '^RESET SYNC PASS' $(CHECK_DIR)/reset/$$order.log || \
	    { echo "reset and sync: no pass line in $(CHECK_DIR)/reset/$$order.log"; exit 1; }; \
	done

# SLVT share of the cells
.PHONY: check-flavors
check-flavors:
	@mkdir -p $(CHECK_DIR)
	CHECK_FLAVORS_DEF=$(CHECK_LAYOUT) $(LAYOUT_TIMEOUT) $(OPENROAD) -exit scripts/check_flavors.tcl \
	  > $(CHECK_DIR)/flavors.log 2>&1 || { grep -E '^(FAIL|PASS|      )' $(CHECK_DIR)/flavors.log; exit 1; }
	@grep -E '^(PASS|FAIL|Layout|      |[0-9]+ passed)' $(CHECK_DIR)/flavors.log

# Registers on the multicycle paths between clocks against the register
# table of the specification. The log also lists every startpoint and
# endpoint.
.PHONY: check-exceptions
check-exceptions:
	@mkdir -p $(CHECK_DIR)
	CHECK_EXCEPTIONS_DEF=$(CHECK_LAYOUT) $(LAYOUT_TIMEOUT) $(OPENROAD) -exit scripts/check_exceptions.tcl \
	  > $(CHECK_DIR)/exceptions.log 2>&1 || \
	  { grep -E '^(FAIL|PASS|Layout|Constraints|      |[0-9]+ passed)' $(CHECK_DIR)/exceptions.log; \
	    echo "exceptions: failed, see $(CHECK_DIR)/exceptions.log"; exit 1; }
	@grep -E '^(PASS|FAIL|Layout|Constraints|      |[0-9]+ passed)' $(CHECK_DIR)/exceptions.log

# Clock insertion, skew and clock-path slew at each corner and mode
CLOCK_CASES := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(corner)-$(mode)))
CLOCK_SPEF  := $(CHECK_DIR)/clocks/$(notdir $(basename $(CHECK_LAYOUT))).spef

ifeq ($(CHECK_WIRES),extracted)
  CLOCK_WIRES := CHECK_CLOCKS_SPEF=$(CLOCK_SPEF) CHECK_CLOCKS_EXTRACTED=1
  CLOCK_INPUTS := $(CLOCK_SPEF)
else ifeq ($(CHECK_WIRES),estimated)
  CLOCK_WIRES :=
  CLOCK_INPUTS :=
else
  $(error CHECK_WIRES is extracted or estimated, not $(CHECK_WIRES))
endif

$(CLOCK_SPEF): $(CHECK_LAYOUT) scripts/extract_parasitics.tcl flow/cut_resistance.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(CHECK_LAYOUT) EXTRACT_SPEF=$@ $(LAYOUT_TIMEOUT) $(OPENROAD) -exit \
	  scripts/extract_parasitics.tcl > $(@D)/extract.log 2>&1 || \
	  { tail -n 3 $(@D)/extract.log; rm -f $@; exit 1; }

# Every case runs, and check-clocks fails if any of them fails
.PHONY: check-clocks $(addprefix check-clocks-,$(CLOCK_CASES))
check-clocks:
	@$(MAKE) --no-print-directory -k $(addprefix check-clocks-,$(CLOCK_CASES))

$(addprefix check-clocks-,$(CLOCK_CASES)): check-clocks-%: $(CLOCK_INPUTS)
	@mkdir -p $(CHECK_DIR)/clocks
	@status=0; \
	CHECK_CLOCKS_DEF=$(CHECK_LAYOUT) CHECK_CLOCKS_CORNER=$(word 1,$(subst -, ,$*)) \
	CHECK_CLOCKS_MODE=$(word 2,$(subst -, ,$*)) $(CLOCK_WIRES) \
	  $(LAYOUT_TIMEOUT) $(OPENROAD) -exit scripts/check_clocks.tcl \
	  > $(CHECK_DIR)/clocks/$*.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|Layout|Corner|      |[0-9]+ passed)' $(CHECK_DIR)/clocks/$*.log || true; \
	if [ $$status -ne 0 ]; then echo "clocks $*: failed (exit $$status), see $(CHECK_DIR)/clocks/$*.log"; fi; \
	exit $$status

# Worst setup and hold slack between each pair of clocks, at each corner
# and mode, on the parasitics of the hand-off views. A report for the run
# records; it judges nothing.
PAIRS_DIR   := $(CHECK_DIR)/pairs
PAIRS_CASES := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)-$(corner)))

.PHONY: clock-pairs
clock-pairs: $(VIEWS_SPEF)
	@mkdir -p $(PAIRS_DIR)
	@pids=""; for case in $(PAIRS_CASES); do \
	  mode=$${case%-*}; corner=$${case#*-}; \
	  PAIRS_DEF=$(CHECK_LAYOUT) PAIRS_SPEF=$(VIEWS_DIR)/$(TOP)_$$(echo $$corner | tr A-Z a-z).spef \
	  PAIRS_CORNER=$$corner PAIRS_MODE=$$mode PAIRS_OUT=$(PAIRS_DIR)/$$case.txt \
	    $(LAYOUT_TIMEOUT) $(OPENROAD) -exit scripts/clock_pair_slack.tcl > $(PAIRS_DIR)/$$case.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for case in $(PAIRS_CASES); do \
	  test -s $(PAIRS_DIR)/$$case.txt || { tail -n 2 $(PAIRS_DIR)/$$case.log; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then head -n 1 $(PAIRS_DIR)/func-SS.txt; \
	  for case in $(PAIRS_CASES); do tail -n +2 $(PAIRS_DIR)/$$case.txt; done; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The final layout, which the route stages write with its netlist
FINAL_DEF     ?= $(PNR_DIR)/final.def

# Each project check runs on the final layout, and its result is judged
# against signoff/pending under the check's name.
SIGNOFF_CHECKS := floorplan flavors exceptions clocks scan reset-sync views probes
FINAL_CHECKS   := CHECK_NETLIST=$(FINAL_NETLIST) CHECK_LAYOUT=$(FINAL_DEF) CHECK_WIRES=extracted \
                  CHECK_PLACED_DEF=$(FINAL_DEF)

# make signoff builds and signs off every design, or only the one named by
# DESIGN on the command line, and prints a verdict for each and one for
# all. The layouts of hunan_pce and hunan_pce8 are built side by side, then
# that of hunan_pce8_b, which starts from hunan_pce8's, and the sign-off
# runs one at a time.
ifeq ($(origin DESIGN),command line)
  SIGNOFF_DESIGNS := $(DESIGN)
else
  SIGNOFF_DESIGNS := $(DESIGNS)
endif

.PHONY: signoff signoff-build signoff-design
signoff:
	@$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_DESIGNS)) \
	  $(addprefix signoff-build-,$(filter-out $(ECO_DESIGNS),$(SIGNOFF_DESIGNS))) || true
	@$(if $(filter $(ECO_DESIGNS),$(SIGNOFF_DESIGNS)),$(MAKE) --no-print-directory -k \
	  $(addprefix signoff-build-,$(filter $(ECO_DESIGNS),$(SIGNOFF_DESIGNS))) || true,true)
	@failed=""; open=""; for design in $(SIGNOFF_DESIGNS); do \
	  rm -f build/$$design/checks/verdict.txt; \
	  $(MAKE) --no-print-directory DESIGN=$$design signoff-design || failed="$$failed $$design"; \
	  grep -q '^MAKE SIGNOFF PASS' build/$$design/checks/verdict.txt 2>/dev/null || open="$$open $$design"; \
	done; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed of $(SIGNOFF_DESIGNS)"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "MAKE SIGNOFF OPEN:$$open of $(SIGNOFF_DESIGNS), on the pending list"; exit 0; fi; \
	echo "MAKE SIGNOFF PASS: $(SIGNOFF_DESIGNS)"

$(addprefix signoff-build-,$(DESIGNS)): signoff-build-%:
	$(MAKE) --no-print-directory DESIGN=$* signoff-build

# Revision B has no placed netlist of its own, so its routed netlist alone
# is proved against the RTL
signoff-build: gds route-gates eq $(if $(filter $(DESIGN),$(ECO_DESIGNS)),,eq-layout) eq-final views

# The command runs on a line of its own, so that make -n only prints it.
# SIGNOFF_FLAGS may add --record or --release.
signoff-design: signoff-build
	@mkdir -p $(CHECK_DIR)
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECK_DIR)/signoff.log || status=$$?; \
	echo $$status > $(CHECK_DIR)/signoff.status
	@for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory -j 3 check-$$check $(FINAL_CHECKS) >&2; then \
	    echo "$$check=pass"; \
	  else \
	    echo "$$check=fail"; \
	  fi; \
	done > $(CHECK_DIR)/checks.results
	@echo "flat timing across a hierarchy: not run, the block is one flat level"
	tclsh scripts/signoff_verdict.tcl signoff/pending $$(cat $(CHECK_DIR)/signoff.status) \
	  $(CHECK_DIR)/signoff.log $(DESIGN) $$(cat $(CHECK_DIR)/checks.results) | tee $(CHECK_DIR)/verdict.txt

.PHONY: clean-checks
clean-checks:
	rm -rf $(CHECK_DIR)

# ----------------------------------------------------------------------------
# Cells per unit and unit picture
# ----------------------------------------------------------------------------

UNITS_DIR  := $(BUILD)/units
KIT_LEF    := $(FLOW_HOME)/platforms/asap7/lef
PYTHON_EXE ?= python3

# Cells per unit of the synthesized netlist
$(UNITS_DIR)/synth_cells.txt: $(NETLIST) scripts/unit_cells.py
	@mkdir -p $(@D)
	scripts/unit_cells.py $(NETLIST) --lef-dir $(KIT_LEF) > $@

# Cells per unit of the routed netlist, with the cells that the layout
# adds and the physical-only cells of the DEF, and the unit of every
# instance for the picture
$(UNITS_DIR)/final_cells.txt $(UNITS_DIR)/final_units.tsv &: $(PNR_DIR)/final.v $(PNR_DIR)/final.def scripts/unit_cells.py
	@mkdir -p $(UNITS_DIR)
	scripts/unit_cells.py $(PNR_DIR)/final.v --def $(PNR_DIR)/final.def --lef-dir $(KIT_LEF) \
	  --map $(UNITS_DIR)/final_units.tsv > $(UNITS_DIR)/final_cells.txt

.PHONY: unit-cells unit-cells-final
unit-cells: $(UNITS_DIR)/synth_cells.txt
	cat $<
unit-cells-final: $(UNITS_DIR)/final_cells.txt
	cat $<

# Picture of the final layout's cells by unit, for the README
doc/hunan_pce_units.png: $(PNR_DIR)/final.def $(UNITS_DIR)/final_units.tsv flow/unit_picture.py
	$(PYTHON_EXE) flow/unit_picture.py --def $(PNR_DIR)/final.def \
	  --units $(UNITS_DIR)/final_units.tsv --lef-dir $(KIT_LEF) --out $@

.PHONY: unit-picture
unit-picture: doc/hunan_pce_units.png
