# ============================================================================
# cts.tcl    Clock trees, divider taps and repair after the tree
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/detail_place.odb
source flow/scenes.tcl
read_constraints
source $platform_dir/setRC.tcl

# The platform prices clock wires at the signal average of 51 ohm/um, and
# the trunks run on M5 and above, which is close to 19 ohm/um.
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/clock_report.tcl

proc output_net {name} {
  global block
  return [[[$block findInst $name] findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every input gets a buffer at its pin, and every output driven by a gate
# other than a buffer or an inverter gets one too, so that each port sees
# one known load or drive. The clock inputs meet their muxes and are left
# as they are. The buffers are kept from later repairs, which would
# otherwise take out those that no limit needs or rebuild the logic behind
# an input so that it meets a gate again. sync_in gets the smallest buffer,
# to keep its delay and the variation of that delay out of its narrow
# window (see the sync capture below).
#
# Where isolate_read_outputs is set, an output whose net is also read
# inside the block gets a buffer that drives the port alone, and the logic
# inside keeps the old net. The port's load then stays out of the paths
# inside: the timing model's writer takes every output at its largest load
# (46 fF) while it finds the input arcs, and the output register's value,
# read back through such a net, stood 6.4 ps late in the arcs of
# mN_axis_tready (run r20).
set clock_ports {clk_core scan_clk}
set isolated_outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set needs_buffer [expr {[$bterm getIoType] eq "INPUT"}]
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]
        && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set needs_buffer 1
    }
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {[$box xMin] / double($dbu)}]
  set pin_y [expr {[$box yMin] / double($dbu)}]
  if {$isolate_read_outputs && [$bterm getIoType] eq "OUTPUT" && $readers > 0} {
    # The old net keeps its driver and readers under a name of its own,
    # and a new net of the port's name joins the buffer to the port
    set port_name [$bterm getName]
    set master [$db findMaster BUFx4_ASAP7_75t_$base_flavor]
    set inst [odb::dbInst_create $block $master port_buffer_out_$isolated_outputs]
    $net rename port_read_$isolated_outputs
    set port_net [odb::dbNet_create $block $port_name]
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    $inst setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells [$inst getName]]
    incr isolated_outputs
    continue
  }
  if {$needs_buffer} {
    set port_cell [expr {[$bterm getName] eq "sync_in" ? "BUFx2" : "BUFx4"}]
    set_dont_touch [insert_buffer -buffer_cell ${port_cell}_ASAP7_75t_$base_flavor \
      -net [get_nets [$net getName]] \
      -location [list $pin_x $pin_y] \
      -buffer_name port_buffer -net_name port_buffer]
  }
}
puts "port buffers: $isolated_outputs outputs read inside isolated"
detailed_placement

# ----------------------------------------------------------------------------
# Clock generation
# ----------------------------------------------------------------------------

set core_mux   u_clocks.u_core_mux.u_cell
set clock_muxes [list $core_mux u_clocks.u_d2_mux.u_cell u_clocks.u_d4_mux.u_cell]
set clock_bufs  {u_clocks.u_d2_buf.u_cell u_clocks.u_d4_buf.u_cell}

set dividers {}
set restart  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {[regexp $divider_flops [$inst getName]]} {
    lappend dividers $inst
  } elseif {[regexp {^u_clocks\.restart_step\M} [$inst getName]]} {
    lappend restart $inst
  }
}
if {[llength $dividers] != 4 || [llength $restart] != 3} {
  error "found [llength $dividers] divider and [llength $restart] restart flops"
}

