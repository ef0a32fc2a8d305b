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
# every routing of the tree. The port buffer on the data and the last
# sync_clock_depth buffers on the capture clock are set to the threshold
# flavours that leave the most slack on both sides, by the slacks that each
# corner and mode gave in a session of its own. The flavours share one
# layout, so no wire changes.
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
set capture     [$block findInst $sync_capture]
set data_buffer [driver_of [$capture findITerm D]]
set sync_cells  [list $data_buffer]
set iterm       [$capture findITerm CLK]
for {set level 0} {$level < $sync_clock_depth} {incr level} {
  set driver [driver_of $iterm]
  lappend sync_cells $driver
  set iterm [$driver findITerm A]
}
foreach inst $sync_cells {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "[$inst getName] is no buffer of the sync capture flop"
  }
}

# The worst slack of each choice of flavours over the scenes
set scenes {func_ss func_ff shift_ss shift_ff}
set worst {}
set counted {}
foreach scene $scenes {
  set table [open $report_dir/sync_window_$scene.txt]
  while {[gets $table line] >= 0} {
    set words [split $line]
    set pair  [lrange $words 2 end-1]
    set slack [lindex $words end]
    if {[llength $words] != [llength $sync_cells] + 3 || [lindex $words 0] ne $scene
        || ![string is double -strict $slack]} {
      error "unread line in sync_window_$scene.txt: $line"
    }
    set kind [lindex $words 1]
    dict lappend counted $pair "$scene/$kind"
    if {![dict exists $worst $pair] || $slack < [dict get $worst $pair]} {
      dict set worst $pair $slack
    }
  }
  close $table
}

# Each choice needs setup at func_ss and hold in every scene
set report [open $report_dir/eco_sync.rpt w]
puts $report [format "%-18s %9s" Flavours Worst]
set best       ""
set best_slack -1e9
dict for {pair slack} $worst {
  if {[llength [dict get $counted $pair]] != 5} {
    error "choice $pair has [llength [dict get $counted $pair]] of 5 slacks"
  }
  puts $report [format "%-18s %9.2f" $pair $slack]
  if {$slack > $best_slack} {
    set best       $pair
    set best_slack $slack
  }
}
close $report
if {[dict size $worst] != [llength $flavors] ** [llength $sync_cells]} {
  error "[dict size $worst] choices of flavours timed"
}

# The port buffer is kept from repairs, and is freed for the change alone
foreach inst $sync_cells flavor $best {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavor master
  $inst swapMaster [$db findMaster $master]
  $inst setDoNotTouch $kept
}
set clock_masters [lmap inst [lrange $sync_cells 1 end] {[$inst getMaster] getName}]
puts [format "sync capture: %s on the data, %s on the clock, %.2f ps on the nearer side" \
  [[$data_buffer getMaster] getName] [join $clock_masters " and "] $best_slack]

# ----------------------------------------------------------------------------
# Last hold misses
# ----------------------------------------------------------------------------

# An end that misses hold at FF on the routed wires, or comes within
# hold_eco_margin of it, gets its launching register swapped from LVT to
# RVT, whose later clock to output pads the path with no new cell or wire.
# These are write data pins of the macros, whose registers have hundreds
# of ps of setup slack.
set swapped {}
foreach scene {func_ff shift_ff} {
  set table [open $report_dir/hold_ends_$scene.txt]
  while {[gets $table line] >= 0} {
    if {[llength $line] != 4 || [lindex $line 0] ne $scene || ![string is double -strict [lindex $line 3]]} {
      error "unread line in hold_ends_$scene.txt: $line"
    }
    set name [string map {[ \\[ ] \\]} [lindex $line 1]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "hold ECO: [lindex $line 1] to [lindex $line 2] starts at no register"
      continue
    }
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $swapped $name] >= 0 || ![regexp {_L$} $master]} {
      continue
    }
    $inst swapMaster [$db findMaster [regsub {_L$} $master _R]]
    lappend swapped $name
    puts "hold ECO: $master [lindex $line 1] to RVT, for [lindex $line 2] at [lindex $line 3] ps in $scene"
  }
  close $table
}
puts "hold ECO: [llength $swapped] registers swapped to RVT"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/eco.odb
write_def $build_dir/eco.def
