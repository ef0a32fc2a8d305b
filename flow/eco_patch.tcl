# ============================================================================
# eco_patch.tcl    Revision B: the patch on a copy of revision A's layout
# ============================================================================

# The metal-only ECO of revision B starts from the final layout of revision
# A as its build makes it, and stops unless that layout is the one from
# which the patch in eco/ was derived. It rewires spares and nets, and adds,
# removes, resizes and moves no cell. The changed nets lose their wires
# here; the next stage routes them alone.

source flow/settings.tcl
source eco/patch.tcl
set_thread_count $thread_count

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}
set start_def [setting ECO_START]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

set start_sha256 [lindex [exec sha256sum $start_def] 0]
if {$start_sha256 ne $patch_start_sha256} {
  error "revision A's layout $start_def has the sha256 $start_sha256, and the patch was derived from $patch_start_sha256"
}
puts "ECO start: $start_def, sha256 $start_sha256 as the patch records"

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$buffer_macro.lef
read_lef $platform_dir/lef/$context_macro.lef
read_def $start_def

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set changed {}
set report [open $build_dir/eco_patch.txt w]
puts $report "# Connections of revision B's patch (eco/patch.tcl) on $start_def"
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [patch_lane $block $lane] nets log
  foreach line $log {
    puts $report "lane $lane: $line"
  }
  lappend changed {*}$nets
}
close $report
set changed [lsort -unique $changed]

# No cell was added, removed, resized, moved or turned
if {[llength [$block getInsts]] != $cells_before} {
  error "the patch changed the number of cells"
}
foreach inst [$block getInsts] {
  set place [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $place} {
    error "the patch changed the cell [$inst getName]"
  }
}

# A changed net that lost a pin loses its wires, and is routed again; a
# wire of such a net on a layer that the change must leave as it is would
# change that mask, and stops the stage. One that only gained pins keeps
# its wires, and the next stage routes a branch to each new pin.
set list [open $build_dir/eco_nets.txt w]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "changed net $name is not a signal net"
  }
  set wire [$net getWire]
  set layers [patch_wire_layers $net]
  if {$wire eq "NULL"} {
    set kind new
  } elseif {$name in $patch_lost} {
    set held [lmap layer $layers {expr {$layer in $patch_held_layers ? $layer : [continue]}}]
    if {[llength $held]} {
      error "net $name loses a pin and has wires on [join $held {, }], which the change must leave as they are"
    }
    set kind rerouted
    odb::dbWire_destroy $wire
  } else {
    set kind extended
  }
  puts $list "$name $kind $layers"
}
close $list

# The pins that each extended net gained, for the routes to them
set pins [open $build_dir/eco_pins.txt w]
foreach gain $patch_gained {
  lassign $gain net inst pin
  if {$net ni $patch_lost && [[$block findNet $net] getWire] ne "NULL"} {
    puts $pins $gain
  }
}
close $pins
puts "ECO patch: [llength $changed] nets changed, $cells_before cells as before"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/eco_patch.odb
write_def $build_dir/eco_patch.def
