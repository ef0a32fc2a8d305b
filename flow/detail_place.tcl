# ============================================================================
# detail_place.tcl    Design repair, legal placement and placed timing
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/scan_stitch.odb
source flow/views.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Under the functional case scan_en is a constant, whose tree no limit
# checks, so the case is lifted while the repair sizes that tree for shift.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_$base_flavor/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_$base_flavor/H]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers, ties and scan gates join the supply nets
global_connect

# ----------------------------------------------------------------------------
# Placed timing at the slow corner, functional mode
# ----------------------------------------------------------------------------

set report_dir $build_dir/reports
file mkdir $report_dir

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
foreach clock {clk_core clk_d2 clk_d4} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/place_$clock.rpt
  report_checks -path_delay max -path_group $clock -group_path_count 100000 \
    -format end -digits 1 > $report_dir/place_${clock}_endpoints.rpt
  report_checks -path_delay max -path_group $clock -format summary -digits 1
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/place_electrical.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/detail_place.odb
write_def $build_dir/detail_place.def
write_verilog -remove_cells [list $tap_master] $build_dir/$design_name.v

# Every endpoint is timed once the chains are stitched
# Every supply pin on a net, taps and repair buffers included
source scripts/check_supplies.tcl

check_setup -unconstrained_endpoints -verbose > $report_dir/place_unconstrained.rpt
set unconstrained [open $report_dir/place_unconstrained.rpt]
if {[string match *unconstrained* [read $unconstrained]]} {
  error "unconstrained endpoints, listed in $report_dir/place_unconstrained.rpt"
}
close $unconstrained
