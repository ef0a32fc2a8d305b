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

  # The technology LEF gives the cut layers no resistance, and the rules
  # hold none for vias, so each via takes the platform's value per cut. The
  # platform states it in kohm.
  set channel [open $platform_dir/setRC.tcl]
  set cuts 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohm]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} {
        error "setRC.tcl names a via layer $layer that the technology lacks"
      }
      $tech_layer setResistance [expr {1000.0 * $kohm}]
      incr cuts
    }
  }
  close $channel
  if {$cuts == 0} {
    error "no via resistance found in $platform_dir/setRC.tcl"
  }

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