# The next-state logic of the dividers, back from their D pins to the
# registers, and the cells from each divided level to its clock buffer
set logic {}
foreach inst $dividers {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential]
            || $driver in $logic} {
          continue
        }
        lappend logic $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }

  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]
          && [$load getName] ni $clock_bufs} {
        lappend logic $load
        set next [[$load findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
}

# The dividers, their logic and the clock buffers are gathered beside the
# core clock mux, so that the dividers can run from the root of the tree.
set cluster [concat $dividers $restart $logic [lmap name $clock_bufs {$block findInst $name}]]
lassign [[$block findInst $core_mux] getLocation] mux_x mux_y
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set index 0
foreach inst $cluster {
  $inst setLocation [expr {$mux_x + 30 * $site_width * (1 + $index % 4)}] \
                    [expr {$mux_y + $row_height * ($index / 4 - 2)}]
  incr index
}

# The dividers, the divided-clock cells and the clock muxes are SLVT. They
# lie on the divided clocks' path alone, and their delay is what sets the
# divided trees apart from the core tree.
set fast_cells [concat $dividers [lmap name [concat $clock_bufs $clock_muxes] {$block findInst $name}]]
foreach inst $logic {
  if {[regexp {^INV} [[$inst getMaster] getName]]} {
    lappend fast_cells $inst
  }
}
foreach inst $fast_cells {
  regsub {_(L|R)$} [[$inst getMaster] getName] _SL fast_master
  regsub {^INVx1_} $fast_master INVx2_ fast_master
  $inst swapMaster [$db findMaster $fast_master]
}

# Where set, the two divided-level flops and the divided-clock buffers take
# stronger cells, which start the divided trees earlier
if {[info exists divided_level_cell]} {
  foreach inst $dividers {
    if {[regexp {d[24]_level} [$inst getName]]} {
      $inst swapMaster [$db findMaster $divided_level_cell]
    }
  }
  foreach name $clock_bufs {
    [$block findInst $name] swapMaster [$db findMaster $divided_buffer_cell]
  }
}

# The clock gates are ICGx5. An ICGx1 needs a buffer level of its own
# below it, which put the gated registers 25 to 30 ps behind the rest of
# their tree, and those are the write queues' entries, which clk_core
# reads. With ICGx5 the clk_d2 tree spreads over about 23 ps.
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flavor]} {
    $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_$flavor]
  }
}

# The divided levels also feed scan inputs. Those loads go behind a buffer,
# so that the divided clocks' nets carry the clock alone and hold repair
# can pad the scan paths.
foreach inst $dividers {
  if {![regexp {d[24]_level} [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $logic} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads]} {
    set split [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $loads] \
      -buffer_name divider_scan -net_name divider_scan]
    lappend cluster [$block findInst [get_full_name $split]]
  }
}

detailed_placement
foreach inst [concat $cluster [lmap name $clock_muxes {$block findInst $name}]] {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The divider flops and the macros leave the tree while it is built. The
# dividers are tapped at its root and the macros ahead of the registers
# afterwards.
set held {}
foreach inst $dividers {
  lappend held [$inst findITerm CLK]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend held [$inst findITerm clk]
  }
}
foreach iterm $held {
  $iterm disconnect
}

# The spare flops are kept from repair, but a kept flop stops the tree
# builder, so they are freed while the trees are built and kept again
# before the repair below
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# The tool's own options of the tree builder, such as its skew bound, stand
# with the tools.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
source tools/layout/tree_options.tcl

# ----------------------------------------------------------------------------
# Crossing sinks of clk_d2
# ----------------------------------------------------------------------------

