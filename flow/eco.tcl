# ============================================================================
# eco.tcl    Sync capture window centred on the routed wires
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/route_detail.odb
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Sync capture window
# ----------------------------------------------------------------------------

# The sync_in window is a few ps wide at SS, and where it lies moves with
# every routing of the tree. Its two buffers, the port buffer on the data
# and the buffer on the capture clock, are set to the threshold flavours
# that leave the most slack on both sides, by the slacks that each corner
# and mode gave in a session of its own. The flavours share one layout, so
# no wire changes.
set block        [ord::get_db_block]
set db           [ord::get_db]
set sync_capture {u_clocks.sync_capture$_DFF_P_}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "no driver of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set capture      [$block findInst $sync_capture]
set data_buffer  [driver_of [$capture findITerm D]]
set clock_buffer [driver_of [$capture findITerm CLK]]
foreach inst [list $data_buffer $clock_buffer] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "[$inst getName] is no buffer of the sync capture flop"
  }
}

# The worst slack of each pair of flavours over the scenes
set scenes {func_ss func_ff shift_ss shift_ff}
set worst {}
set counted {}
foreach scene $scenes {
  set table [open $report_dir/sync_window_$scene.txt]
  while {[gets $table line] >= 0} {
    if {[scan $line "%s %s %s %s %f" row_scene kind data_flavor clock_flavor slack] != 5
        || $row_scene ne $scene} {
      error "unread line in sync_window_$scene.txt: $line"
    }
    set pair [list $data_flavor $clock_flavor]
    dict lappend counted $pair "$scene/$kind"
    if {![dict exists $worst $pair] || $slack < [dict get $worst $pair]} {
      dict set worst $pair $slack
    }
  }
  close $table
}

# Each pair needs setup at func_ss and hold in every scene
set report [open $report_dir/eco_sync.rpt w]
puts $report [format "%-6s %-6s %9s" Data Clock Worst]
set best       ""
set best_slack -1e9
dict for {pair slack} $worst {
  if {[llength [dict get $counted $pair]] != 5} {
    error "pair $pair has [llength [dict get $counted $pair]] of 5 slacks"
  }
  puts $report [format "%-6s %-6s %9.2f" {*}$pair $slack]
  if {$slack > $best_slack} {
    set best       $pair
    set best_slack $slack
  }
}
close $report
if {[dict size $worst] != [llength $flavors] ** 2} {
  error "[dict size $worst] flavour pairs timed"
}

# The port buffer is kept from repairs, and is freed for the change alone
lassign $best data_flavor clock_flavor
foreach inst [list $data_buffer $clock_buffer] flavor $best {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavor master
  $inst swapMaster [$db findMaster $master]
  $inst setDoNotTouch $kept
}
puts [format "sync capture: %s on the data, %s on the clock, %.2f ps on the nearer side" \
  [[$data_buffer getMaster] getName] [[$clock_buffer getMaster] getName] $best_slack]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/eco.odb
write_def $build_dir/eco.def
