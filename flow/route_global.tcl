# ============================================================================
# route_global.tcl    Global routing and repair on its routes
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source flow/clock_report.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The route stops with an error on any overflow that it cannot remove
global_route -congestion_report_file $report_dir/route_global_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10

# On the ends near a hold miss at FF, the global route estimate reads more
# than sign-off's extracted timing, the most at the macros' write data
# pins, so the margin is set for each design (route_hold_margin).
source tools/layout/hold_options.tcl
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_options
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_global_congestion.rpt

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
foreach clock {clk_core clk_d2 clk_d4} {
  report_checks -path_delay max -path_group $clock -scenes func_ss -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/route_global_$clock.rpt
}
report_checks -path_delay min -group_path_count 20 -digits 1 \
  > $report_dir/route_global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/route_global_electrical.rpt
report_clock_tree $report_dir/route_global_clocks.rpt {func_ss func_ff}

write_db  $build_dir/route_global.odb
write_def $build_dir/route_global.def