# Where crossing_tree_lag is set, the clk_d2 registers on paths to and from
# clk_core, or the clock gates in front of them, are found on the ideal
# clocks. Once the core tree is built again, they leave the clk_d2 tree and
# get a tree of their own from its root, which is then delayed until those
# registers lag the clk_core mean by crossing_tree_lag. Their arrival is
# then set by that tree and its delay, not by the depth that the builder
# gives the whole clk_d2 tree on a placement, which moved it by a level
# (about 25 ps) between two netlists of nearly one design (run r24).
proc clock_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set crossing_registers {}
set crossing_pins {}
if {[info exists crossing_tree_lag]} {
  set crossing_set [dict create]
  # Every path to each end counts, since a crossing register of clk_d2
  # may launch only paths that are not the worst to their end. Scan inputs
  # are left out, since a chain may pass from one clock to another.
  foreach {from to end} {clk_d2 clk_core startpoint clk_core clk_d2 endpoint} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -path_delay max -scenes func_ss -group_path_count 1000000 \
                    -endpoint_path_count 256 -unique_paths_to_endpoint] {
      set pin [get_property $path $end]
      if {[get_property $path endpoint] ne "" && [regexp {/(SI|SE)$} [get_full_name [get_property $path endpoint]]]} {
        continue
      }
      if {[sta::Pin_is_top_level_port $pin]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        dict set crossing_set [$inst getName] $inst
      }
    }
  }
  set crossing_registers [dict values $crossing_set]
  set gates 0
  foreach inst $crossing_registers {
    set gate [clock_driver [$inst findITerm CLK]]
    set pin [expr {$gate eq "" ? [$inst findITerm CLK] : [$gate findITerm CLK]}]
    if {$pin ni $crossing_pins} {
      lappend crossing_pins $pin
      incr gates [expr {$gate ne ""}]
    }
  }
  puts "clk_d2 crossing registers: [llength $crossing_registers], behind $gates clock gates and [expr {[llength $crossing_pins] - $gates}] pins of their own"
}

clock_tree_synthesis -buf_list $clock_buffers {*}$tree_options

# Built together, each tree is delayed to meet the latest, the core tree
# beyond its own insertion limit, so each is built again on its own.
foreach mux $clock_muxes {
  if {$mux eq "u_clocks.u_d2_mux.u_cell"} {
    foreach iterm $crossing_pins {
      $iterm disconnect
    }
  }
  clock_tree_synthesis -buf_list $clock_buffers {*}$tree_options \
    -clk_nets [[output_net $mux] getName]
}

if {[llength $crossing_pins]} {
  set d2_mux u_clocks.u_d2_mux.u_cell
  lassign [[$block findInst $d2_mux] getLocation] d2_x d2_y
  foreach iterm $crossing_pins {
    $iterm connect [output_net $d2_mux]
  }
  set crossing_root [insert_buffer -buffer_cell $crossing_tree_cell \
    -load_pins [get_pins [lmap iterm $crossing_pins {
      format %s/%s [get_full_name [get_cells [[$iterm getInst] getName]]] [[$iterm getMTerm] getName]}]] \
    -location [list [expr {$d2_x / double($dbu) + 1.0}] [expr {$d2_y / double($dbu)}]] \
    -buffer_name crossing_clock_root -net_name crossing_clock]
  set crossing_net [get_nets -of_objects [get_pins [get_full_name $crossing_root]/Y]]
  clock_tree_synthesis -buf_list $clock_buffers {*}$tree_options -clk_nets [get_full_name $crossing_net]
}

