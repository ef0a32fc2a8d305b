# ============================================================================
# check_floorplan.tcl    Floorplan and scan targets of the placed design
# ============================================================================

# The flow's layouts are read unless CHECK_FLOORPLAN_DEF or CHECK_PLACED_DEF
# name others.

source flow/settings.tcl

set floorplan_def $build_dir/scan_swap.def
set placed_def    $build_dir/detail_place.def
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} { set floorplan_def $::env(CHECK_FLOORPLAN_DEF) }
if {[info exists ::env(CHECK_PLACED_DEF)]}    { set placed_def    $::env(CHECK_PLACED_DEF) }

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set aspect_ratio       1.25
set utilization        52.0
set utilization_margin 0.5
set chain_count        16
set chain_limit        1100
set signal_top         7
set supply_layers      {M8 M9}
set rail_layers_allowed {M1 M2}
set west_bank_beams    {0 1 2 3}
set east_bank_beams    [expr {$layout_name eq "hunan_pce8" ? {4 5 6 7} : {4 5 6}}]
set clock_pin_offset   15.0
set west_ports         {clk_core scan_clk sync_in rst_core_n rst_d2_n rst_d4_n
                        scan_mode scan_en scan_in* scan_out* s_axis_*}
set east_ports         {m0_axis_* m1_axis_* m2_axis_* m3_axis_*}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failures 0
set passes   0

proc verdict {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-28s %s" $name $detail]
  }
}

proc load_def {path} {
  global platform_dir flavors buffer_macro context_macro
  if {![file exists $path]} {
    error "no layout at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    odb::read_lef $db $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  odb::read_lef $db $platform_dir/lef/$buffer_macro.lef
  odb::read_lef $db $platform_dir/lef/$context_macro.lef
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL"} {
    error "could not read $path"
  }
  return [$chip getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc check_settings {} {
  global signal_layers clock_layers strap_layer rail_layers macro_strap_layers
  global signal_top supply_layers rail_layers_allowed
  global scan_chain_count scan_chain_limit chain_count chain_limit
  global target_utilization utilization core_width core_height aspect_ratio

  foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    lassign [split $range -] low high
    verdict "settings $name" \
      [expr {[layer_number $low] >= 1 && [layer_number $high] <= $signal_top}] \
      "$range within M1-M$signal_top"
  }
  verdict "settings supply layers" \
    [expr {$strap_layer in $supply_layers && [llength [lmap layer $rail_layers {
      expr {$layer in $rail_layers_allowed ? $layer : [continue]}}]] == [llength $rail_layers]}] \
    "rails $rail_layers, straps $strap_layer, macro straps $macro_strap_layers"
  verdict "settings scan chains" \
    [expr {$scan_chain_count == $chain_count && $scan_chain_limit <= $chain_limit}] \
    "$scan_chain_count chains of at most $scan_chain_limit flops"
  verdict "settings utilization" [expr {$target_utilization == $utilization}] \
    "$target_utilization%"
  verdict "settings outline" \
    [expr {abs($core_width / $core_height - $aspect_ratio) < 0.005}] \
    "$core_width x $core_height um"
}

# ----------------------------------------------------------------------------
# Outline and utilization, at the floorplan
# ----------------------------------------------------------------------------

proc check_outline {block} {
  global aspect_ratio utilization utilization_margin
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  foreach {name box} [list die $die core $core] {
    set width  [microns $block [$box dx]]
    set height [microns $block [$box dy]]
    verdict "outline $name 5:4" [expr {abs($width / $height - $aspect_ratio) < 0.005}] \
      [format "%.3f x %.3f um, %.4f" $width $height [expr {$width / $height}]]
  }

  # As the floorplan counts it: every instance of the scan-inserted netlist,
  # macros included, and no taps
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set percent [expr {100.0 * $area / $core_area}]
  # The outline was sized for the release 1.0 netlist and is frozen, so a
  # netlist may fill it less, never more.
  verdict "utilization at floorplan" [expr {$percent <= $utilization + $utilization_margin}] \
    [format "%.2f%% (%.1f of %.1f um2), at most %.1f%%" $percent $area $core_area \
      [expr {$utilization + $utilization_margin}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Side of the macro's outline that its signal pins lie on, as placed
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} {
      lappend sides west
    } elseif {[$pin xMax] >= [$box xMax]} {
      lappend sides east
    } else {
      lappend sides inside
    }
  }
  return [lsort -unique $sides]
}

proc macros_of {block} {
  global buffer_macro context_macro beam_regexp
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $buffer_macro} {
      if {![regexp $beam_regexp [$inst getName] -> beam]} {
        error "buffer macro [$inst getName] names no beam"
      }
      dict set found $beam $inst
    } elseif {$master eq $context_macro} {
      dict set found context $inst
    }
  }
  return $found
}

