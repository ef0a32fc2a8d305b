# ============================================================================
# synth.tcl    Synthesis of hunan_pce to ASAP7 cells
# ============================================================================

# Words: output folder, constraints file, then the RTL files in order.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
if {$sdc_file eq "" || ![llength $rtl_files]} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..."
}

set_thread_count 4

# No netlist of an earlier run outlives a failed one
file delete -force $out_dir/hunan_pce.v $out_dir/stages

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first, so it sets the units (ps, fF) and is the base flavour.
# Flip-flops and clock gates come from LVT alone.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set lib_files {}
foreach {vt groups} {
  LVT  {SEQ INVBUF SIMPLE AO OA}
  RVT  {INVBUF SIMPLE AO OA}
  SLVT {INVBUF SIMPLE AO OA}
} {
  foreach group $groups {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one SS library for $group $vt, found [llength $found]"
    }
    lappend lib_files {*}$found
  }
}

# Macro views last, since their time unit differs
lappend lib_files $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram7_128x64.lib
read_liberty $lib_files

# The equivalence check reads the same libraries
file mkdir $out_dir
set listing [open $out_dir/liberty.txt w]
puts $listing [join $lib_files \n]
close $listing

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_2048x39.lef \
  $platform/lef/fakeram7_128x64.lef]
flow_source $platform/setRC.tcl

# The platform's weak cells stay out, and scan flops come only from the
# layout's swap. DFFHQx4 has no scan twin, so every inferred flop is a DFFHQN
# that the layout can swap for an SDFH. Clock gates appear only where the RTL
# places them, since clock gating is off. A design may leave out more
# cells through SYNTH_DONT_USE.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
if {[info exists env(SYNTH_DONT_USE)]} {
  lappend dont_use {*}$env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and values, as the sign-off comparison with
# the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Macros of the design file, as NAME=VALUE words in RTL_DEFINES (the beam
# count of a derivative)
set defines {}
if {[info exists env(RTL_DEFINES)]} {
  foreach define $env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top hunan_pce -ignore_assertions {*}$defines $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

set clocks [get_clocks {clk_core clk_d2 clk_d4}]
if {[llength $clocks] != 3} {
  error "the constraints define [llength $clocks] of the clocks clk_core, clk_d2 and clk_d4"
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area
report_estimate > $out_dir/estimate.txt

# Worst paths captured by each clock
foreach clock {clk_core clk_d2 clk_d4} {
  puts "Worst paths to $clock"
  report_checks -to [get_clocks $clock] -group_count 5 -format end
  report_checks -to [get_clocks $clock] > $out_dir/path_$clock.txt
}

# Cell mix
set instances [llength [get_cells *]]
set slvt [llength [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"]]
set rvt  [llength [get_cells * -filter "ref_name =~ *_ASAP7_75t_R"]]
set flops [get_cells * -filter "ref_name =~ DFF*"]
set bad_flops [get_cells * -filter "ref_name =~ DFF* && ref_name !~ DFFHQN* && ref_name !~ DFFASRHQN*"]
set mix [open $out_dir/mix.txt w]
puts $mix [format "%-12s %8d" instances $instances]
puts $mix [format "%-12s %8d" flops [llength $flops]]
puts $mix [format "%-12s %8d %6.1f%%" rvt $rvt [expr {100.0 * $rvt / $instances}]]
puts $mix [format "%-12s %8d %6.1f%%" slvt $slvt [expr {100.0 * $slvt / $instances}]]
close $mix
puts "instances $instances, flops [llength $flops], RVT $rvt, SLVT $slvt"

if {4 * $slvt >= $instances} {
  error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $instances}]]% of the instances, 25% at most"
}
if {[llength $bad_flops]} {
  error "flip-flops without a scan twin: [lsort -unique [lmap cell $bad_flops {get_property $cell ref_name}]]"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_netlist $out_dir/hunan_pce.v
write_register_record $out_dir/registers.tsv
