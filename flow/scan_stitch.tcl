# ============================================================================
# scan_stitch.tcl    Scan chains by clock domain and location
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# A build with spare cells stitches the database of the spare stage, whose
# spare flops join the chains of their domains
if {[info exists spare_clusters]} {
  read_db $build_dir/spares.odb
} else {
  read_db $build_dir/place.odb
}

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

# A branch is the clock net at the flop before the tree is built, a clock
# gate's output or the domain's root net. The dividers are a branch of
# their own, since the clock tree stage taps them at the root.
set domains [dict create]
set root_of [dict create]
set branch_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $root_of $net]} {
    dict set root_of $net [clock_root $net]
  }
  dict lappend domains [dict get $root_of $net] $inst
  if {[regexp $divider_flops [$inst getName]]} {
    dict set branch_of $inst dividers
  } else {
    dict set branch_of $inst [$net getName]
  }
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
# Order by branch and location
# ----------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walks placed flops ({x y inst}) in columns as wide as the root of the
# column factor times the area per flop, north and south by turns, from the
# west edge or, with eastward 0, from the east edge. A branch that is cut
# into bands takes the columns of the whole core width and band height.
proc walk {placed eastward {west ""} {area ""}} {
  global dbu scan_column_factor
  set xs [lmap member $placed {lindex $member 0}]
  set ys [lmap member $placed {lindex $member 1}]
  if {$west eq ""} {
    set west [tcl::mathfunc::min {*}$xs]
    set area [expr {double(max([tcl::mathfunc::max {*}$xs] - $west, $dbu))
                    * max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $dbu)}]
  }
  set column [expr {max(1, round(sqrt($scan_column_factor * $area / [llength $placed])))}]
  set columns [dict create]
  foreach member $placed {
    lassign $member x y inst
    dict lappend columns [expr {($x - $west) / $column}] [list $y $inst]
  }
  set indices [lsort -integer [dict keys $columns]]
  if {!$eastward} {
    set indices [lreverse $indices]
  }
  set order {}
  set northward 1
  foreach index $indices {
    set sorted [lsort -integer -index 0 [dict get $columns $index]]
    if {!$northward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap member $sorted {lindex $member 1}]
    set northward [expr {!$northward}]
  }
  return $order
}

# The SI hold check between two branches sees both whole clock paths, whose
# on-chip variation at FF takes most of the clock-to-output time, so a chain
# changes branch as seldom as it can. A branch that fits in a quarter of a
# chain stays whole, and a larger one, such as a domain's root net, is split
# into level bands of about equal count.
set core   [$block getCoreArea]
set chains {}
dict for {domain flops} $domains {
  set count  [dict get $chains_of $domain]
  set target [expr {double([llength $flops]) / $count}]

  set members [dict create]
  foreach inst $flops {
    dict lappend members [dict get $branch_of $inst] [list {*}[center $inst] $inst]
  }
  set units {}
  set split {}
  dict for {branch placed} $members {
    if {[llength $placed] <= $target / 4 || $branch eq "dividers"} {
      set y [expr {[tcl::mathop::+ {*}[lmap member $placed {lindex $member 1}]] / [llength $placed]}]
      lappend units [list $y $branch $placed]
    } else {
      lappend split $branch
      foreach member $placed {
        lappend units [list [lindex $member 1] $branch [list $member]]
      }
    }
  }
  set units [lsort -integer -index 0 $units]

  set bands {}
  set band  {}
  set taken 0
  if {!$scan_exact_bands} {
    foreach unit $units {
      set size [llength [lindex $unit 2]]
      set share [expr {([llength $bands] + 1) * $target}]
      if {[llength $band] && [llength $bands] < $count - 1 && $taken + $size / 2.0 > $share} {
        lappend bands $band
        set band {}
      }
      lappend band $unit
      incr taken $size
    }
  } else {
    # A whole branch that straddles a band's share is cut there by height,
    # so every chain of the domain holds its share to one flop. The
    # dividers stay whole.
    foreach unit $units {
      lassign $unit y branch placed
      while {[llength $bands] < $count - 1 && $branch ne "dividers"} {
        set room [expr {round(([llength $bands] + 1) * $target) - $taken}]
        if {[llength $placed] <= $room} {
          break
        }
        set placed [lsort -real -index 1 $placed]
        if {$room > 0} {
          lappend band [list $y $branch [lrange $placed 0 [expr {$room - 1}]]]
          incr taken $room
          set placed [lrange $placed $room end]
        }
        lappend bands $band
        set band {}
      }
      lappend band [list $y $branch $placed]
      incr taken [llength $placed]
    }
  }
  lappend bands $band

  # The dividers lead their band, since their clock leads every other, and
  # the step from them to the next branch is the one change that needs
  # padding. The other branches follow from west to east.
  foreach band $bands {
    set placed_of [dict create]
    foreach unit $band {
      lassign $unit y branch placed
      dict lappend placed_of $branch {*}$placed
    }
    set south [lindex $band 0 0]
    set north [lindex $band end 0]
    set band_area [expr {double(max($north - $south, $dbu)) * ([$core xMax] - [$core xMin])}]
    set band_count [tcl::mathop::+ {*}[lmap unit $band {llength [lindex $unit 2]}]]
    set walks {}
    dict for {branch placed} $placed_of {
      set x [expr {[tcl::mathop::+ {*}[lmap member $placed {lindex $member 0}]] / [llength $placed]}]
      set rank [expr {$branch eq "dividers" ? 0 : 1}]
      lappend walks [list $rank $x $branch $placed]
    }
    set order {}
    set eastward 1
    foreach walk [lsort -integer -index 0 [lsort -integer -index 1 $walks]] {
      lassign $walk rank x branch placed
      if {$branch in $split} {
        set share [expr {$band_area * [llength $placed] / $band_count}]
        lappend order {*}[walk $placed 1 [$core xMin] $share]
      } else {
        lappend order {*}[walk $placed $eastward]
        set eastward [expr {!$eastward}]
      }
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

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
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

  # No spare flop heads a chain, since the exception table names by unit
  # the registers that take scan_in: one that comes first goes second
  if {[is_spare [lindex $order 0]]} {
    set second [lsearch -exact [lmap inst $order {is_spare $inst}] 0]
    if {$second < 0} {
      error "a chain of domain $domain holds spare flops alone"
    }
    set order [concat [list [lindex $order $second]] [lreplace $order $second $second]]
  }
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

# The spare flops are kept from repair, and are freed for their scan
# connections alone
set spare_flops {}
foreach chain $ended {
  foreach inst [lindex $chain 1] {
    if {[is_spare $inst]} {
      $inst setDoNotTouch 0
      lappend spare_flops $inst
    }
  }
}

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
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
if {[llength $spare_flops]} {
  puts "scan chains: [llength $spare_flops] spare flops stitched"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
