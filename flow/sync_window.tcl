# ============================================================================
# sync_window.tcl    Sync capture slack at one corner and mode
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# The port budgets count from the register clocked nearest the mean, and
# with several corners loaded the constraints pick that register over all
# of them, where sign-off picks it at each corner alone. The sync_in window
# is a few ps wide, so each corner and mode is timed in a session of its
# own, as sign-off times it. The session runs in OpenROAD, whose extractor
# sign-off uses, from the routed DEF.
set scene $::env(PNR_SCENE)
if {![regexp {^(func|shift)_(ss|ff)$} $scene -> mode scene_corner]} {
  error "no scene $scene"
}
set scene_corner [string toupper $scene_corner]

# Each corner's file is named as the slow corner's, because the kit holds a
# second, later SIMPLE RVT file at FF that the older name links to.
set liberty_dir $platform_dir/lib/NLDM
foreach flavor $flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set slow [glob $liberty_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*]
    if {[llength $slow] != 1} {
      error "[llength $slow] slow-corner Liberty files of $group ${flavor}VT"
    }
    read_liberty [string map [list _SS_ _${scene_corner}_] $slow]
  }
}
read_liberty $liberty_dir/$buffer_macro.lib
read_liberty $liberty_dir/$context_macro.lib

# The DEF is read with the kit's LEFs, as sign-off reads the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$buffer_macro.lef
read_lef $platform_dir/lef/$context_macro.lef
read_def $build_dir/route_detail.def

# ----------------------------------------------------------------------------
# Routed parasitics and constraints
# ----------------------------------------------------------------------------

source flow/cut_resistance.tcl
set_cut_resistance $platform_dir

set spef_file $build_dir/sync_window_$scene.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

set ::clock_tree_built 1
set mode_sdc [expr {$mode eq "func" ? $sdc_file : "constraints/${design_name}_shift.sdc"}]
read_sdc $mode_sdc
puts "read $mode_sdc"

# ----------------------------------------------------------------------------
# Slack for each flavour of the two sync buffers
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set db           [ord::get_db]
set sync_capture {u_clocks.sync_capture$_DFF_P_}

proc driver_of {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}
set data_buffer  [$block findInst [get_full_name [driver_of $sync_capture/D]]]
set clock_buffer [$block findInst [get_full_name [driver_of $sync_capture/CLK]]]

# The port buffer is kept from repairs. This session writes no database.
$data_buffer setDoNotTouch 0
$clock_buffer setDoNotTouch 0

proc sync_slack {kind} {
  global sync_capture
  set paths [find_timing_paths -path_delay $kind -to [get_pins $sync_capture/D] -group_path_count 1]
  if {![llength $paths]} {
    error "no $kind path to $sync_capture/D"
  }
  return [get_property [lindex $paths 0] slack]
}

# Setup is signed off at SS, hold at both corners, and shift setup has
# microseconds to spare
set kinds [expr {$scene eq "func_ss" ? {max min} : {min}}]

file mkdir $build_dir/reports
set report [open $build_dir/reports/sync_window_$scene.txt w]
foreach data_flavor $flavors {
  foreach clock_flavor $flavors {
    regsub {_[A-Z]+$} [[$data_buffer getMaster] getName] _$data_flavor data_master
    regsub {_[A-Z]+$} [[$clock_buffer getMaster] getName] _$clock_flavor clock_master
    $data_buffer swapMaster [$db findMaster $data_master]
    $clock_buffer swapMaster [$db findMaster $clock_master]
    foreach kind $kinds {
      puts $report [format "%s %s %s %s %.3f" $scene $kind $data_flavor $clock_flavor [sync_slack $kind]]
    }
  }
}
close $report
