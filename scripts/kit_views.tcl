# ============================================================================
# kit_views.tcl    Kit and macro views for a timing session
# ============================================================================

# Physical views of the kit's cells in every flavour and of the macros
proc read_kit_lef {} {
  global platform_dir flavors buffer_macro context_macro
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$buffer_macro.lef
  read_lef $platform_dir/lef/$context_macro.lef
}

# Timing views of one corner (SS, TT or FF). Each corner's files are found
# by the name of the slow corner's, since the kit holds a second, later
# SIMPLE RVT file at FF that the older name links to. The macros have a
# typical view only, which serves every corner.
proc read_kit_liberty {corner} {
  global platform_dir flavors buffer_macro context_macro
  set liberty_dir $platform_dir/lib/NLDM
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set slow [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*]
      if {[llength $slow] != 1} {
        error "[llength $slow] slow-corner Liberty files of $group ${flavor}VT"
      }
      set file [string map [list _SS_ _${corner}_] [lindex $slow 0]]
      if {![file readable $file]} {
        error "no Liberty file $file"
      }
      read_liberty $file
    }
  }
  read_liberty $liberty_dir/$buffer_macro.lib
  read_liberty $liberty_dir/$context_macro.lib
}
