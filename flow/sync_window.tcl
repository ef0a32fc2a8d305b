# ============================================================================
# sync_window.tcl    Sync capture slack and hold misses of one scene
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

# The input delays of sync_in count from the register nearest the mean
# clock arrival, which the constraints pick when they are read. Sign-off
# reads them on the final flavours, and a pick made before the swaps took
# another register, on another branch of the tree, whose common path with
# the capture clock gave a window 1.6 to 1.9 ps wider (layouts D and G, run
# r20). So the commands that give those delays run again after each swap.
proc sync_delay_commands {sdc} {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set commands {}
  set command ""
  foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""
    if {$text ne "" && [string index $text 0] ne "#"} {
      lappend commands $text
    }
  }
  set port_lists {}
  set picked {}
  foreach text $commands {
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s} $text]} {
      lappend picked $text
    } elseif {[regexp {^set\s+(\w+)\s+\[get_ports\s} $text -> name] && [string match *sync_in* $text]} {
      lappend port_lists $name
      lappend picked $text
    } elseif {[regexp {^set_input_delay\s} $text]} {
      set reaches [string match *sync_in* $text]
      foreach name $port_lists {
        if {[string match "*\$$name*" $text]} {
          set reaches 1
        }
      }
      if {$reaches} {
        lappend picked $text
      }
    }
  }
  if {[llength [lsearch -all -regexp $picked {^set_input_delay}]] != 2} {
    error "$sdc: [llength $picked] commands give the input delays of sync_in, not a max and a min"
  }
  return $picked
}
set sync_delays [sync_delay_commands $mode_sdc]

# ----------------------------------------------------------------------------
# Slack for each choice of the sync buffers
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set db           [ord::get_db]
set sync_capture {u_clocks.sync_capture$_DFF_P_}

proc driver_of {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}
set data_buffer [$block findInst [get_full_name [driver_of $sync_capture/D]]]

# The buffers of the capture clock, sync_clock_depth of them counted back
# from the flop
set clock_buffers {}
set pin $sync_capture/CLK
for {set level 0} {$level < $sync_clock_depth} {incr level} {
  set driver [get_full_name [driver_of $pin]]
  lappend clock_buffers [$block findInst $driver]
  set pin $driver/A
}
set sync_cells [concat [list $data_buffer] $clock_buffers]

# The port buffer is kept from repairs. This session writes no database.
foreach inst $sync_cells {
  $inst setDoNotTouch 0
}

proc sync_slack {kind} {
  global sync_capture
  set paths [find_timing_paths -path_delay $kind -to [get_pins $sync_capture/D] -group_path_count 1]
  if {![llength $paths]} {
    error "no $kind path to $sync_capture/D"
  }
  return [get_property [lindex $paths 0] slack]
}

# Every choice of flavours on the clock buffers. The data buffer takes
# each of the sizes in sync_data_cells in each flavour, which moves the
# window in finer steps and leaves the clock, so the register that the
# input delays count from stays as each clock choice picks it.
set choices {{}}
foreach inst $clock_buffers {
  set longer {}
  foreach choice $choices {
    foreach flavor $flavors {
      lappend longer [concat $choice [list $flavor]]
    }
  }
  set choices $longer
}
set data_variants {}
foreach cell $sync_data_cells {
  foreach flavor $flavors {
    lappend data_variants ${cell}_$flavor
  }
}

# Setup is signed off at SS, hold at both corners, and shift setup has
# microseconds to spare
set kinds [expr {$scene eq "func_ss" ? {max min} : {min}}]