proc check_macros {block} {
  global west_bank_beams east_bank_beams macro_halo_x macro_halo_y
  set macros [macros_of $block]
  set beams [lsort -integer [lmap key [dict keys $macros] {expr {$key eq "context" ? [continue] : $key}}]]
  set west [lmap beam $west_bank_beams {expr {$beam in $beams ? $beam : [continue]}}]
  set east [lmap beam $east_bank_beams {expr {$beam in $beams ? $beam : [continue]}}]
  verdict "macro count" \
    [expr {[dict exists $macros context] && [llength $beams] >= 7
           && [llength $beams] == [llength $west] + [llength $east]}] \
    "[llength $beams] buffer macros and [expr {[dict exists $macros context]}] context macro"

  # Orientation and pin sides
  foreach beam $beams {
    if {![dict exists $macros $beam]} {
      verdict "macro beam $beam" 0 "missing"
      continue
    }
    set inst [dict get $macros $beam]
    set orient [$inst getOrient]
    if {$beam in $west} {
      set expected MY
      set facing east
    } else {
      set expected R0
      set facing west
    }
    verdict "macro beam $beam" \
      [expr {$orient eq $expected && [pin_side $inst] eq $facing
             && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] \
      "$orient, pins [pin_side $inst], [$inst getPlacementStatus]"
  }
  if {[dict exists $macros context]} {
    set inst [dict get $macros context]
    verdict "macro context" [expr {[$inst getOrient] eq "R0"}] \
      "[$inst getOrient], pins [pin_side $inst]"
  }

  # One band across the middle, west bank, context, east bank
  set bottoms [lsort -unique [lmap beam $beams {[[dict get $macros $beam] getBBox] yMin}]]
  set tops    [lsort -unique [lmap beam $beams {[[dict get $macros $beam] getBBox] yMax}]]
  set core [$block getCoreArea]
  set south [microns $block [expr {[lindex $bottoms 0] - [$core yMin]}]]
  set north [microns $block [expr {[$core yMax] - [lindex $tops 0]}]]
  # The band's origin lies on the 2.16 um grid of rows and M4 tracks, so
  # each strip may lie up to 2.16 um off the centred one
  set centred [expr {($south + $north) / 2.0}]
  verdict "macro band" \
    [expr {[llength $bottoms] == 1 && abs($south - $centred) <= 2.16}] \
    [format "strips %.2f and %.2f um" $south $north]
  set west_edge [tcl::mathfunc::max {*}[lmap beam $west {[[dict get $macros $beam] getBBox] xMax}]]
  set east_edge [tcl::mathfunc::min {*}[lmap beam $east {[[dict get $macros $beam] getBBox] xMin}]]
  set context [[dict get $macros context] getBBox]
  verdict "macro banks" \
    [expr {$west_edge < [$context xMin] && [$context xMax] < $east_edge}] \
    "context between the banks"

  # Overlaps and channels, counted with the keep-outs
  set boxes [lmap inst [dict values $macros] {$inst getBBox}]
  set overlaps 0
  set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      set a [lindex $boxes $i]
      set b [lindex $boxes $j]
      if {[$a xMin] - $halo_x < [$b xMax] && [$b xMin] - $halo_x < [$a xMax]
          && [$a yMin] - $halo_y < [$b yMax] && [$b yMin] - $halo_y < [$a yMax]} {
        incr overlaps
      }
    }
    set a [lindex $boxes $i]
    if {[$a xMin] < [$core xMin] || [$a xMax] > [$core xMax]
        || [$a yMin] < [$core yMin] || [$a yMax] > [$core yMax]} {
      incr overlaps
    }
  }
  verdict "macro overlaps" [expr {$overlaps == 0}] "$overlaps overlaps or macros outside the core"
  return $macros
}

