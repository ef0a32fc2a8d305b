# ============================================================================
# clock_report.tcl    Insertion, skew and crossing table of the trees
# ============================================================================

# Clock and rising-edge arrival at a pin in ps, midway between early and
# late
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at $pin"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# Writes, for each scene, the arrival of every clock at its registers (the
# sinks that the port budgets count, without macros, gates and dividers),
# the macros and the sync capture flop against the clk_core mean, and the
# clock arrival difference across the crossing paths.
proc report_clock_tree {file_name scenes} {
  set report [open $file_name w]

  set registers {}
  set macros    {}
  set dividers  {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[get_property $cell ref_name] in [list $::buffer_macro $::context_macro]} {
      lappend macros $name
    } elseif {[regexp {^u_clocks\.(count|d2_level|d4_level)\M} $name]} {
      lappend dividers $name
    } else {
      lappend registers $name
    }
  }

  foreach scene $scenes {
    puts $report "Scene $scene"
    puts $report ""
    puts $report [format "  %-10s %6s %8s %8s %8s %8s" Clock Sinks Earliest Mean Latest Spread]

    set sums {}
    set arrival_of {}
    foreach pin $registers {
      lassign [clock_arrival $pin $scene] clock arrival
      dict set arrival_of $pin $arrival
      dict lappend sums $clock $arrival
    }
    set means {}
    foreach clock [lsort [dict keys $sums]] {
      set values [dict get $sums $clock]
      set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low    [tcl::mathfunc::min {*}$values]
      set high   [tcl::mathfunc::max {*}$values]
      dict set means $clock $mean
      puts $report [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f" \
        $clock [llength $values] $low $mean $high [expr {$high - $low}]]
    }

    set core_mean [dict get $means clk_core]
    puts $report ""
    puts $report [format "  %-44s %8s %8s" "Pin" Arrival "To mean"]
    foreach pin [concat $macros $dividers [list {u_clocks.sync_capture$_DFF_P_/CLK}]] {
      set arrival [lindex [clock_arrival $pin $scene] 1]
      puts $report [format "  %-44s %8.1f %8.1f" $pin $arrival [expr {$arrival - $core_mean}]]
    }

    # Capture less launch arrival on the worst path to each crossing endpoint
    puts $report ""
    puts $report [format "  %-22s %9s %8s %8s" Crossing Endpoints Least Most]
    foreach {from to} {clk_d2 clk_core clk_core clk_d2 clk_core clk_d4 clk_d4 clk_core} {
      set gaps {}
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                     -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
        set start_pin [get_full_name [get_property $end startpoint]]
        set end_pin   [get_full_name [get_property $end endpoint]]
        regsub {/[^/]+$} $start_pin /CLK start_clock
        regsub {/[^/]+$} $end_pin /CLK end_clock
        if {![dict exists $arrival_of $start_clock] || ![dict exists $arrival_of $end_clock]} {
          continue
        }
        lappend gaps [expr {[dict get $arrival_of $end_clock] - [dict get $arrival_of $start_clock]}]
      }
      if {[llength $gaps]} {
        puts $report [format "  %-22s %9d %8.1f %8.1f" "$from to $to" [llength $gaps] \
          [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
      } else {
        puts $report [format "  %-22s %9d" "$from to $to" 0]
      }
    }
    puts $report ""
  }
  close $report
}
