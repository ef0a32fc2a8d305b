# ============================================================================
# clock_pair_slack.tcl    Worst slack between each pair of clocks
# ============================================================================

# One corner and one mode per session, as sign-off times them. The layout,
# parasitics, corner and mode come from PAIRS_DEF, PAIRS_SPEF, PAIRS_CORNER
# (SS, TT or FF) and PAIRS_MODE (func or shift), and the table goes to
# PAIRS_OUT.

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
  set layout [setting PAIRS_DEF]
  set spef   [setting PAIRS_SPEF]
  set corner [setting PAIRS_CORNER]
  set mode   [setting PAIRS_MODE]
  set output [setting PAIRS_OUT]
  if {$corner ni {SS TT FF} || $mode ni {func shift}} {
    error "no case $corner $mode"
  }
  set sdc constraints/${design_name}_$mode.sdc
  foreach path [list $layout $spef $sdc] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  read_kit_lef
  read_kit_liberty $corner

  # The constraints pick the register nearest the mean clock arrival as the
  # ports' reference, so they are read after the parasitics
  read_def $layout
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc

  # Worst setup and hold path of each launching and capturing clock
  set rows 0
  set table [open $output w]
  puts $table [format "%-6s %-6s %-9s %-9s %-6s %9s  %s" Mode Corner From To Check Slack Endpoint]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach launch [lsort $clocks] {
    foreach capture [lsort $clocks] {
      foreach {kind check} {max setup min hold} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay $kind -group_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set worst [lindex $ends 0]
        puts $table [format "%-6s %-6s %-9s %-9s %-6s %+9.2f  %s" $mode $corner $launch $capture $check \
          [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
        incr rows
      }
    }
  }
  close $table
  if {!$rows} {
    error "no path between any two clocks"
  }
} message]} {
  puts "FAIL  clock pair slack could not run: $message"
  exit 2
}

puts "clock pair slack of $mode at $corner written, $rows rows"
exit 0
