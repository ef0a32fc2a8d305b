# ============================================================================
# check_views.tcl    Timing models read back against flat timing
# ============================================================================

# CHECK_VIEWS_SIDE is flat, model or summary, CHECK_VIEWS_CASE a mode and
# corner (func_ss), CHECK_VIEWS_DIR the views and CHECK_VIEWS_OUT the
# results. The flat side runs first, since the model side reads its ports.

source flow/settings.tcl
source scripts/kit_views.tcl
source scripts/strip_sdc.tcl

# A model arc may differ from flat timing by 5 ps, or by 2% of the arc
# where that is more. The top reads the tables at the slew and load that
# the flat paths see. The writer finds each input's arcs with every other
# input at its largest slew and every output at its largest load, so an
# input path that passes a net that an output port also loads stands late
# in the model unless that port has a buffer of its own (run r20).
set tolerance_ps    5.0
set tolerance_share 0.02

set modes        {func shift}
set corners      {ss tt ff}
set arc_classes  {setup hold max_delay output_late output_early}
set top_name     ${design_name}_views_top
set path_limit   100000

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc case_parts {case} {
  if {![regexp {^(func|shift)_(ss|tt|ff)$} $case -> mode corner]} {
    error "no case $case"
  }
  return [list $mode $corner]
}

# ----------------------------------------------------------------------------
# Arcs, as the model defines them
# ----------------------------------------------------------------------------

