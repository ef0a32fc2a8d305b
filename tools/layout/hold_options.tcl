# ============================================================================
# hold_options.tcl    Hold repair options of the place-and-route tool
# ============================================================================

# laypnr's hold repair also pads ends that already meet the margin, unless
# -hold_missed_only is given. At global route that padding took about 2,700
# buffers in release 1.0, where 48 ends were under the margin.
set hold_options {-hold_missed_only}
