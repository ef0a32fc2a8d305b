# ============================================================================
# check_clocks.tcl    Clock insertion, skew and slew of a layout
# ============================================================================

# One corner and one mode per session, because a generated clock's latency
# mixes the corners when several are loaded. The layout, corner, mode and
# parasitics come from CHECK_CLOCKS_DEF, CHECK_CLOCKS_CORNER (SS, TT or FF),
# CHECK_CLOCKS_MODE (func or shift) and CHECK_CLOCKS_SPEF, and the mode's
# constraints may be replaced by CHECK_CLOCKS_SDC. Without a SPEF the wires
# are estimated from placement, which CHECK_CLOCKS_EXTRACTED=1 refuses.

source flow/settings.tcl
source scripts/kit_views.tcl
set_thread_count $thread_count
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

# Insertion and skew in ps, counted from the clock port, so a divided
# clock's latency includes the divider flop, its clock buffer and its clock
# mux. Insertion is the late arrival at a clock pin, and skew compares the
# arrivals midway between early and late, without the on-chip variation.
# In shift each tree, fed by scan_clk, is held to its functional clock's
# limits.
set insertion_limit      {clk_core 350 clk_d2 420 clk_d4 420}
set skew_limit           80
set crossing_skew_limit  80

# The divider flops run from the root of the core tree, as the sinks that
# generate clk_d2 and clk_d4, and are left out of its skew
set divider_flops {^u_clocks\.(count|d2_level|d4_level)\M}

# Each tree starts at its clock mux, which selects scan_clk in shift
set tree_roots {
  clk_core u_clocks.u_core_mux.u_cell/Y
  clk_d2   u_clocks.u_d2_mux.u_cell/Y
  clk_d4   u_clocks.u_d4_mux.u_cell/Y
}
set functional_clocks {clk_core clk_d2 clk_d4}

# Clock buffers after the divider flops, where the divided clocks start
set generated_sources {
  clk_d2 u_clocks.u_d2_buf.u_cell/Y
  clk_d4 u_clocks.u_d4_buf.u_cell/Y
}

# Paths kept for each endpoint of a crossing between clocks
set crossing_paths_per_endpoint 8

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failures 0
set passes   0

proc verdict {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts [format "PASS  %-30s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-30s %s" $name $detail]
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

proc is_sink {pin} {
  return [get_property $pin is_register_clock]
}

# A cell that the clock passes: no register clock pin of its own
proc passes_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[is_sink $pin]} {
      return 0
    }
  }
  return 1
}

# The net of a pin, or of a port, whose net the timer finds by name only. A
# flat name holds a slash only between an instance and its pin.
proc driven_net {driver} {
  if {[string first / [get_full_name $driver]] < 0} {
    set net [get_nets -quiet [get_full_name $driver]]
    if {$net eq ""} {
      error "port [get_full_name $driver] has no net of its name"
    }
    return $net
  }
  return [get_nets -quiet -of_objects $driver]
}

# Pins and sinks that a clock reaches from a driver pin or port, through
# buffers, inverters, muxes and clock gates, up to the register clock pins
proc network {start} {
  set visited [dict create]
  set pins  {}
  set sinks {}
  set data  {}
  set work  [list $start]
  for {set index 0} {$index < [llength $work]} {incr index} {
    set driver [lindex $work $index]
    set net [driven_net $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      lappend pins $load
      if {[is_sink $load]} {
        lappend sinks $load
        continue
      }
      set inst [get_cells -of_objects $load]
      if {![passes_clock $inst]} {
        lappend data $load
        continue
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend pins $output
        lappend work $output
      }
    }
  }
  return [list $pins $sinks $data]
}

