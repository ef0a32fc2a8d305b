# ============================================================================
# extract_parasitics.tcl    Wire parasitics of a routed layout
# ============================================================================

# Reads the routed layout in EXTRACT_DEF and writes EXTRACT_SPEF with the
# kit's extraction rules.

source flow/settings.tcl
set_thread_count $thread_count

if {[catch {
  foreach name {EXTRACT_DEF EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set layout $::env(EXTRACT_DEF)
  set spef   $::env(EXTRACT_SPEF)
  if {![file readable $layout]} {
    error "cannot read $layout"
  }

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$buffer_macro.lef
  read_lef $platform_dir/lef/$context_macro.lef
  read_def $layout

  source flow/cut_resistance.tcl
  set_cut_resistance $platform_dir

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
  if {![file exists $spef]} {
    error "$layout holds no routed net, so nothing was extracted"
  }

  # A layout without routing gives a file with no nets
  set channel [open $spef]
  set routed 0
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set routed 1
      break
    }
  }
  close $channel
  if {!$routed} {
    file delete $spef
    error "$layout holds no routed net"
  }
} message]} {
  puts "FAIL  extraction could not run: $message"
  exit 2
}

puts "parasitics of $layout in $spef"
exit 0
