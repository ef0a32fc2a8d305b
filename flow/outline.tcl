# ============================================================================
# outline.tcl    Core outline from the scan-inserted netlist's area
# ============================================================================

source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$buffer_macro.lef
read_lef $platform_dir/lef/$context_macro.lef
source flow/views.tcl

read_verilog $netlist_file
link_design $design_name

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Scan-inserted area
# ----------------------------------------------------------------------------

# Every plain flop counts as its scan twin, and each chain adds its gate
set area       0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind flavor]
      && [dict exists $scan_flop_map $kind]} {
    set master [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$flavor]
    incr flops
  }
  set area [expr {$area + [master_area $master]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  }
}
set gate [$db findMaster ${scan_output_gate}_ASAP7_75t_$base_flavor]
set area [expr {$area + $scan_chain_count * [master_area $gate]}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Whole rows in height, whole sites in width, at 5:4
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
  }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set core_area  [expr {$area / ($target_utilization / 100.0)}]
set rows       [expr {round(sqrt($core_area / 1.25) / $row_height)}]
set height     [expr {$rows * $row_height}]
set sites      [expr {round(1.25 * $height / $site_width)}]
set width      [expr {$sites * $site_width}]

puts [format "instances %d, scan flops %d" [llength [$block getInsts]] $flops]
puts [format "area %.1f um2, of it macros %.1f um2" $area $macro_area]
puts [format "core %.1f um2 at %.1f%%: %d rows of %d sites, %.3f x %.3f um, %.2f%%" \
  $core_area $target_utilization $rows $sites $width $height \
  [expr {100.0 * $area / ($width * $height)}]]