# The pins from a generated clock's source back to its divider flop, and
# that flop's clock pin, through buffers and inverters
proc generation_path {source} {
  set pins {}
  set pin $source
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    foreach input $inputs {
      if {[is_sink $input]} {
        return [list $pins $input]
      }
    }
    if {[llength $inputs] != 1} {
      error "the generated clock at [get_full_name $source] passes [get_full_name $inst], which has [llength $inputs] inputs"
    }
    set input [lindex $inputs 0]
    lappend pins $input
    set net [get_nets -of_objects $input]
    set pin [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $pin] != 1} {
      error "net [get_full_name $net] has [llength $pin] drivers"
    }
    lappend pins $pin
  }
  error "no divider flop within 16 cells of [get_full_name $source]"
}

# Clock pin of the register at a path's startpoint or endpoint, none for a
# port
proc register_clock_pin {point} {
  if {[catch {get_cells -quiet -of_objects $point} inst] || $inst eq ""} {
    return ""
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[is_sink $pin]} {
      return $pin
    }
  }
  return ""
}

# Early and late rising arrival at a clock pin, none if no clock arrives
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
      return ""
    }
  }
  return [list $early $late]
}

# ----------------------------------------------------------------------------
# Clock-path slew limits
# ----------------------------------------------------------------------------

# The constraints' set_max_transition calls with -clock_path are recorded as
# they are read, with the clocks that they name.
set clock_slew_limits {}

rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set values [lmap word $args {expr {[string is double -strict $word] ? $word : [continue]}}]
    set objects [lindex $args end]
    if {[llength $values] != 1} {
      error "set_max_transition $args: no single value"
    }
    lappend clock_slew_limits [list [lindex $values 0] [lmap clock $objects {get_name $clock}]]
  }
  uplevel 1 [list constraints_set_max_transition {*}$args]
}

# ----------------------------------------------------------------------------
# Layout, corner and mode
# ----------------------------------------------------------------------------

if {[catch {
  set layout [setting CHECK_CLOCKS_DEF]
  set corner [setting CHECK_CLOCKS_CORNER]
  set mode   [setting CHECK_CLOCKS_MODE]
  set spef   [expr {[info exists ::env(CHECK_CLOCKS_SPEF)] ? $::env(CHECK_CLOCKS_SPEF) : ""}]
  set extracted_only [expr {[info exists ::env(CHECK_CLOCKS_EXTRACTED)] && $::env(CHECK_CLOCKS_EXTRACTED) eq "1"}]
  if {$corner ni {SS TT FF}} {
    error "corner $corner is none of SS, TT and FF"
  }
  if {$mode ni {func shift}} {
    error "mode $mode is neither func nor shift"
  }
  set sdc constraints/${design_name}_$mode.sdc
  if {[info exists ::env(CHECK_CLOCKS_SDC)] && $::env(CHECK_CLOCKS_SDC) ne ""} {
    set sdc $::env(CHECK_CLOCKS_SDC)
  }
  foreach path [list $layout $sdc] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  if {$extracted_only && $spef eq ""} {
    error "extracted parasitics are required and CHECK_CLOCKS_SPEF names none"
  }

  read_kit_lef
  read_kit_liberty $corner
  read_def $layout

  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # In shift scan_en holds SE of every clock gate at 1, and the timer then
  # passes no rising edge through the kit's gate, whose clock arc condition
  # it takes as false. The case is lifted, so that the gated registers are
  # timed through the gate's arcs of either condition.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "cannot read $spef"
    }
    read_spef $spef
    set wires "extracted ($spef)"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
  }
} message]} {
  puts "FAIL  the check could not run: $message"
  exit 2
}

puts "Layout: $layout"
puts "Corner $corner, mode $mode, constraints $sdc, wires $wires"

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

