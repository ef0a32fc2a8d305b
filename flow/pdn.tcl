# ============================================================================
# pdn.tcl    Power grid on M1, M2, M8 and M9
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/scan_swap.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

lassign $rail_layers lower_rail upper_rail

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid core -layer $lower_rail -width $rail_width -followpins
add_pdn_stripe -grid core -layer $upper_rail -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset

# The rails reach the M9 straps through stacks of single-column vias, which
# leave the signal layers between them most of their tracks. M8 straps over
# the cells would block these stacks, so M8 is used over the macros alone.
add_pdn_connect -grid core -layers [list $lower_rail $upper_rail]
add_pdn_connect -grid core -layers [list $upper_rail $strap_layer] \
  -cut_pitch $stack_cut_pitch -max_columns 1

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

lassign $macro_strap_layers  pin_strap_layer cross_strap_layer
lassign $macro_strap_widths  pin_strap_width cross_strap_width
lassign $macro_strap_pitches pin_strap_pitch cross_strap_pitch
lassign $macro_strap_offsets pin_strap_offset cross_strap_offset

define_pdn_grid -name macros -macro -cells [list $buffer_macro $context_macro] \
  -voltage_domains CORE -halo $macro_grid_halo

add_pdn_stripe -grid macros -layer $pin_strap_layer -width $pin_strap_width \
  -pitch $pin_strap_pitch -offset $pin_strap_offset
add_pdn_stripe -grid macros -layer $cross_strap_layer -width $cross_strap_width \
  -pitch $cross_strap_pitch -offset $cross_strap_offset

add_pdn_connect -grid macros -layers [list M4 $pin_strap_layer]
add_pdn_connect -grid macros -layers [list $pin_strap_layer $cross_strap_layer] \
  -cut_pitch $stack_cut_pitch -max_rows $macro_stack_rows
add_pdn_connect -grid macros -layers [list $cross_strap_layer $strap_layer] \
  -cut_pitch $strap_cut_pitch

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Rail stacks under the macro straps
# ----------------------------------------------------------------------------

# A macro grid's M8 strap runs on to the far edge of the M9 strap that it
# meets at the grid's edge, and there it can cover the first rail stacks of
# the rows beyond the halo. Such a stack's single V8 cut then lies inside
# or beside the strap's V8 array (V8.W.1, V8.S.1-2), and its M8 pad juts
# out of the strap by 30 nm (M8.L.1). Those stacks are taken out: the rail
# is joined to M9 again at the strap's other stacks and at the next strap.
proc via_name {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [$via getName]
}

proc remove_covered_stacks {net_name} {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  set straps {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[regexp {^via8_9_80_80_1_1_} [via_name $box]]} {
          lappend stacks [list [$box xCenter] [$box yCenter]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M8" && [$box getDY] > 1000} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # a stack within 0.2 um of a strap
  set margin 200
  set covered {}
  foreach stack $stacks {
    lassign $stack x y
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
        dict set covered $stack 1
        break
      }
    }
  }
  # every shape of a covered stack shares its centre, from VIA23 to V8
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set centre [list [$box xCenter] [$box yCenter]]
      if {![dict exists $covered $centre]} {
        continue
      }
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer in {M1 M2} || ([$box isVia] && [regexp -nocase {^via1_?2} [via_name $box]])} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "$net_name: [dict size $covered] rail stacks under macro straps taken out ($removed shapes)"
}
remove_covered_stacks VDD
remove_covered_stacks VSS

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
