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
  -cut_pitch $stack_cut_pitch
add_pdn_connect -grid macros -layers [list $cross_strap_layer $strap_layer] \
  -cut_pitch $strap_cut_pitch

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
