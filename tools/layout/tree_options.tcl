# ============================================================================
# tree_options.tcl    Tree builder options of the place-and-route tool
# ============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it. Without the bound the core tree's registers spread over 90 ps.
set tree_options {-max_skew 60}
