# ============================================================================
# eco_route.tcl    Revision B: routes of the changed nets alone
# ============================================================================

# The router also moves the wires of neighbouring nets and the clock trunks
# when it mends its own, and the sync_in window leaves no room for a moved
# clock wire. So the changed nets are routed in a scratch copy of the
# patched layout, where every other net is taken out and its wires and
# vias, and the pins of the ports, stand as obstructions. Their wiring is
# then spliced into the patched DEF (scripts/splice_routes.py), and every
# other net keeps its wires as revision A has them.

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/eco_patch.odb
set block [ord::get_db_block]

set routed_nets {}
set extended {}
set list [open $build_dir/eco_nets.txt]
while {[gets $list line] >= 0} {
  lassign $line name kind
  switch -- $kind {
    new - rerouted { lappend routed_nets $name }
    extended       { lappend extended $name }
    default        { error "unread line in eco_nets.txt: $line" }
  }
}
close $list
if {![llength $routed_nets] && ![llength $extended]} {
  error "no changed nets in $build_dir/eco_nets.txt"
}

# Neighbours that the check of an earlier pass found too close to the new
# wires are routed again too. They are signal nets whose wires lie on the
# layers that the change may touch; a clock net is never one.
source eco/patch.tcl
set neighbours {}
if {[file exists $build_dir/eco_neighbours.txt]} {
  set channel [open $build_dir/eco_neighbours.txt]
  while {[gets $channel line] >= 0} {
    set name [lindex $line 0]
    if {$name eq "" || $name in $routed_nets || $name in $extended} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      error "neighbour $name is not a signal net"
    }
    if {[patch_held $net]} {
      error "neighbour $name has wires on the layers that the change leaves as they are"
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getInst] isDoNotTouch]} {
        error "neighbour $name reaches a clock pin or a kept cell"
      }
    }
    odb::dbWire_destroy [$net getWire]
    lappend neighbours $name
    lappend routed_nets $name
  }
  close $channel
}
set route_list [open $build_dir/eco_route_nets.txt w]
set channel [open $build_dir/eco_nets.txt]
puts -nonewline $route_list [read $channel]
close $channel
foreach name $neighbours {
  puts $route_list "$name rerouted"
}
close $route_list

# ----------------------------------------------------------------------------
# Branches of the extended nets
# ----------------------------------------------------------------------------

# A net that only gained pins keeps its wires, which stand here as
# obstructions like every other net's. Its new pins and the nearest of its
# old ones form a branch net of their own, whose wiring the splice adds to
# the net's. The router then keeps clear of the old wires, which on the
# old pin belong to the same net, so the branch is legal beside them.
set gained [dict create]
set pins [open $build_dir/eco_pins.txt]
while {[gets $pins line] >= 0} {
  lassign $line net inst pin
  if {$net ni $extended} {
    error "eco_pins.txt names $net, which is not an extended net"
  }
  dict lappend gained $net [list $inst $pin]
}
close $pins

# A branch starts from the old pin nearest its new pins, or from a later one
# for each time that the check of an earlier pass retargeted it
set skips [dict create]
if {[file exists $build_dir/eco_retarget.txt]} {
  set channel [open $build_dir/eco_retarget.txt]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne ""} {
      dict incr skips [lindex $line 0]
    }
  }
  close $channel
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set branches [open $build_dir/eco_branches.txt w]
set index 0
foreach name $extended {
  set net [$block findNet $name]
  if {![dict exists $gained $name]} {
    error "extended net $name gained no pin"
  }
  set new_pins {}
  foreach entry [dict get $gained $name] {
    lassign $entry inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne $net} {
      error "$inst_name/$pin is not on $name"
    }
    lappend new_pins $iterm
  }
  set xs [lmap iterm $new_pins {lindex [pin_center $iterm] 0}]
  set ys [lmap iterm $new_pins {lindex [pin_center $iterm] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {$iterm in $new_pins} {
      continue
    }
    lassign [pin_center $iterm] px py
    lappend old_pins [list [expr {hypot($px - $x, $py - $y)}] $iterm]
  }
  set skip [expr {[dict exists $skips $name] ? [dict get $skips $name] : 0}]
  set old_pins [lsort -real -index 0 $old_pins]
  if {$skip >= [llength $old_pins]} {
    error "extended net $name has no old pin left to branch from"
  }
  set nearest [lindex $old_pins $skip 1]
  set branch_name eco_branch_$index
  incr index
  lappend branch_of($name) $branch_name
  puts $branches "$branch_name $name [[$nearest getInst] getName] [[$nearest getMTerm] getName]"
  set pending_branch($branch_name) [concat $new_pins [list $nearest]]
}
close $branches


# ----------------------------------------------------------------------------
# Every other net as obstructions
# ----------------------------------------------------------------------------

set obstructions 0
proc obstruct {layer box {dx 0} {dy 0}} {
  global block obstructions
  odb::dbObstruction_create $block $layer \
    [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  incr obstructions
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$shape getBox]
        set bbox [$via getBBox]
        set dx [expr {[$box xMin] - [$bbox xMin]}]
        set dy [expr {[$box yMin] - [$bbox yMin]}]
        foreach part [$via getBoxes] {
          obstruct [$part getTechLayer] $part $dx $dy
        }
      } else {
        obstruct [$shape getTechLayer] [$shape getBox]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        obstruct [$box getTechLayer] $box
      }
    }
  }
  odb::dbNet_destroy $net
  incr held
}

# The branch nets join their pins once the held nets are gone
foreach branch_name [array names pending_branch] {
  set branch [odb::dbNet_create $block $branch_name]
  foreach iterm $pending_branch($branch_name) {
    $iterm connect $branch
  }
  lappend routed_nets $branch_name
}
puts "ECO route: $held nets held as $obstructions obstructions, [llength $routed_nets] nets to route\
  ([llength $extended] of them branches of extended nets)"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
# The routes of the patch stay below the masks that the change leaves as
# they are (eco/patch.tcl)
set_routing_layers -signal $patch_route_layers
global_route -verbose
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1

# The router's own count of what it left
set drc [open $build_dir/reports/eco_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc]]
close $drc
puts "ECO route: $markers router markers"

set routed 0
foreach name $routed_nets {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "changed net $name was not routed"
  }
  incr routed
}
puts "ECO route: $routed nets routed"

write_def $build_dir/eco_route.def
