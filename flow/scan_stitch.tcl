# ============================================================================
# scan_stitch.tcl    Scan chains by clock domain and location
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The root of a clock net is the first driver that is not a buffer, an
# inverter or a clock gate, taken with the number of inversions up to it.
proc clock_root {net} {
  global clock_path_masters
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list "port [[lindex [$net getBTerms] 0] getName]" $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set passed 0
    foreach pattern $clock_path_masters {
      if {[string match $pattern $master]} {
        set passed 1
      }
    }
    if {!$passed} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    if {[string match *INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  error "clock of [$net getName] runs through over 64 cells"
}

set domains [dict create]
set root_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $root_of $net]} {
    dict set root_of $net [clock_root $net]
  }
  dict lappend domains [dict get $root_of $net] $inst
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# Every domain gets one chain, and each further chain goes to the domain
# whose chains are longest, which keeps the longest chain as short as the
# domains allow.
if {[dict size $domains] > $scan_chain_count} {
  error "[dict size $domains] clock domains, over $scan_chain_count chains"
}
set chains_of [dict create]
dict for {domain flops} $domains {
  dict set chains_of $domain 1
}
for {set given [dict size $domains]} {$given < $scan_chain_count} {incr given} {
  set longest ""
  set length 0
  dict for {domain count} $chains_of {
    set per_chain [expr {double([llength [dict get $domains $domain]]) / $count}]
    if {$per_chain > $length} {
      set longest $domain
      set length $per_chain
    }
  }
  dict incr chains_of $longest
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A domain is cut into level bands of equal count, and each band is walked
# in columns, north and south by turns, from the west edge on. Every chain
# then starts at its domain's most western flops, near the scan inputs.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set chains {}
dict for {domain flops} $domains {
  set count  [dict get $chains_of $domain]
  set placed [lmap inst $flops {list {*}[center $inst] $inst}]
  set placed [lsort -integer -index 1 $placed]
  set total  [llength $placed]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $placed [expr {$band * $total / $count}] \
                                [expr {($band + 1) * $total / $count - 1}]]
    set south  [lindex $members 0 1]
    set north  [lindex $members end 1]
    set area   [expr {double(max($north - $south, $dbu)) * $core_width}]
    set column [expr {max(1, round(sqrt($scan_column_factor * $area / [llength $members])))}]
    set columns [dict create]
    foreach member $members {
      lassign $member x y inst
      dict lappend columns [expr {($x - [$core xMin]) / $column}] [list $y $inst]
    }
    set order {}
    set northward 1
    foreach index [lsort -integer [dict keys $columns]] {
      set sorted [lsort -integer -index 0 [dict get $columns $index]]
      if {!$northward} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}[lmap member $sorted {lindex $member 1}]
      set northward [expr {!$northward}]
    }
    lappend chains [list $domain $order]
  }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A flop that takes its data from a port, from another domain or from an
# unscanned flop is a first stage of a crossing, and never ends a chain.
proc source_domain {inst} {
  global root_of
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      set clock [[$driver findITerm CLK] getNet]
      if {![string match SDFH* [$master getName]] || ![dict exists $root_of $clock]} {
        return unscanned
      }
      return [dict get $root_of $clock]
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
      return logic
    }
    set net [[$driver findITerm A] getNet]
  }
  return logic
}

set ended {}
foreach chain $chains {
  lassign $chain domain order
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set source [source_domain [lindex $order $index]]
    if {$source eq "logic" || $source eq $domain} {
      break
    }
  }
  if {$index < 0} {
    error "no flop of domain $domain can end a chain"
  }
  set last  [lindex $order $index]
  set order [concat [lreplace $order $index $index] [list $last]]
  lappend ended [list $domain $order]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return [$bterm getNet]
}

# Removes a cell that drives nothing, and then the cells that fed it alone
proc remove_unloaded {inst} {
  set feeds {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend feeds $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $feeds {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set readers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $readers]} {
      foreach iterm [$net getITerms] {
        remove_unloaded [$iterm getInst]
      }
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

set scan_mode_net [port_net scan_mode]
set gate_master   [$db findMaster ${scan_output_gate}_ASAP7_75t_$base_flavor]

# The chain that starts furthest south takes the southmost scan input pin
proc pin_y {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ports {}
for {set index 0} {$index < [llength $ended]} {incr index} {
  lappend ports [list $index [pin_y "scan_in\[$index\]"]]
}
set ports [lsort -integer -index 1 $ports]
set starts [lsort -integer -index 0 [lmap chain $ended {
  list [lindex [center [lindex $chain 1 0]] 1] $chain
}]]

set report [open $build_dir/scan_chains.txt w]
foreach port $ports start $starts {
  set index [lindex $port 0]
  lassign [lindex $start 1] domain order

  # Shift path
  set net [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $report "$index [$inst getName]"
  }

  # The tie that held the scan output low goes, and the chain end reaches
  # the port through a gate that holds it low in functional mode.
  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $out_net
  $gate setLocation {*}[[lindex $order end] getLocation]
  $gate setPlacementStatus PLACED

  puts "scan chain $index: [llength $order] flops of [lindex $domain 0]"
  if {[llength $order] > $scan_chain_limit} {
    puts "Warning: scan chain $index holds [llength $order] flops, over $scan_chain_limit"
  }
}
close $report

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
