# ============================================================================
# read_path.tcl    Worst buffer read paths at SS
# ============================================================================

# A report for the run records, which judges nothing. The layout and its
# parasitics come from READ_PATH_DEF and READ_PATH_SPEF. For each buffer
# macro the worst setup path from its read data to a register is given in
# func mode at SS, with the Manhattan distance from the macro's read pin to
# the capturing register, in ps and um.

source flow/settings.tcl
source scripts/kit_views.tcl
set_thread_count 1
suppress_message STA 1212

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

if {[catch {
  set layout [setting READ_PATH_DEF]
  set spef   [setting READ_PATH_SPEF]
  read_kit_lef
  read_kit_liberty SS
  read_def $layout
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file

  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  # Instance names keep the escaped brackets of the DEF
  proc pin_place {pin} {
    global dbu
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    set box [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  puts [format "%-34s %8s %8s %8s  %s" Macro Slack Arrival Distance Endpoint]
  set macros [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $buffer_macro" *] {get_full_name $cell}]]
  if {![llength $macros]} {
    error "no $buffer_macro in $layout"
  }
  foreach macro $macros {
    set paths [find_timing_paths -through [get_pins -of_objects [get_cells $macro] -filter "name =~ rd_out*"] \
                 -path_delay max -group_path_count 1]
    set path [lindex $paths 0]
    if {$path eq ""} {
      error "no read path from $macro"
    }
    set end_pin [get_property $path endpoint]
    set start_pin ""
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    foreach point $points {
      set pin [get_property $point pin]
      if {[string first $macro/rd_out [get_full_name $pin]] == 0} {
        set start_pin $pin
      }
    }
    if {$start_pin eq ""} {
      error "the worst read path of $macro passes none of its read pins"
    }
    lassign [pin_place $start_pin] x0 y0
    lassign [pin_place $end_pin] x1 y1
    puts [format "%-34s %8.1f %8.1f %8.1f  %s" $macro [get_property $path slack] \
      $arrival [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [get_full_name $end_pin]]
  }
} message]} {
  puts "read paths failed: $message"
  exit 1
}
exit 0