# No standard cell within a macro's keep-out
proc check_keepouts {block macros} {
  global macro_halo_x macro_halo_y
  set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron]) - 1}]
  set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron]) - 1}]
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro [dict values $macros] {
      set keep [$macro getBBox]
      if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax]
          && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
        lappend inside [$inst getName]
      }
    }
  }
  verdict "macro keep-outs" [expr {![llength $inside]}] \
    "[llength $inside] cells within $macro_halo_x x $macro_halo_y um of a macro [lrange $inside 0 2]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc check_pins {block} {
  global west_ports east_ports signal_top
  set die [$block getDieArea]
  set sides [dict create]
  set unplaced {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend unplaced $name
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[layer_number [[$box getTechLayer] getName]] > $signal_top} {
      lappend high $name
    }
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    dict set sides $name [list $side [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  verdict "pins placed" [expr {![llength $unplaced]}] "[llength $unplaced] without a pin [lrange $unplaced 0 2]"
  verdict "pin layers" [expr {![llength $high]}] "[llength $high] above M$signal_top"

  set wrong {}
  dict for {name place} $sides {
    set side [lindex $place 0]
    if {[matches $name $west_ports]} {
      set expected west
    } elseif {[matches $name $east_ports]} {
      set expected east
    } elseif {[string match pt_in* $name]} {
      set expected south
    } elseif {[string match pt_out* $name]} {
      set expected north
    } else {
      set expected "none named"
    }
    if {$side ne $expected} {
      lappend wrong "$name ($side)"
    }
  }
  verdict "pin sides" [expr {![llength $wrong]}] "[llength $wrong] off their edge [lrange $wrong 0 2]"

  # The core tree starts near the middle of the west edge
  global clock_pin_offset
  set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
  set clock_box [lindex [$clock_pin getBoxes] 0]
  set dbu [[[$block getDataBase] getTech] getDbUnitsPerMicron]
  set offset [expr {(([$clock_box yMin] + [$clock_box yMax]) / 2.0
                     - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
  verdict "clock pin" [expr {abs($offset) <= $clock_pin_offset}] \
    [format "clk_core %.2f um from the middle of the west edge, %.1f at most" $offset $clock_pin_offset]

  # Pass-through bits in order, each output straight above its input
  set disorder 0
  set last -1
  for {set bit 0} {[dict exists $sides "pt_in\[$bit\]"]} {incr bit} {
    set in_x [lindex [dict get $sides "pt_in\[$bit\]"] 1]
    if {![dict exists $sides "pt_out\[$bit\]"] || [lindex [dict get $sides "pt_out\[$bit\]"] 1] != $in_x
        || $in_x <= $last} {
      incr disorder
    }
    set last $in_x
  }
  verdict "pass-through pins" [expr {$bit == 512 && $disorder == 0}] \
    "$bit bits, $disorder out of order or not aligned"
}

# ----------------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------------

# Supply wires lie on the rails' and straps' layers, or over a macro
proc check_supply {block macros} {
  global supply_layers rail_layers_allowed
  set stray 0
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer in $supply_layers || $layer in $rail_layers_allowed} {
          dict incr layers $layer
          continue
        }
        # Landing pads of the stacked vias are short on both sides
        if {max([$wire getDX], [$wire getDY]) <= 2 * [$block getDbUnitsPerMicron]} {
          dict incr layers "$layer pads"
          continue
        }
        set over 0
        foreach macro [dict values $macros] {
          set box [$macro getBBox]
          if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
              && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            set over 1
          }
        }
        if {$over} {
          dict incr layers "$layer over macros"
        } else {
          incr stray
        }
      }
    }
  }
  verdict "supply layers" [expr {$stray == 0 && [dict exists $layers M9]}] \
    "$stray straps off M1, M2, M8, M9 and the macros; [lsort [dict keys $layers]]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Root of a clock, past buffers, inverters and clock gates
proc clock_root {net} {
  global clock_path_masters
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "undriven [$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![matches $master $clock_path_masters]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    if {[string match *INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return [list "too deep" $inverted]
}

# Cells that pass a data net on. Timing repair may drive a long net with
# one of the kit's clock inverters, as it did on the pass-through of
# hunan_pce8 in run r28.
set data_path_masters {BUF* HB* INV* CKINV*}

