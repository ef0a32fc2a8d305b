# ============================================================================
# eco.mk    Command line of the equivalence checker for revision B's patch
# ============================================================================

# Kept apart from tools.mk, whose content every layout and synthesis stage
# folds into its stamp.

# $(call netlist_differences,WORK_DIR,GOLDEN,CANDIDATE,LIBERTY_LIST,OUT)
# lists the compare points at which two synthesized netlists differ.
netlist_differences = bash tools/eqcheck/differ.sh $(1) $(2) $(3) $(4) $(5) \
  2>&1 | tee $(1).log