foreach inst $cluster {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Divider taps
# ----------------------------------------------------------------------------

foreach inst $dividers {
  [$inst findITerm CLK] connect [output_net $core_mux]
}
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

puts [format "clk_core %.1f ps, divided clocks %.1f and %.1f ps by the estimate, all LVT" \
  [mean_clock_arrival clk_core func_ss] [mean_clock_arrival clk_d2 func_ss] \
  [mean_clock_arrival clk_d4 func_ss]]

# The divided trees pass the divider, a clock buffer and a second mux,
# about 100 ps more than the core tree at SS, so at the crossing registers
# they arrive that much later. A delay at the core root would close that
# gap, but each 16 ps stage of it widens the on-chip variation of the core
# tree by about 4 ps of the sync_in window (see the sync capture below),
# and the core tree's insertion limit leaves room for about two. The
# divided trees are made faster instead: their buffers, inverters and
# clock gates, from the divided muxes down to the registers, are SLVT.
# That takes about a fifth off their delay and narrows their on-chip
# variation too.
proc tree_cells {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst in $cells
            || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

foreach mux {u_clocks.u_d2_mux.u_cell u_clocks.u_d4_mux.u_cell} {
  set swapped 0
  foreach inst [tree_cells [output_net $mux]] {
    set master [[$inst getMaster] getName]
    if {[regsub {_(L|R)$} $master _SL fast_master]} {
      $inst swapMaster [$db findMaster $fast_master]
      incr swapped
    }
  }
  puts "$mux: $swapped tree cells made SLVT"
}
estimate_parasitics -placement

puts [format "clk_core %.1f ps, divided clocks %.1f and %.1f ps by the estimate, divided trees SLVT" \
  [mean_clock_arrival clk_core func_ss] [mean_clock_arrival clk_d2 func_ss] \
  [mean_clock_arrival clk_d4 func_ss]]

# The crossing tree is delayed until its registers lag the clk_core mean
# by about crossing_tree_lag
if {[llength $crossing_pins]} {
  proc crossing_mean {registers} {
    set sum 0.0
    foreach inst $registers {
      set sum [expr {$sum + [lindex [clock_arrival [$inst getName]/CLK func_ss] 1]}]
    }
    return [expr {$sum / [llength $registers]}]
  }
  set crossing_loads [list "[get_full_name $crossing_root]/A"]
  for {set delays 0} {$delays < 8} {incr delays} {
    set lag [expr {[crossing_mean $crossing_registers] - [mean_clock_arrival clk_core func_ss]}]
    puts [format "crossing root delay %d: clk_d2 crossing registers %.1f ps behind the clk_core mean" $delays $lag]
    if {$lag > $crossing_tree_lag - 8} {
      break
    }
    set delay [insert_buffer -buffer_cell $crossing_tree_cell -load_pins [get_pins $crossing_loads] \
      -location [list [expr {$d2_x / double($dbu) + 1.0}] [expr {$d2_y / double($dbu)}]] \
      -buffer_name crossing_root_delay -net_name crossing_root_delay]
    set crossing_loads [list "[get_full_name $delay]/A"]
    detailed_placement
    estimate_parasitics -placement
  }
}

# The clock gates of the core tree add a level to its gated branches, and
# the tree is balanced to them, which took its mean about 20 ps later than
# without them. Every ps of core insertion costs about 0.3 ps of the sync_in
# window (section 8.5 of the specification). The trunk levels nearest the
# root, which every core sink passes, are made SLVT one level at a time, as
# long as the worst clock skew at the crossing registers stays within
# crossing_lag, which leaves the rest of the 80 ps limit for the extracted
# routes.
proc worst_crossing {} {
  set worst 0.0
  set arrival_of [dict create]
  foreach {from to} {clk_d2 clk_core clk_core clk_d2 clk_core clk_d4 clk_d4 clk_core} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -path_delay max -scenes func_ss -group_path_count 100000 -endpoint_path_count 1] {
      set gap 0.0
      foreach end {startpoint endpoint} sign {-1 1} {
        set pin [get_full_name [get_property $path $end]]
        if {![regsub {/[^/]+$} $pin /CLK clock_pin] || ![llength [get_pins -quiet $clock_pin]]} {
          set gap ""
          break
        }
        if {![dict exists $arrival_of $clock_pin]} {
          dict set arrival_of $clock_pin [lindex [clock_arrival $clock_pin func_ss] 1]
        }
        set gap [expr {$gap + $sign * [dict get $arrival_of $clock_pin]}]
      }
      if {$gap ne "" && abs($gap) > abs($worst)} {
        set worst $gap
      }
    }
  }
  return $worst
}
puts [format "core trunk level 0: core mean %.1f ps, worst crossing skew %.1f ps by the estimate" \
  [mean_clock_arrival clk_core func_ss] [worst_crossing]]
