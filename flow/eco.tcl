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
# corner and mode gave in a session of its own. The data buffer may also
# take another size from sync_data_cells.
set block        [ord::get_db_block]
set db           [ord::get_db]
set sync_capture {u_clocks.sync_capture$_DFF_P_}

proc reroute_cells {cells} {
  global block signal_layers clock_layers layer_adjustment flavors report_dir
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route -start_incremental

  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  remove_fillers
  detailed_placement
  set fill_cells {}
  foreach flavor $flavors {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${kind}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fill_cells
  global_connect

  set nets [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} {
      if {[lsearch -exact $cells $inst] < 0} {
        continue
      }
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: $moved cells placed again, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set drc_report [open $report_dir/eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $drc_report]]
  close $drc_report
  if {$markers > 0} {
    error "$markers routing markers after the ECO, listed in $report_dir/eco_drc.rpt"
  }
}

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

# Each choice needs setup at func_ss and hold in every scene, and where
# sync_skew_limit is set, the clk_core skew within it
set report [open $report_dir/eco_sync.rpt w]
puts $report [format "%-18s %9s" Flavours Worst]
set best       ""
set best_slack -1e9
dict for {pair slack} $worst {
  set slacks [expr {[info exists sync_skew_limit] ? 6 : 5}]
  if {[llength [dict get $counted $pair]] != $slacks} {
    error "choice $pair has [llength [dict get $counted $pair]] of $slacks slacks"
  }
  puts $report [format "%-18s %9.2f" $pair $slack]
  if {$slack > $best_slack} {
    set best       $pair
    set best_slack $slack
  }
}
close $report
set expected [expr {[llength $sync_data_cells] * [llength $flavors] ** [llength $sync_cells]}]
if {[dict size $worst] != $expected} {
  error "[dict size $worst] choices of the sync buffers timed, not $expected"
}

# The port buffer is kept from repairs, and is freed for the change alone.
# The first word of a choice names the data buffer's size and flavour, the
# others the clock buffers' flavours.
set data_width [[$data_buffer getMaster] getWidth]
foreach inst $sync_cells choice $best {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$inst eq $data_buffer} {
    regsub {_([A-Z]+)$} $choice {_ASAP7_75t_\1} master
  } else {
    regsub {_[A-Z]+$} [[$inst getMaster] getName] _$choice master
  }
  set new_master [$db findMaster $master]
  if {$new_master eq "NULL"} {
    error "no cell $master for [$inst getName]"
  }
  $inst swapMaster $new_master
  $inst setDoNotTouch $kept
}

# A data buffer of another size no longer fits its site and its wires: the
# fillers around it give way, it is legalized, and the nets of every cell
# that moved are routed again
if {[[$data_buffer getMaster] getWidth] != $data_width} {
  reroute_cells [list $data_buffer]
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
    # A spare keeps its base flavour, which a metal-only fix can't change
    if {[string match spare_* [$inst getName]]} {
      puts "hold ECO: spare [lindex $line 1] to [lindex $line 2] at [lindex $line 3] ps in $scene kept LVT"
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
# Slew misses
# ----------------------------------------------------------------------------

# A driver whose pins the sync window sessions found over slew_eco_limit at
# SS takes the cell that those sessions chose for it. A cell of another
# width is legalized and its nets are routed again, as the sync data
# buffer is. Only designs that set the limit list any.
set resized {}
set changed {}
foreach scene {func_ss shift_ss} {
  set table [open $report_dir/slew_ends_$scene.txt]
  while {[gets $table line] >= 0} {
    if {[llength $line] != 5 || [lindex $line 0] ne $scene || ![string is double -strict [lindex $line 3]]} {
      error "unread line in slew_ends_$scene.txt: $line"
    }
    set name [string map {[ \\[ ] \\]} [lindex $line 1]]
    set inst [$block findInst $name]
    set cell [$db findMaster [lindex $line 4]]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      error "slew ECO: no cell [lindex $line 1] or [lindex $line 4]"
    }
    if {[lsearch -exact $changed $name] >= 0} {
      continue
    }
    if {[string match spare_* $name]} {
      error "slew ECO: spare [lindex $line 1] listed"
    }
    set width [[$inst getMaster] getWidth]
    puts "slew ECO: [[$inst getMaster] getName] [lindex $line 1] to [lindex $line 4], for [lindex $line 2] at [lindex $line 3] ps in $scene"
    $inst swapMaster $cell
    lappend changed $name
    if {[$cell getWidth] != $width} {
      lappend resized $inst
    }
  }
  close $table
}
if {[llength $resized]} {
  reroute_cells $resized
}
puts "slew ECO: [llength $changed] drivers changed, [llength $resized] of another width"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/eco.odb
write_def $build_dir/eco.def
