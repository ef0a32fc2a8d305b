# ============================================================================
# eco.tcl    Sync capture window centred on the routed wires
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/route_detail.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_constraints

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef

# ----------------------------------------------------------------------------
# Sync capture window
# ----------------------------------------------------------------------------

# The sync_in window is a few ps wide at SS, and where it lies moves with
# every routing of the tree. Its two buffers, the port buffer on the data
# and the buffer on the capture clock, are set to the threshold flavours
# that leave the most slack on both sides. The flavours share one layout,
# so no wire changes.
set block        [ord::get_db_block]
set db           [ord::get_db]
set sync_capture {u_clocks.sync_capture$_DFF_P_}

proc driver_of {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}
set data_buffer  [$block findInst [get_full_name [driver_of $sync_capture/D]]]
set clock_buffer [$block findInst [get_full_name [driver_of $sync_capture/CLK]]]
# The port buffer is kept from repairs, and is freed for the change alone
set kept [$data_buffer isDoNotTouch]
foreach inst [list $data_buffer $clock_buffer] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "[$inst getName] is no buffer of the sync capture flop"
  }
  $inst setDoNotTouch 0
}

proc sync_slack {kind scenes} {
  global sync_capture
  set worst 1e9
  foreach end [find_timing_paths -path_delay $kind -scenes $scenes \
                 -to [get_pins $sync_capture/D] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

set report [open $report_dir/eco_sync.rpt w]
puts $report [format "%-24s %-24s %9s %9s" "Data buffer" "Clock buffer" Setup Hold]
set best       ""
set best_slack -1e9
foreach data_flavor $flavors {
  foreach clock_flavor $flavors {
    regsub {_[A-Z]+$} [[$data_buffer getMaster] getName] _$data_flavor data_master
    regsub {_[A-Z]+$} [[$clock_buffer getMaster] getName] _$clock_flavor clock_master
    $data_buffer swapMaster [$db findMaster $data_master]
    $clock_buffer swapMaster [$db findMaster $clock_master]
    set setup [sync_slack max {func_ss}]
    set hold  [sync_slack min {func_ss func_ff shift_ss shift_ff}]
    puts $report [format "%-24s %-24s %9.2f %9.2f" $data_master $clock_master $setup $hold]
    if {min($setup, $hold) > $best_slack} {
      set best       [list $data_master $clock_master]
      set best_slack [expr {min($setup, $hold)}]
    }
  }
}
close $report

lassign $best data_master clock_master
$data_buffer swapMaster [$db findMaster $data_master]
$clock_buffer swapMaster [$db findMaster $clock_master]
$data_buffer setDoNotTouch $kept
puts [format "sync capture: %s on the data, %s on the clock, %.2f ps on the nearer side" \
  $data_master $clock_master $best_slack]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/eco.odb
write_def $build_dir/eco.def