# Times of the timer are in seconds, those of the tables in ps
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Setup: the data delay from the input to a register, less the clock
# latency there, plus the setup time. Hold: the latency less the data
# delay, plus the hold time. The worst register counts, and the arc is a
# max_delay one where a set_max_delay bounds that path.
proc input_arc {port kind} {
  global path_limit
  set worst ""
  set endpoint ""
  set bounded 0
  foreach path_end [find_timing_paths -from $port -path_delay $kind \
                      -group_path_count $path_limit -endpoint_path_count 1] {
    set path    [sta::PathEnd_path $path_end]
    set data    [expr {[sta::Path_arrival $path] - [sta::Path_arrival [sta::Path_start_path $path]]}]
    set latency [sta::PathEnd_target_clk_delay $path_end]
    set check   [sta::PathEnd_margin $path_end]
    if {$kind eq "max"} {
      set value [expr {$data - $latency + $check}]
    } else {
      set value [expr {$latency - $data + $check}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set bounded [sta::PathEnd_is_path_delay $path_end]
    }
  }
  if {$worst eq ""} {
    return {}
  }
  return [list [ps $worst] $endpoint $bounded]
}

# The arrival at an output from the rising clock edge at the clock port,
# latest or earliest. Every register launches on a rising edge at time 0
# of its clock's waveform.
proc output_arc {port kind} {
  set worst ""
  set startpoint ""
  foreach path_end [find_timing_paths -to $port -path_delay $kind \
                      -group_path_count 16 -endpoint_path_count 16] {
    set clock [get_property $path_end startpoint_clock]
    if {[lindex [sta::Clock_waveform $clock] 0] != 0} {
      error "[get_full_name $port] is launched by [get_name $clock], which does not rise at 0"
    }
    set value [sta::Path_arrival [sta::PathEnd_path $path_end]]
    if {$worst eq "" || ($kind eq "max" && $value > $worst) || ($kind eq "min" && $value < $worst)} {
      set worst $value
      set startpoint [get_full_name [get_property $path_end startpoint]]
    }
  }
  if {$worst eq ""} {
    return {}
  }
  return [list [ps $worst] $startpoint]
}

# Input and output delays of 0 on the one clock that a port defines, with
# no uncertainty, so that each path shows the arc alone
proc port_harness {} {
  set port_clocks {}
  set clock_ports {}
  foreach clock [all_clocks] {
    set on_ports 1
    foreach source [get_property $clock sources] {
      if {![sta::Pin_is_top_level_port $source]} {
        set on_ports 0
      }
    }
    if {$on_ports} {
      lappend port_clocks $clock
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  if {[llength $port_clocks] != 1 || [llength $clock_ports] != 1} {
    error "the constraints define [llength $port_clocks] clocks on ports, not one"
  }
  set clock [lindex $port_clocks 0]

  foreach each [all_clocks] {
    set_clock_uncertainty 0 $each
  }
  set_propagated_clock [all_clocks]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set_input_delay  0 -clock $clock $inputs
  set_output_delay 0 -clock $clock [all_outputs]
  return [list [get_name $clock] [ps [sta::Clock_period $clock]] [lindex $clock_ports 0] $inputs]
}

proc write_arcs {channel inputs} {
  foreach port $inputs {
    foreach {class kind} {setup max hold min} {
      set arc [input_arc $port $kind]
      if {[llength $arc]} {
        lassign $arc value endpoint bounded
        if {$bounded && $class eq "setup"} {
          set class max_delay
        }
        puts $channel [list arc [get_full_name $port] $class $value $endpoint]
      }
    }
  }
  foreach port [all_outputs] {
    foreach {class kind} {output_late max output_early min} {
      set arc [output_arc $port $kind]
      if {[llength $arc]} {
        puts $channel [list arc [get_full_name $port] $class {*}$arc]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Flat side
# ----------------------------------------------------------------------------

proc flat_side {case views_dir out_dir} {
  global design_name block_name platform_dir flavors buffer_macro context_macro
  lassign [case_parts $case] mode corner

  read_kit_liberty [string toupper $corner]
  read_kit_lef
  read_verilog $views_dir/$block_name.v
  link_design $design_name
  read_spef $views_dir/${block_name}_$corner.spef

  # The mode's constraints, as the models read them, without port delays
  set sdc $out_dir/${case}_flat.sdc
  strip_sdc constraints/${design_name}_$mode.sdc $sdc \
    {set_driving_cell set_input_delay set_output_delay}
  set ::clock_tree_built 1
  read_sdc $sdc
  lassign [port_harness] clock period clock_port inputs

  set channel [open $out_dir/${case}_flat.arcs.new w]
  puts $channel [list clock $clock $period $clock_port]
  foreach port [get_ports *] {
    puts $channel [list port [get_full_name $port] [get_property $port direction]]
  }
  write_arcs $channel $inputs
  puts $channel end
  close $channel
  file rename -force $out_dir/${case}_flat.arcs.new $out_dir/${case}_flat.arcs
}

# ----------------------------------------------------------------------------
# Model side
# ----------------------------------------------------------------------------

proc read_table {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    error "$file is cut short"
  }
  set lines [lrange $lines 0 end-1]
  foreach line $lines {
    if {[lindex $line 0] ni {clock port arc libpin lefpin}} {
      error "unparsed line in $file: $line"
    }
  }
  return $lines
}

# A top with every port of the routed netlist brought out to the block
proc write_top {file ports} {
  global design_name top_name
  set order {}
  set ranges [dict create]
  foreach {name direction} $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      set name $base
    } else {
      set index ""
    }
    if {![dict exists $ranges $name]} {
      lappend order $name
      dict set ranges $name [list $direction $index $index]
    } elseif {$index ne ""} {
      lassign [dict get $ranges $name] direction low high
      dict set ranges $name [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
    }
  }

  set channel [open $file w]
  puts $channel "// Generated by scripts/check_views.tcl from the ports of the routed netlist"
  puts $channel "module $top_name ([join $order {, }]);"
  foreach name $order {
    lassign [dict get $ranges $name] direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  $design_name u_block ("
  puts $channel [join [lmap name $order {format "    .%s(%s)" $name $name}] ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
}

proc model_side {case views_dir out_dir} {
  global design_name block_name platform_dir top_name
  lassign [case_parts $case] mode corner

  set flat_lines [read_table $out_dir/${case}_flat.arcs]
  set ports {}
  foreach line $flat_lines {
    switch [lindex $line 0] {
      clock {lassign $line - clock period clock_port}
      port  {lappend ports [lindex $line 1] [lindex $line 2]}
    }
  }

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $views_dir/$block_name.lef
  read_liberty $views_dir/${block_name}_$case.lib

  set channel [open $out_dir/${case}_model.arcs.new w]

  # Pins of the model and of the abstract, and whether each abstract pin
  # lies on the outline
  foreach pin [get_lib_pins */$design_name/*] {
    puts $channel [list libpin [get_name $pin] [get_property $pin direction]]
  }
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    error "$views_dir/$block_name.lef holds no $design_name"
  }
  set width  [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    set edge [expr {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height}]
    puts $channel [list lefpin [$mterm getName] [$mterm getSigType] $edge]
  }

  # The top reads the mode's derates on cells and nets and its output load,
  # which the model's delay arcs take as any cell's
  write_top $out_dir/${case}_top.v $ports
  read_verilog $out_dir/${case}_top.v
  link_design $top_name
  create_clock -name $clock -period $period [get_ports $clock_port]
  foreach command [sdc_commands constraints/${design_name}_$mode.sdc] {
    set name [sdc_command_name $command]
    if {($name eq "set_timing_derate" && [string first {[} $command] < 0) || $name eq "set_load"} {
      puts "top: [string trim $command]"
      eval $command
    }
  }
  lassign [port_harness] - - - inputs

  write_arcs $channel $inputs
  puts $channel end
  close $channel
  file rename -force $out_dir/${case}_model.arcs.new $out_dir/${case}_model.arcs
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set passes   0
set failures 0

proc verdict {ok case class detail} {
  global passes failures
  if {$ok} {
    incr passes
    puts [format "PASS  %-9s %-13s %s" $case $class $detail]
  } else {
    incr failures
    puts [format "FAIL  %-9s %-13s %s" $case $class $detail]
  }
}

proc allowed {flat} {
  global tolerance_ps tolerance_share
  return [expr {max($tolerance_ps, $tolerance_share * abs($flat))}]
}

# Every view present, the abstract and the models free of paths of the
# build machine, and the constraints free of sourced files
proc check_views {views_dir} {
  global block_name modes corners
  set views [list $views_dir/$block_name.gds $views_dir/$block_name.v $views_dir/$block_name.lef]
  foreach corner $corners {
    lappend views $views_dir/${block_name}_$corner.spef
  }
  foreach mode $modes {
    lappend views $views_dir/${block_name}_$mode.sdc
    foreach corner $corners {
      lappend views $views_dir/${block_name}_${mode}_$corner.lib
    }
  }

  set faults {}
  foreach view $views {
    if {![file exists $view] || [file size $view] == 0} {
      lappend faults "[file tail $view] missing"
      continue
    }
    set extension [file extension $view]
    if {$extension ni {.lef .lib .sdc}} {
      continue
    }
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {[regexp {(^|[\s"'(])/(var|work|opt|tmp|home|root)/} $text]} {
      lappend faults "[file tail $view] names a path of the build machine"
    }
    if {$extension eq ".sdc" && [regexp -line {^\s*source\s} $text]} {
      lappend faults "[file tail $view] sources a file"
    }
  }
  verdict [expr {![llength $faults]}] all views \
    [expr {[llength $faults] ? [join $faults {, }] : "[llength $views] files"}]
}

proc check_case {case out_dir} {
  global arc_classes

  foreach side {flat model} {
    if {[catch {read_table $out_dir/${case}_$side.arcs} lines]} {
      verdict 0 $case $side "did not run ($lines), see $out_dir/${case}_$side.log"
      return
    }
    set $side $lines
  }

  # Ports of the netlist against the pins of the model and the abstract
  set flat_ports [dict create]
  set flat_arcs  [dict create]
  foreach line $flat {
    switch [lindex $line 0] {
      port {dict set flat_ports [lindex $line 1] [lindex $line 2]}
      arc  {dict set flat_arcs [lindex $line 2] [lindex $line 1] [lrange $line 3 4]}
    }
  }
  set lib_pins   [dict create]
  set lef_pins   [dict create]
  set supplies   {}
  set model_arcs [dict create]
  foreach line $model {
    switch [lindex $line 0] {
      libpin {dict set lib_pins [lindex $line 1] [lindex $line 2]}
      lefpin {
        lassign $line - name use edge
        if {$use in {POWER GROUND}} {
          lappend supplies $name
        } else {
          dict set lef_pins $name $edge
        }
      }
      arc {dict set model_arcs [lindex $line 2] [lindex $line 1] [lrange $line 3 4]}
    }
  }

  set faults {}
  dict for {port direction} $flat_ports {
    if {![dict exists $lib_pins $port]} {
      lappend faults "$port missing in the model"
    } elseif {[dict get $lib_pins $port] ne $direction} {
      lappend faults "$port is [dict get $lib_pins $port] in the model"
    }
    if {![dict exists $lef_pins $port]} {
      lappend faults "$port missing in the abstract"
    } elseif {![dict get $lef_pins $port]} {
      lappend faults "$port off the outline in the abstract"
    }
  }
  foreach pins [list $lib_pins $lef_pins] {
    foreach port [dict keys $pins] {
      if {![dict exists $flat_ports $port]} {
        lappend faults "$port not in the netlist"
      }
    }
  }
  if {[llength $supplies] < 2} {
    lappend faults "abstract has supply pins [list $supplies]"
  }
  set shown [lrange $faults 0 3]
  if {[llength $faults] > 4} {
    lappend shown "[expr {[llength $faults] - 4}] more"
  }
  verdict [expr {![llength $faults]}] $case ports \
    [expr {[llength $faults] ? [join $shown {, }] : "[dict size $flat_ports] ports"}]

  foreach class $arc_classes {
    if {![dict exists $flat_arcs $class]} {
      dict set flat_arcs $class {}
    }
    if {![dict exists $model_arcs $class]} {
      dict set model_arcs $class {}
    }
  }

  # A port bounded by set_max_delay (the reset inputs) has no arc in the
  # model, because the bound ignores the clock latency and a model arc would
  # count it. The top applies the bound from the constraints, less the delay
  # inside the block that flat timing gives.
  set bounded [dict get $flat_arcs max_delay]
  set modelled {}
  dict for {port arc} $bounded {
    foreach class {setup hold max_delay} {
      if {[dict exists $model_arcs $class $port]} {
        lappend modelled "$port ($class)"
        dict unset model_arcs $class $port
      }
    }
  }
  set inside ""
  set inside_port ""
  dict for {port arc} $bounded {
    if {$inside eq "" || [lindex $arc 0] > $inside} {
      set inside [lindex $arc 0]
      set inside_port $port
    }
  }
  if {[dict size $bounded]} {
    set detail [format "%d ports left to the top, in-block delay and check at most %.1f ps (%s)" \
      [dict size $bounded] $inside $inside_port]
    if {[llength $modelled]} {
      append detail ", [llength $modelled] with a model arc ([lindex $modelled 0])"
    }
    verdict [expr {![llength $modelled]}] $case max_delay $detail
  }

  # Each other class of arcs, port by port
  foreach class $arc_classes {
    set flat_class  [dict get $flat_arcs $class]
    set model_class [dict get $model_arcs $class]
    if {$class eq "max_delay"} {
      continue
    }
    set worst ""
    set worst_port ""
    set missing {}
    set outside 0
    dict for {port arc} $flat_class {
      if {![dict exists $model_class $port]} {
        lappend missing $port
        continue
      }
      set flat_value  [lindex $arc 0]
      set model_value [lindex [dict get $model_class $port] 0]
      set difference  [expr {$model_value - $flat_value}]
      if {abs($difference) > [allowed $flat_value]} {
        incr outside
      }
      if {$worst eq "" || abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port "$port ([format %.1f $flat_value] flat, [format %.1f $model_value] model)"
      }
    }
    set extra {}
    foreach port [dict keys $model_class] {
      if {![dict exists $flat_class $port]} {
        lappend extra $port
      }
    }

    set count [dict size $flat_class]
    if {$worst eq ""} {
      set detail "$count arcs, none in the model"
    } else {
      set detail [format "%4d arcs, worst %+.2f ps at %s" $count $worst $worst_port]
    }
    if {$count == 0} {
      set detail "no arcs in flat timing"
    }
    if {$outside} {
      append detail ", $outside beyond tolerance"
    }
    if {[llength $missing]} {
      append detail ", [llength $missing] missing in the model ([lindex $missing 0])"
    }
    if {[llength $extra]} {
      append detail ", [llength $extra] not in flat timing ([lindex $extra 0])"
    }
    verdict [expr {$count > 0 && !$outside && ![llength $missing] && ![llength $extra]}] \
      $case $class $detail
  }
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

if {[catch {
  set side     [setting CHECK_VIEWS_SIDE]
  set views_dir [setting CHECK_VIEWS_DIR]
  set out_dir  [setting CHECK_VIEWS_OUT]
  file mkdir $out_dir

  switch $side {
    flat - model {
      set case [setting CHECK_VIEWS_CASE]
      set_thread_count [setting CHECK_VIEWS_THREADS]
      ${side}_side $case $views_dir $out_dir
      puts "$side side of $case done"
    }
    summary {
      puts [format "Tolerance: %.1f ps or %.0f%% of the arc" $tolerance_ps [expr {100 * $tolerance_share}]]
      check_views $views_dir
      foreach mode $modes {
        foreach corner $corners {
          check_case ${mode}_$corner $out_dir
        }
      }
    }
    default {
      error "no side $side"
    }
  }
} message]} {
  puts "FAIL  check could not run: $message"
  exit 2
}

if {$side eq "summary"} {
  puts "$passes passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}
exit 0
