# ============================================================================
# eco_check.tcl    Revision B: router check of the spliced layout
# ============================================================================

# The spliced DEF is checked by the router's own rules. A net of a marker
# that the ECO has not routed yet is added to eco_neighbours.txt, so that
# the next pass routes it again with the changed nets, or, where it may not
# be, the extended net of the marker is added to eco_retarget.txt, so that
# the next pass starts its branch from another of its old pins.

source flow/settings.tcl
set_thread_count $thread_count

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$buffer_macro.lef
read_lef $platform_dir/lef/$context_macro.lef
read_def $build_dir/eco.def

file mkdir $build_dir/reports
set report $build_dir/reports/eco_check_drc.rpt
drt::check_drc -output_file $report

source eco/patch.tcl

set routed {}
set extended {}
set channel [open $build_dir/eco_route_nets.txt]
while {[gets $channel line] >= 0} {
  lappend routed [lindex $line 0]
  if {[lindex $line 1] eq "extended"} {
    lappend extended [lindex $line 0]
  }
}
close $channel

# A net that may be routed again is a signal net with no wires on the held
# layers and no clock pin
set block [ord::get_db_block]
proc reroutable {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [patch_held $net]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Each marker's nets of the old layout are routed again where they may be.
# Where one may not, an extended net of the marker takes its branch from
# its next old pin instead.
set markers 0
set found {}
set retarget {}
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set names {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
    set old_nets 0
    foreach name $names {
      if {$name in $routed} {
        continue
      }
      incr old_nets
      if {[reroutable $name]} {
        lappend found $name
      } else {
        lappend retarget {*}[lmap other $names {expr {$other in $extended ? $other : [continue]}}]
      }
    }
    # A marker between nets that the ECO routes alone, where one is an
    # extended net whose kept wires the other met, moves that net's branch
    if {!$old_nets} {
      lappend retarget {*}[lmap other $names {expr {$other in $extended ? $other : [continue]}}]
    }
  }
}
close $channel
set found [lsort -unique $found]
set retarget [lsort -unique $retarget]

set channel [open $build_dir/eco_neighbours.txt a]
foreach name $found {
  puts $channel $name
}
close $channel
set channel [open $build_dir/eco_retarget.txt a]
foreach name $retarget {
  puts $channel $name
}
close $channel
puts "ECO check: $markers markers, [expr {[llength $found] + [llength $retarget]}] nets to change:\
  [llength $found] routed again ([join $found { }]), [llength $retarget] branched from another pin ([join $retarget { }])"