# The capture clock is the latest of clk_core and the macro clocks are
# the earliest, so each clock choice also moves the clk_core skew. Where
# sync_skew_limit is set, its margin to that limit in func_ss counts as one
# more slack of the choice (run r24).
proc midway_arrival {pin} {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late  [get_property [get_pins $pin] arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}
set macro_clocks {}
if {[info exists sync_skew_limit] && $scene eq "func_ss"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clocks [get_full_name [get_cells [$inst getName]]]/clk
    }
  }
}
proc skew_margin {} {
  global macro_clocks sync_capture sync_skew_limit
  set earliest [tcl::mathfunc::min {*}[lmap pin $macro_clocks {midway_arrival $pin}]]
  return [expr {$sync_skew_limit - ([midway_arrival $sync_capture/CLK] - $earliest)}]
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/sync_window_$scene.txt w]
foreach choice $choices {
  foreach inst $clock_buffers flavor $choice {
    regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavor master
    $inst swapMaster [$db findMaster $master]
  }
  foreach command $sync_delays {
    uplevel #0 $command
  }
  foreach variant $data_variants {
    regsub {_([A-Z]+)$} $variant {_ASAP7_75t_\1} master
    $data_buffer swapMaster [$db findMaster $master]
    foreach kind $kinds {
      puts $report [format "%s %s %s %s %.3f" $scene $kind $variant $choice [sync_slack $kind]]
    }
    if {[llength $macro_clocks]} {
      puts $report [format "%s %s %s %s %.3f" $scene skew $variant $choice [skew_margin]]
    }
  }
}
close $report

# ----------------------------------------------------------------------------
# Hold misses
# ----------------------------------------------------------------------------

# Ends whose hold slack at FF lies below the ECO margin, with the register
# that launches them. The sync path is left out, since its buffers were
# swapped above.
set report [open $build_dir/reports/hold_ends_$scene.txt w]
if {$scene_corner eq "FF"} {
  foreach path [find_timing_paths -path_delay min -slack_max $hold_eco_margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[string first $sync_capture/ $end] == 0} {
      continue
    }
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    puts $report [format "%s %s %s %.3f" $scene [regsub {/[^/]+$} $start_name ""] $end \
      [get_property $path slack]]
  }
}
close $report

# ----------------------------------------------------------------------------
# Slew misses
# ----------------------------------------------------------------------------

# Where slew_eco_limit is set, the drivers of pins whose slew at SS on the
# routed wires exceeds it, in ps, with the cell that each should take. The
# estimates of the layout stages read the slow repair trees of the
# scheduler's new netlist within the kit's 320 ps, where sign-off's
# extraction read up to 452 ps (run r27). A driver takes SLVT at its size,
# or else SLVT at the next size up that brings its pins under the limit,
# on these wires.
proc worst_load_slew {driver} {
  set worst 0.0
  foreach output [get_pins -of_objects [get_cells [$driver getName]] -filter "direction==output"] {
    foreach pin [concat $output [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set report [open $build_dir/reports/slew_ends_$scene.txt w]
if {[info exists slew_eco_limit] && $scene_corner eq "SS"} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set_max_transition $slew_eco_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set listed {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      continue
    }
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    if {$iterm eq "NULL"} {
      error "slew ECO: no pin $pin"
    }
    set driver [$iterm getInst]
    if {[$iterm getIoType] ne "OUTPUT"} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        error "slew ECO: no driver of $pin"
      }
    }
    if {[lsearch -exact $listed $driver] < 0} {
      lappend listed $driver
      dict set first_pin $driver [list $pin $slew]
    }
  }

  # Sizes by drive strength, tried in order. A logic gate keeps its
  # function and pins at every size of its kind.
  set size_order {p33 p5 p67 1 2 3 4 5 6 8 10 12 16}
  foreach driver $listed {
    set master [[$driver getMaster] getName]
    if {![regexp {^(\w+?)x(p?\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive fast flavor] ||
        [lsearch -exact $size_order $drive] < 0 || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $kind]} {
      error "slew ECO: [$driver getName] is a $master, not a combinational cell with its drive in its name"
    }
    set larger [lrange $size_order [expr {[lsearch -exact $size_order $drive] + 1}] end]
    set choice ""
    foreach size [list $drive[set fast] {*}$larger] {
      foreach candidate [list ${kind}x${size}_ASAP7_75t_SL ${kind}x${size}f_ASAP7_75t_SL] {
        set cell [$db findMaster $candidate]
        if {$cell eq "NULL"} {
          continue
        }
        $driver swapMaster $cell
        if {[worst_load_slew $driver] <= $slew_eco_limit} {
          set choice $candidate
          break
        }
      }
      if {$choice ne ""} {
        break
      }
    }
    if {$choice eq ""} {
      error "slew ECO: no size of [$driver getName] brings its pins under $slew_eco_limit ps"
    }
    lassign [dict get $first_pin $driver] pin slew
    puts $report [format "%s %s %s %.1f %s" $scene [$driver getName] $pin $slew $choice]
  }
}
close $report
