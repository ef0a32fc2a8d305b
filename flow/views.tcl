# ============================================================================
# views.tcl    Timing views of the kit and the macros
# ============================================================================

set liberty_dir $platform_dir/lib/NLDM

foreach flavor $flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $liberty_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*]
  }
}

# The macros have a typical view only
read_liberty $liberty_dir/$buffer_macro.lib
read_liberty $liberty_dir/$context_macro.lib
