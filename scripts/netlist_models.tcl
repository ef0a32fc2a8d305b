# ============================================================================
# netlist_models.tcl    Kit cell models in every flavour of the layout
# ============================================================================

# Usage: tclsh scripts/netlist_models.tcl OUT_DIR
#
# The kit ships its Verilog cell models for RVT only. The layout also uses
# LVT and SLVT cells, whose function is the same, so each model file is
# written again with the flavour suffix of the module names changed. The
# copies live in the build folder only.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/netlist_models.tcl OUT_DIR"
  exit 2
}
set out_dir [lindex $argv 0]

if {![info exists ::env(FLOW_HOME)]} {
  puts stderr "FAIL  FLOW_HOME is not set, so the kit's cell models cannot be found"
  exit 2
}
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
# The five function groups, and the empty taps, fill and decap cells that a
# netlist written with its physical cells names
set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] != 5 || ![file readable $model_dir/empty.v]} {
  puts stderr "FAIL  expected the five RVT model files and empty.v in $model_dir"
  exit 2
}
lappend sources $model_dir/empty.v

file mkdir $out_dir
set written {}

foreach source $sources {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set group [expr {[file tail $source] eq "empty.v" ? "EMPTY" : [lindex [split [file tail $source] _] 1]}]

  foreach flavor {R L SL} {
    set count [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavor" copy]
    if {$count == 0} {
      puts stderr "FAIL  no RVT module names in $source"
      exit 2
    }

    # The UDPs are guarded by ifdef, so the second and third copies skip them
    set target $out_dir/${group}_$flavor.v
    set channel [open $target w]
    puts -nonewline $channel $copy
    close $channel
    lappend written $target
  }
}

set channel [open $out_dir/models.f w]
puts $channel [join $written \n]
close $channel
puts "cell models: [llength $written] files in $out_dir"
