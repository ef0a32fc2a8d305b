# ============================================================================
# spares.tcl    Spare cells of the base layers, after global placement
# ============================================================================

# The clusters of the specification's section on spare cells: one for each
# copy of a unit, next to its unit, with inputs tied low and the gates, the
# ties and the tie nets kept from repair. The stage runs in the builds whose
# settings give spare_clusters; the scan stitching reads its database.

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

if {![info exists spare_clusters]} {
  error "the settings of $block_name give no spare clusters"
}

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Centroid of the registers whose plain name starts with the prefix, moved
# to the nearest of them
proc register_centroid {prefix} {
  global block
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string first $prefix [plain_name $inst]] != 0} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    error "no register of $prefix"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # A unit spread around a macro can have its centroid on the macro, so the
  # anchor is the register nearest the centroid
  set best ""
  foreach rx $xs ry $ys {
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set anchor [list $rx $ry]
    }
  }
  return $anchor
}

proc find_macro {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no macro $name"
  }
  return $inst
}

# Centroid of a macro's signal pins, and the edge that they lie on
proc macro_pins {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  return [list $x $y $side]
}

# Clear of a macro's halo on the side of its pins, by this much in um
set clearance 1.5

# A beam's cluster stands in the lowest rows of the north strip, above the
# channel or column that its macro's pins face
proc beam_anchor {beam} {
  global dbu macro_halo_x macro_halo_y clearance
  set inst [find_macro "g_beam\[$beam\].u_buffer_ram.u_ram"]
  lassign [macro_pins $inst] x y side
  set box [$inst getBBox]
  set offset [expr {round(($macro_halo_x + $clearance) * $dbu)}]
  set x [expr {$side eq "east" ? [$box xMax] + $offset : [$box xMin] - $offset}]
  set y [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
  return [list $x $y $side]
}

proc context_anchor {} {
  global dbu macro_halo_x clearance
  set inst [find_macro u_context.u_context_ram.u_ram]
  lassign [macro_pins $inst] x y side
  set box [$inst getBBox]
  set offset [expr {round(($macro_halo_x + $clearance) * $dbu)}]
  set x [expr {$side eq "east" ? [$box xMax] + $offset : [$box xMin] - $offset}]
  return [list $x $y $side]
}

# The clock and reset pins at the middle of the west edge
proc resets_anchor {} {
  global block dbu clearance
  set ys {}
  foreach name {clk_core rst_core_n rst_d2_n rst_d4_n} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] + round(2 * $clearance * $dbu)}] \
               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] east]
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Cells of a cluster by kind, with the clock of each spare flop in order
# (core or d2). The ties come with every cluster.
set contents {
  input     {{NAND2xp5 2 NOR2xp33 1 INVx1 4 BUFx2 1 AO22x1 1} {d2}}
  resets    {{NAND2xp5 1 INVx1 3 BUFx2 1}                     {core}}
  beam      {{NAND2xp5 2 INVx1 5 BUFx2 1}                     {d2 core}}
  context   {{NAND2xp5 2 INVx1 4 BUFx2 1}                     {core}}
  scheduler {{NAND2xp5 3 NOR2xp33 1 INVx1 6 BUFx2 1 AO22x1 1} {core core}}
  lane      {{NAND2xp5 3 NOR2xp33 1 INVx1 6 BUFx2 1 AO22x1 1} {core core}}
  port      {{NAND2xp5 1 NOR2xp33 1 INVx1 2 BUFx2 1 AO22x1 1} {}}
}

set clusters {}
lappend clusters input [list {*}[register_centroid u_input_port.] any]
lappend clusters resets [resets_anchor]
for {set beam 0} {$beam < 8} {incr beam} {
  lappend clusters beam$beam [beam_anchor $beam]
}
lappend clusters context [context_anchor]
lappend clusters scheduler [list {*}[register_centroid u_scheduler.] any]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend clusters lane$lane [list {*}[register_centroid "g_lane\[$lane\].u_lane."] any]
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend clusters port$lane [list {*}[register_centroid "g_lane\[$lane\].u_output_port."] any]
}
if {[lsort [dict keys $clusters]] ne [lsort $spare_clusters]} {
  error "clusters [dict keys $clusters] against the settings' $spare_clusters"
}