# Inputs that a net reaches through buffers and inverters
proc reached {net} {
  global data_path_masters
  set found {}
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[matches [[$inst getMaster] getName] $data_path_masters]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend work $out
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Ports that a net reaches directly or through buffers and inverter pairs,
# such as the port buffers and repairs of the routed layout
proc ports_reached {net {inverted 0}} {
  global data_path_masters
  set ports {}
  if {!$inverted} {
    set ports [lmap port [$net getBTerms] {$port getName}]
  }
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || ![matches $master $data_path_masters]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend ports {*}[ports_reached $out [expr {$inverted ^ [string match *INV* $master]}]]
    }
  }
  return $ports
}

proc source_is_crossing {inst domain} {
  global data_path_masters
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match DFF* $master]} {
      return 1
    }
    if {[string match SDFH* $master]} {
      return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $domain}]
    }
    if {![matches $master $data_path_masters]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc check_chains {block} {
  global chain_count chain_limit
  set scan_flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend scan_flops $inst
    } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
      lappend plain [$inst getName]
    }
  }
  verdict "scan flops" [expr {![llength $plain]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"

  set enable [[$block findBTerm scan_en] getNet]
  set enabled [dict create]
  foreach iterm [reached $enable] {
    dict set enabled [$iterm getInst] 1
  }
  set loose [lmap inst $scan_flops {expr {[dict exists $enabled $inst] ? [continue] : [$inst getName]}}]
  verdict "scan enable" [expr {![llength $loose]}] "[llength $loose] scan flops off scan_en"

  set mode [[$block findBTerm scan_mode] getNet]
  set seen [dict create]
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      verdict "chain $index" 0 "scan_in\[$index\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set order {}
    set problem ""
    while {1} {
      set inputs [reached $net]
      set next [lmap iterm $inputs {expr {[[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : [continue]}}]
      if {[llength $next] > 1} {
        set problem "a flop drives [llength $next] scan inputs"
        break
      }
      if {![llength $next]} {
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $seen $inst]} {
        set problem "[$inst getName] is in two chains or a loop"
        break
      }
      dict set seen $inst 1
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "[$inst getName] has no output net"
        break
      }
    }
    if {$problem eq "" && ![llength $order]} {
      set problem "no flops"
    }

    # Chain end through a gate with scan_mode to its own port
    if {$problem eq ""} {
      set ends 0
      foreach iterm $inputs {
        set gate [$iterm getInst]
        if {![string match AND2* [[$gate getMaster] getName]]} {
          continue
        }
        set output [[$gate findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set other [[$gate findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
        set ports [ports_reached $output]
        set mode_gate [lsearch [lmap reader [reached $mode] {$reader getInst}] $gate]
        if {"scan_out\[$index\]" in $ports && $mode_gate >= 0} {
          incr ends
        }
      }
      if {$ends != 1} {
        set problem "the chain end reaches scan_out\[$index\] through no gate with scan_mode"
      }
    }

    # One clock domain, a bounded length and no first stage of a crossing at the end
    set domains [lsort -unique [lmap inst $order {clock_root [[$inst findITerm CLK] getNet]}]]
    if {$problem eq "" && [llength $domains] != 1} {
      set problem "[llength $domains] clock domains"
    }
    if {$problem eq "" && [llength $order] > $chain_limit} {
      set problem "[llength $order] flops, over $chain_limit"
    }
    if {$problem eq "" && [source_is_crossing [lindex $order end] [lindex $domains 0]]} {
      set problem "ends on [[lindex $order end] getName], the first stage of a crossing"
    }
    verdict "chain $index" [expr {$problem eq ""}] \
      "[llength $order] flops of [lindex $domains 0 0] $problem"
  }
  set left [expr {[llength $scan_flops] - [dict size $seen]}]
  verdict "chains cover the scan flops" [expr {$left == 0}] "$left scan flops in no chain"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
  check_settings

  puts "Floorplan: $floorplan_def"
  set block [load_def $floorplan_def]
  check_outline $block
  check_macros $block
  check_pins $block

  puts "Placed design: $placed_def"
  set block [load_def $placed_def]
  set macros [check_macros $block]
  check_keepouts $block $macros
  check_pins $block
  check_supply $block $macros
  check_chains $block
} message]} {
  puts "FAIL  the check could not run: $message"
  exit 2
}

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
exit 0
