# ============================================================================
# port_adders.tcl    Full adders on port paths split into gates
# ============================================================================

# The timing model writer does not follow a full adder's arc from CON to
# SN, so an input path through one is missing from the block's model (run
# r20). Each full adder between an input and its first register, or between
# a last register and an output, is split into an XOR2 and an XNOR2 for SN
# and a MAJ and an inverter for CON. The rest of the netlist keeps its
# adders. ADDERS_MODE check only looks, and fails on any adder that it finds.

source flow/settings.tcl
source scripts/kit_views.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set mode       [setting ADDERS_MODE]
set input      [setting ADDERS_NETLIST]
set report     [setting ADDERS_REPORT]
if {$mode ni {rewrite check}} {
  error "ADDERS_MODE is rewrite or check, not $mode"
}
set_thread_count 1

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_kit_lef
read_kit_liberty SS
read_verilog $input
link_design $design_name
read_sdc $sdc_file

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Port cones
# ----------------------------------------------------------------------------

# Cells reached from the inputs without passing a register or a macro, and
# cells that reach an output in the same way
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

proc port_cone {direction} {
  global block
  set seen [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq $direction && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set visited [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $visited [$net getId]] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set visited [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set toward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$toward || [dict exists $seen [$inst getId]] || ![logic_cell $inst]} {
          continue
        }
        dict set seen [$inst getId] $inst
        foreach pin [$inst getITerms] {
          set onward [expr {$direction eq "INPUT" ? [$pin isOutputSignal] : [$pin isInputSignal]}]
          if {$onward && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $seen]
}

set input_cone  [port_cone INPUT]
set output_cone [port_cone OUTPUT]

proc full_adders {cells} {
  set names {}
  foreach inst $cells {
    if {[regexp {^FA} [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set adders [lsort -unique [concat [full_adders $input_cone] [full_adders $output_cone]]]

set channel [open $report w]
puts $channel [format "%-34s %s" "Netlist" $input]
puts $channel [format "%-34s %d" "Cells after the inputs" [llength $input_cone]]
puts $channel [format "%-34s %d" "Cells ahead of the outputs" [llength $output_cone]]
puts $channel [format "%-34s %d" "Full adders on port paths" [llength $adders]]
foreach name $adders {
  puts $channel [format "  %-32s %s" $name [[[$block findInst $name] getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Model arc of an input
# ----------------------------------------------------------------------------

# The setup arc of s_axis_tvalid, from the flat paths and from the model
# that the writer makes of the same netlist, with ideal clocks and no
# uncertainty. Only the first entry of each table is read.
proc flat_setup {port} {
  set worst ""
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                      -group_path_count 10000 -endpoint_path_count 1] {
    set path    [sta::PathEnd_path $path_end]
    set data    [expr {[sta::Path_arrival $path] - [sta::Path_arrival [sta::Path_start_path $path]]}]
    set value   [expr {$data - [sta::PathEnd_target_clk_delay $path_end] + [sta::PathEnd_margin $path_end]}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return [expr {$worst * 1e12}]
}

proc model_setup {port file} {
  write_timing_model -library_name port_adders $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "no pin $port in the model"
  }
  set rest [string range $text $start end]
  set setup [string first "timing_type : setup_rising" $rest]
  set next_pin [string first "pin(" $rest 1]
  if {$setup < 0 || ($next_pin >= 0 && $setup > $next_pin)} {
    error "no setup arc of $port in the model"
  }
  set values [string first "values(\"" $rest [string first "rise_constraint" $rest $setup]]
  if {![regexp {^values\("([-0-9.e]+),} [string range $rest $values end] -> value]} {
    error "unparsed setup arc of $port in the model"
  }
  return $value
}

set arc_port s_axis_tvalid
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
set_input_delay 0 -clock clk_core [get_ports $arc_port]
set model_file [file rootname $report].lib
set arcs [list [list read [flat_setup $arc_port] [model_setup $arc_port $model_file]]]

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

proc find_master {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc add_gate {name master pins} {
  global block
  set inst [odb::dbInst_create $block [find_master $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

if {$mode eq "rewrite"} {
  foreach name $adders {
    set adder [$block findInst $name]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$adder getMaster] getName] -> flavor]} {
      error "$name has no kit flavour"
    }
    foreach pin {A B CI CON SN} {
      set net($pin) [[$adder findITerm $pin] getNet]
      if {$net($pin) eq "NULL"} {
        error "$name/$pin is not connected"
      }
    }
    # Net and cell names differ, since a parasitics file reads NAME:N as a
    # pin of cell NAME where a net of that name has inner nodes
    set half  [odb::dbNet_create $block ${name}_half_sum]
    set major [odb::dbNet_create $block ${name}_majority]
    odb::dbInst_destroy $adder
    add_gate ${name}_sum_xor   XOR2x1_ASAP7_75t_$flavor  [list A $net(A) B $net(B) Y $half]
    add_gate ${name}_sum_xnor  XNOR2x1_ASAP7_75t_$flavor [list A $half B $net(CI) Y $net(SN)]
    add_gate ${name}_carry_maj MAJx2_ASAP7_75t_$flavor   [list A $net(A) B $net(B) C $net(CI) Y $major]
    add_gate ${name}_carry_inv INVx1_ASAP7_75t_$flavor   [list A $major Y $net(CON)]
  }
  lappend arcs [list split [flat_setup $arc_port] [model_setup $arc_port $model_file]]
  write_verilog [setting ADDERS_OUT]
}
file delete $model_file

puts $channel ""
puts $channel "Setup arc of $arc_port in ps"
puts $channel [format "%-8s %10s %10s %12s" "" flat model "model - flat"]
foreach arc $arcs {
  lassign $arc when flat model
  puts $channel [format "%-8s %10.2f %10.2f %12.2f" $when $flat $model [expr {$model - $flat}]]
}
close $channel

set channel [open $report]
puts [read $channel]
close $channel

if {$mode eq "check" && [llength $adders]} {
  puts "FAIL  [llength $adders] full adders on port paths"
  exit 1
}
if {$mode eq "check"} {
  puts "PASS  no full adder on a port path"
}
puts "port adders: $mode done"