if {[catch {
  # Clock sources and their networks
  set clock_pins [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach source [get_property $clock sources] {
      lassign [network $source] reached sinks data
      lappend pins {*}$reached
      if {[llength $data]} {
        error "clock $name reaches data pins, such as [get_full_name [lindex $data 0]]"
      }
    }
    dict set clock_pins $name $pins
  }

  # The paths from the divider flops to the divided clocks' buffers
  set generation_sinks {}
  foreach {name source} $generated_sources {
    set source_pin [get_pins -quiet $source]
    if {$source_pin eq ""} {
      error "no clock buffer $source"
    }
    lassign [generation_path $source_pin] path divider
    lappend generation_sinks [get_full_name $divider]
    if {[dict exists $clock_pins $name]} {
      dict lappend clock_pins $name {*}$path $source_pin
    }
  }

  # Every net of the clock networks carries extracted parasitics
  if {$spef ne ""} {
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set unannotated [dict create]
    foreach line [split $report \n] {
      set line [string trim $line]
      if {$line eq "" || [string match Found* $line]} {
        continue
      }
      dict set unannotated $line 1
    }
    set bare {}
    dict for {name pins} $clock_pins {
      foreach pin [concat [get_property [get_clocks -quiet $name] sources] $pins] {
        if {[dict exists $unannotated [get_full_name $pin]]} {
          lappend bare [get_full_name $pin]
        }
      }
    }
    verdict "clock nets annotated" [expr {![llength $bare]}] \
      "[llength $bare] clock drivers without parasitics [lrange $bare 0 1]"
    puts "      [dict size $unannotated] drivers in the layout have no parasitics"
  }

  # Trees and their sinks
  set tree_sinks [dict create]
  foreach {name root} $tree_roots {
    set pin [get_pins -quiet $root]
    if {$pin eq ""} {
      error "no tree root $root"
    }
    lassign [network $pin] reached sinks data
    if {![llength $sinks]} {
      error "the tree of $name at $root reaches no register"
    }
    dict set tree_sinks $name $sinks
  }
} message]} {
  puts "FAIL  the check could not run: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Insertion and skew within each tree
# ----------------------------------------------------------------------------

# Lowest and highest arrival over some sinks, as {low pin high pin}, of the
# late arrivals or of the midway ones
proc spread {latencies pins kind} {
  set low  {"" ""}
  set high {"" ""}
  foreach pin $pins {
    lassign [dict get $latencies $pin] early late
    set value [expr {$kind eq "late" ? $late : ($early + $late) / 2.0}]
    if {[lindex $low 0] eq "" || $value < [lindex $low 0]} {
      set low [list $value $pin]
    }
    if {[lindex $high 0] eq "" || $value > [lindex $high 0]} {
      set high [list $value $pin]
    }
  }
  return [concat $low $high]
}

# The skew counts every sink but the divider flops, macros included. The
# spread of the registers alone and of the macros alone is shown beside it,
# because the buffer macros are meant to be clocked ahead of the registers.
set latencies [dict create]
foreach name $functional_clocks {
  set sinks [dict get $tree_sinks $name]
  set missing {}
  set clocked {}
  set dividers {}
  set skewed {}
  set registers {}
  set macros {}
  foreach pin $sinks {
    set value [latency $pin]
    set full [get_full_name $pin]
    if {$value eq ""} {
      lappend missing $full
      continue
    }
    dict set latencies $full $value
    lappend clocked $full
    if {$full in $generation_sinks || [regexp $divider_flops $full]} {
      lappend dividers $full
      continue
    }
    lappend skewed $full
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$master in [list $buffer_macro $context_macro]} {
      lappend macros $full
    } else {
      lappend registers $full
    }
  }

  set label [expr {$mode eq "func" ? $name : "$name tree"}]
  verdict "$label sinks clocked" [expr {![llength $missing]}] \
    "[llength $sinks] sinks, [llength $missing] without a clock arrival [lrange $missing 0 1]"
  if {![llength $skewed]} {
    continue
  }

  lassign [spread $latencies $clocked late] -> -> latest latest_pin
  set limit [dict get $insertion_limit $name]
  verdict "$label insertion" [expr {$latest <= $limit}] \
    [format "%.1f ps at most %d, latest %s" $latest $limit $latest_pin]

  lassign [spread $latencies $skewed mid] low low_pin high high_pin
  verdict "$label skew" [expr {$high - $low <= $skew_limit}] \
    [format "%.1f ps at most %d, %.1f at %s to %.1f at %s" [expr {$high - $low}] $skew_limit \
       $low $low_pin $high $high_pin]
  foreach {group pins} [list registers $registers macros $macros dividers $dividers] {
    if {[llength $pins]} {
      lassign [spread $latencies $pins mid] low -> high ->
      puts [format "      %-8s %5d sinks, %.1f to %.1f ps" $group [llength $pins] $low $high]
    }
  }
}