# ----------------------------------------------------------------------------
# Nets that the spares join
# ----------------------------------------------------------------------------

proc mux_output {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock mux $name"
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "clock mux $name drives no net"
  }
  return $net
}
set clock_net(core) [mux_output u_clocks.u_core_mux.u_cell]
set clock_net(d2)   [mux_output u_clocks.u_d2_mux.u_cell]
set scan_enable     [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# ----------------------------------------------------------------------------
# Placement of a cluster
# ----------------------------------------------------------------------------

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$block getCoreArea]

# The cells of a cluster stand in rows of about this width in um, from the
# anchor into the channel or column beside a macro, and around the anchor
# elsewhere. Detailed placement legalizes them with the other cells.
set cluster_row_width 4.0

proc place_cluster {cells anchor} {
  global dbu site_width row_height core cluster_row_width
  lassign $anchor x y side
  set limit [expr {round($cluster_row_width * $dbu)}]
  set line_cells {}
  set lines {}
  set width 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$width > 0 && $width + $cell_width > $limit} {
      lappend lines [list $width $line_cells]
      set line_cells {}
      set width 0
    }
    lappend line_cells $inst
    incr width $cell_width
  }
  lappend lines [list $width $line_cells]

  # Rows go up from a macro's top edge, and alternate around other anchors
  set index 0
  foreach line $lines {
    lassign $line width line_cells
    if {$side eq "any"} {
      set step [expr {($index + 1) / 2 * ($index % 2 ? 1 : -1)}]
      set left [expr {$x - $width / 2}]
    } else {
      set step $index
      set left [expr {$side eq "east" ? $x : $x - $width}]
    }
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height + $step) * $row_height}]
    set row_y [expr {min(max($row_y, [$core yMin]), [$core yMax] - $row_height)}]
    set cell_x [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
    foreach inst $line_cells {
      $inst setLocation [expr {min(max($cell_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] $row_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr index
  }
}

proc find_master {kind} {
  global db base_flavor
  set master [$db findMaster ${kind}_ASAP7_75t_$base_flavor]
  if {$master eq "NULL"} {
    error "no cell $kind"
  }
  return $master
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set report [open $build_dir/spares.txt w]
puts $report "# Spare cells of $block_name: cluster, cell, kind, x and y in um after global placement"
set total 0
dict for {cluster anchor} $clusters {
  regsub {[0-9]+$} $cluster {} unit
  lassign [dict get $contents $unit] gates flops

  set tie_lo [odb::dbInst_create $block [find_master TIELOx1] spare_${cluster}_TIELOx1_0]
  set tie_hi [odb::dbInst_create $block [find_master TIEHIx1] spare_${cluster}_TIEHIx1_0]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
  [$tie_lo findITerm L] connect $tie_net
  set cells [list $tie_lo $tie_hi]

  dict for {kind count} $gates {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [find_master $kind] spare_${cluster}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  set index 0
  foreach clock $flops {
    set inst [odb::dbInst_create $block [find_master SDFHx1] spare_${cluster}_SDFHx1_$index]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect $clock_net($clock)
    lappend cells $inst
    incr index
  }

  place_cluster $cells $anchor
  foreach inst $cells {
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    puts $report [format "%-10s %-28s %-9s %8.3f %8.3f" $cluster [$inst getName] \
      [regsub {_ASAP7.*$} [[$inst getMaster] getName] {}] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  $tie_net setDoNotTouch 1
  incr total [llength $cells]
  puts "spares: $cluster [llength $cells] cells at [format {%.1f %.1f} \
    [expr {[lindex $anchor 0] / double($dbu)}] [expr {[lindex $anchor 1] / double($dbu)}]]"
}
close $report
if {$total != $spare_cell_count} {
  error "$total spare cells, not $spare_cell_count"
}
puts "spares: $total cells in [dict size $clusters] clusters"

# The spares join the supply nets
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/spares.odb
write_def $build_dir/spares.def
