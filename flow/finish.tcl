# ============================================================================
# finish.tcl    Final checks, results and routed timing
# ============================================================================

source flow/settings.tcl

set route_threads 8
set_thread_count $route_threads

read_db $build_dir/eco.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_constraints
source $platform_dir/setRC.tcl
source flow/clock_report.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin on a net, fill included
source scripts/check_supplies.tcl

drt::check_drc -output_file $report_dir/final_drc.rpt
set drc_report [open $report_dir/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report
puts "router markers: $markers"

check_power_grid -net VDD
check_power_grid -net VSS

# Every spare keeps the kind and size that its name gives, in the base
# flavour, and all of them are there
if {[info exists spare_clusters]} {
  set spare_kinds [dict create]
  set spare_total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_[a-z0-9]+_([A-Za-z0-9]+)_[0-9]+$} $name -> kind]
        || $master ne "${kind}_ASAP7_75t_$base_flavor"} {
      error "spare $name is a $master"
    }
    dict incr spare_kinds $master
    incr spare_total
  }
  set spare_report [open $report_dir/spares.txt w]
  dict for {master count} $spare_kinds {
    puts $spare_report [format "%-24s %4d" $master $count]
  }
  puts $spare_report [format "%-24s %4d" total $spare_total]
  close $spare_report
  if {$spare_total != $spare_cell_count} {
    error "$spare_total spare cells, not $spare_cell_count"
  }
  puts "spares: $spare_total cells, each of its kind in the base flavour"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def

# The netlist leaves out the taps and the fill, which have no function
set physical_only [list $tap_master]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && $master ni $physical_only} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

source flow/cut_resistance.tcl
set_cut_resistance $platform_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
foreach clock {clk_core clk_d2 clk_d4} {
  report_checks -path_delay max -path_group $clock -scenes func_ss -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/final_$clock.rpt
}
report_checks -path_delay min -group_path_count 20 -digits 1 \
  > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/final_electrical.rpt
report_clock_tree $report_dir/final_clocks.rpt {func_ss func_ff}