# ----------------------------------------------------------------------------
# Skew between clocks at crossing registers
# ----------------------------------------------------------------------------

# Every timing path between two functional clocks, up to a few for each
# endpoint at setup and at hold, compares the launch and capture latencies.
if {$mode eq "func"} {
  set pairs 0
  set worst 0.0
  set worst_detail "no crossing path"
  set unknown {}
  foreach from $functional_clocks {
    foreach to $functional_clocks {
      if {$from eq $to} {
        continue
      }
      # The path ends become stale once the timer searches again, so their
      # points are taken before any other query.
      set points {}
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                     -path_delay min_max -group_path_count 1000000 \
                     -endpoint_path_count $crossing_paths_per_endpoint -unique_paths_to_endpoint] {
        lappend points [get_property $end startpoint] [get_property $end endpoint]
      }
      foreach {start_point end_point} $points {
        set start   [register_clock_pin $start_point]
        set capture [register_clock_pin $end_point]
        if {$start eq "" || $capture eq ""} {
          continue
        }
        set start   [get_full_name $start]
        set capture [get_full_name $capture]
        if {![dict exists $latencies $start] || ![dict exists $latencies $capture]} {
          lappend unknown $start
          continue
        }
        set launch_latency  [tcl::mathop::+ {*}[dict get $latencies $start]]
        set capture_latency [tcl::mathop::+ {*}[dict get $latencies $capture]]
        set launch_latency  [expr {$launch_latency / 2.0}]
        set capture_latency [expr {$capture_latency / 2.0}]
        incr pairs
        set skew [expr {$capture_latency - $launch_latency}]
        if {abs($skew) > abs($worst)} {
          set worst $skew
          set worst_detail [format "%s (%s, %.1f) to %s (%s, %.1f)" \
            $start $from $launch_latency $capture $to $capture_latency]
        }
      }
    }
  }
  verdict "crossing paths have latencies" [expr {![llength $unknown]}] \
    "$pairs paths, [llength $unknown] without a clock arrival [lrange $unknown 0 1]"
  verdict "skew between clocks at crossings" [expr {$pairs > 0 && abs($worst) <= $crossing_skew_limit}] \
    [format "%.1f ps at most %d over %d paths, %s" $worst $crossing_skew_limit $pairs $worst_detail]
} else {
  puts "      shift: every flop runs on scan_clk and each chain stays in one tree, so no path crosses clocks"
}

# ----------------------------------------------------------------------------
# Slew on the clock paths
# ----------------------------------------------------------------------------

if {![llength $clock_slew_limits]} {
  puts "      the $mode constraints set no clock-path transition limit, so no clock pin is held to one"
} else {
  dict for {name pins} $clock_pins {
    set limit ""
    foreach entry $clock_slew_limits {
      lassign $entry value clocks
      if {$name in $clocks && ($limit eq "" || $value < $limit)} {
        set limit $value
      }
    }
    if {$limit eq ""} {
      puts "      clock $name has no clock-path transition limit"
      continue
    }
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        continue
      }
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    verdict "$name clock-path slew" [expr {$over == 0}] \
      [format "%d of %d pins over %s ps, worst %.1f at %s" $over [llength $pins] $limit $worst $worst_pin]
  }
}

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
exit 0
