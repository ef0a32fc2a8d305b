# ============================================================================
# tools.mk    Command lines of the synthesis, layout and check tools
# ============================================================================

# Each stage's stamp folds in the version of the tool that runs it.
SYNTH_VERSION  = $(shell gatesyn --version)
LAYOUT_VERSION = $(shell laypnr --version)
SIM_VERSION    = $(shell poppy --version)
EQUIV_VERSION  = $(shell eqcheck --version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl

# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) \
  2>&1 | tee $(1)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG) runs one layout script on 4 threads.
layout = laypnr -exit -no_splash -threads 4 -log $(2) $(1)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,TOP,WORDS) compiles and runs in four states; WORDS holds
# the files, seed and plusargs.
simulate = poppy sim --top $(1) $(2)

# $(call simulate_netlist,TOP,WORDS) runs a gate-level netlist in four
# states from X, with the cells' timing paths and checks left out.
simulate_netlist = poppy sim -nospecify --top $(1) $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_TOOL_FILES := tools/tools.mk tools/eqcheck/prove.sh \
  tools/eqcheck/synth.yaml tools/eqcheck/layout.yaml

# $(call prove_equivalence,JOB,WORK_DIR,NETLIST,STAGES,LIBERTY_LIST,RTL_FILES)
# with JOB synth, or layout for a netlist with scan chains.
prove_equivalence = bash tools/eqcheck/prove.sh $(1) $(2) $(3) $(4) $(5) $(6) \
  2>&1 | tee $(2).log

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
