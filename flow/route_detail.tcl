# ============================================================================
# route_detail.tcl    Fill and detailed routing on the global routes
# ============================================================================

source flow/settings.tcl

# The router alone takes eight threads
set route_threads 8
set_thread_count $route_threads

read_db $build_dir/route_global.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_constraints
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in the rows is filled before the route, decap cells first, so
# that the router sees their M1 shapes. A gap takes the threshold implant
# of its neighbours, so each flavour in use has its own fill.
set fill_cells {}
foreach flavor $flavors {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_detail_drc.rpt -verbose 1

# Markers on signal nets fail the stage. Those whose shapes all belong to
# the supply nets come from the power grid's own vias, which are reported
# here and belong to the grid's stage.
set drc_report [open $report_dir/route_detail_drc.rpt]
set signal_markers 0
set grid_markers   0
foreach line [split [read $drc_report] "\n"] {
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    if {[regexp {^(net:(VDD|VSS)\s*)+$} $sources]} {
      incr grid_markers
    } else {
      incr signal_markers
    }
  }
}
close $drc_report
puts "router markers: $signal_markers on signal nets, $grid_markers on the power grid"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/route_detail.odb
write_def $build_dir/route_detail.def

if {$signal_markers > 0} {
  error "$signal_markers routing markers on signal nets, listed in $report_dir/route_detail_drc.rpt"
}
