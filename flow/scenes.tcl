# ============================================================================
# scenes.tcl    Both modes at the slow and fast corners
# ============================================================================

# From the clock tree on, every stage times both modes, setup at the slow
# corner and hold at both. The two modes' trees differ, since scan_clk
# passes the dividers by, so hold in shift needs repair of its own. The
# macros have a typical view only, which serves both corners.
set liberty_dir     $platform_dir/lib/NLDM
set shift_sdc_file  constraints/${design_name}_shift.sdc
set timing_modes    {func shift}
set timing_corners  {SS FF}

# Each corner's file is named as the slow corner's, because the kit holds
# a second, later SIMPLE RVT file at FF that the older name links to.
set corner_files {}
foreach corner $timing_corners {
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set slow [glob $liberty_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*]
      if {[llength $slow] != 1} {
        error "[llength $slow] slow-corner Liberty files of $group ${flavor}VT"
      }
      set file [string map [list _SS_ _${corner}_] $slow]
      read_liberty $file
      dict lappend corner_files $corner $file
    }
  }
}
set macro_files [list $liberty_dir/$buffer_macro.lib $liberty_dir/$context_macro.lib]
foreach file $macro_files {
  read_liberty $file
}

# A scene for each mode and corner, named as func_ss
foreach mode $timing_modes {
  set_mode $mode
}
foreach mode $timing_modes {
  foreach corner $timing_corners {
    define_scene ${mode}_[string tolower $corner] -mode $mode \
      -liberty [concat [dict get $corner_files $corner] $macro_files]
  }
}

# The constraints of both modes. After the tree, with ::clock_tree_built
# set, the port budgets follow the tree.
proc read_constraints {} {
  global sdc_file shift_sdc_file
  read_sdc -mode func  $sdc_file
  read_sdc -mode shift $shift_sdc_file
  set_mode func
}
