# ============================================================================
# place.tcl    Global placement, timing and routability driven
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/pdn.odb
source flow/views.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

# Buffers of the timing-driven placement join the supply nets
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db  $build_dir/place.odb
write_def $build_dir/place.def