set level_nets [list [output_net $core_mux]]
for {set trunk_level 1} {$trunk_level <= 4} {incr trunk_level} {
  set next_nets {}
  set swapped {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regsub {_(L|R)$} $master _SL fast_master]} {
        $inst swapMaster [$db findMaster $fast_master]
        lappend swapped [list $inst $master]
      }
      lappend next_nets [[$inst findITerm Y] getNet]
    }
  }
  estimate_parasitics -placement
  set skew [worst_crossing]
  puts [format "core trunk level %d: %d buffers SLVT, core mean %.1f ps, worst crossing skew %.1f ps" \
    $trunk_level [llength $swapped] [mean_clock_arrival clk_core func_ss] $skew]
  if {abs($skew) > $crossing_lag} {
    foreach pair $swapped {
      lassign $pair inst master
      $inst swapMaster [$db findMaster $master]
    }
    estimate_parasitics -placement
    break
  }
  set level_nets $next_nets
}
puts [format "core trunk: %d levels SLVT, core mean %.1f ps" \
  [expr {$trunk_level - 1}] [mean_clock_arrival clk_core func_ss]]

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# The macros get a tree of their own, tapped at the root beside the dividers
# and delayed at its own root until the macro clocks lead the register mean
# by macro_lead. The lead adds to the write hold margin and the read setup
# margin. Hung on the register tree, a macro far from the middle finds no
# net early enough near its pin.
set macro_cell    BUFx12f_ASAP7_75t_L
set delay_cell    BUFx12f_ASAP7_75t_L
set root_location [list [expr {$mux_x / double($dbu) + 1.0}] [expr {$mux_y / double($dbu)}]]
set macro_pins  {}
foreach iterm $held {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm connect [output_net $core_mux]
    lappend macro_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/clk"
  }
}
set macro_root [insert_buffer -buffer_cell $macro_cell -load_pins [get_pins $macro_pins] \
  -location $root_location -buffer_name macro_clock_root -net_name macro_clock]
set macro_net [get_nets -of_objects [get_pins [get_full_name $macro_root]/Y]]
clock_tree_synthesis -buf_list $clock_buffers {*}$tree_options -clk_nets [get_full_name $macro_net]
estimate_parasitics -placement

proc macro_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex [clock_arrival $pin func_ss] 1]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set macro_loads [list "[get_full_name $macro_root]/A"]
for {set delays 0} {$delays < 8} {incr delays} {
  set lead [expr {[mean_clock_arrival clk_core func_ss] - [macro_mean $macro_pins]}]
  puts [format "macro root delay %d: macro clocks %.1f ps ahead of the register mean" $delays $lead]
  if {$lead < $macro_lead + 8} {
    break
  }
  set delay [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $macro_loads] \
    -location $root_location -buffer_name macro_root_delay -net_name macro_root_delay]
  set macro_loads [list "[get_full_name $delay]/A"]
  detailed_placement
  estimate_parasitics -placement
}
# The delay stages move the lead in steps of about 16 ps. Where
# macro_root_cells is set, the macro root buffer then takes the size and
# flavour that leave the least lead still at or above macro_lead, since
# every ps of lead beyond it adds to the clk_core skew, whose other end is
# the sync capture clock (run r24).
if {[info exists macro_root_cells]} {
  set root_inst [$block findInst [get_full_name $macro_root]]
  set best_master [[$root_inst getMaster] getName]
  set best_lead [expr {[mean_clock_arrival clk_core func_ss] - [macro_mean $macro_pins]}]
  foreach cell $macro_root_cells {
    foreach flavor {SL L R} {
      set master ${cell}_ASAP7_75t_$flavor
      $root_inst swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set lead [expr {[mean_clock_arrival clk_core func_ss] - [macro_mean $macro_pins]}]
      puts [format "macro root %s: macro clocks %.1f ps ahead of the register mean" $master $lead]
      if {$lead >= $macro_lead && ($best_lead < $macro_lead || $lead < $best_lead)} {
        set best_master $master
        set best_lead $lead
      }
    }
  }
  $root_inst swapMaster [$db findMaster $best_master]
  detailed_placement
  estimate_parasitics -placement
  puts [format "macro root: %s, %.1f ps of lead" $best_master $best_lead]
}
foreach pin $macro_pins {
  puts [format "macro clock %s: %.1f ps" $pin [lindex [clock_arrival $pin func_ss] 1]]
}

# ----------------------------------------------------------------------------
# Sync capture
# ----------------------------------------------------------------------------

# sync_in leaves 70 ps at a register clocked at the mean, so its capture
# flop was planned 0 to 40 ps after the mean. Its input delays count from
# another register's clock, and the timer gives no credit for the tree that
# the two share, so the on-chip variation of both clock paths, about 50 ps
# each at SS, comes off a window of about 120 ps. Hold then fails once the
# flop is clocked more than a few ps after the mean, so it stays on its own
# leaf, near the mean. It is the SLVT SDFHx4, whose setup and hold times
# add up to the least of the kit's scan flops.
set sync_capture {u_clocks.sync_capture$_DFF_P_}
[$block findInst $sync_capture] swapMaster [$db findMaster SDFHx4_ASAP7_75t_SL]

# The port buffer on sync_in delays its data, so the capture flop's clock
# gets a buffer of the same kind, which keeps the window where it was. The
# ECO stage sets the flavours of both on the routed wires.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_$base_flavor -load_pins [get_pins $sync_capture/CLK] \
  -buffer_name sync_clock -net_name sync_clock
detailed_placement
estimate_parasitics -placement
puts [format "sync capture clock %.1f ps after the clk_core mean" \
  [expr {[lindex [clock_arrival $sync_capture/CLK func_ss] 1] - [mean_clock_arrival clk_core func_ss]}]]

# ----------------------------------------------------------------------------
# Scan clock into the divided trees
# ----------------------------------------------------------------------------

# In shift, scan_clk enters the divided trees at their muxes and passes no
# divider, so they lead the core tree by the difference of the trees' own
# delays. scan_clk is delayed into those muxes by that much or one stage
# more, so that paths between the domains and the port budgets, which
# count from the mean of all three trees in shift, see the trees in step.
# Short of it, the shift mean falls below the core mean and takes hold
# from the sync_in window, which the functional mode already leaves a few
# ps wide. It changes nothing in the functional mode.
proc tree_delay {clock mux} {
  return [expr {[mean_clock_arrival $clock func_ss] - [lindex [clock_arrival $mux/Y func_ss] 1]}]
}
set core_tree [tree_delay clk_core $core_mux]
foreach {clock mux} {clk_d2 u_clocks.u_d2_mux.u_cell clk_d4 u_clocks.u_d4_mux.u_cell} {
  set shift_lead [expr {$core_tree - [tree_delay $clock $mux]}]
  set scan_load  "$mux/B1"
  set scan_delay [expr {[lindex [clock_arrival $mux/B1 shift_ss] 1]
                        - [lindex [clock_arrival $core_mux/B1 shift_ss] 1]}]
  for {set added 0} {$added < 6 && $scan_delay < $shift_lead + 5} {incr added} {
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_$base_flavor -load_pins [get_pins $scan_load] \
      -location $root_location -buffer_name scan_clock_delay -net_name scan_clock_delay]
    set scan_load "[get_full_name $delay]/A"
    detailed_placement
    estimate_parasitics -placement
    set scan_delay [expr {[lindex [clock_arrival $mux/B1 shift_ss] 1]
                          - [lindex [clock_arrival $core_mux/B1 shift_ss] 1]}]
  }
  puts [format "scan clock into the %s tree %.1f ps behind the core tree's, for a lead of %.1f ps" \
    $clock $scan_delay $shift_lead]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built trees
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 20

# Hold repair alone may use the kit's hold buffers. It aims at 3 ps here,
# about what the placement estimate read above the extracted hold for 99 in
# 100 ends near a miss at FF (2 to 4 ps), and leaves the rest to global
# route, whose estimate is closer and whose margin covers the whole spread.
source tools/layout/hold_options.tcl
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 3 {*}$hold_options
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set report_dir $build_dir/reports
file mkdir $report_dir

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
report_clock_tree $report_dir/cts_clocks.rpt {func_ss func_ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
