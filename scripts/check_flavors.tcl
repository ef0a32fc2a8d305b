# ============================================================================
# check_flavors.tcl    Threshold-voltage shares of the layout's cells
# ============================================================================

# The layout is the one in CHECK_FLAVORS_DEF. Taps, fill and decap cells
# serve no function and are left out of the count, as are the macros.

source flow/settings.tcl

set slvt_limit 25.0

if {![info exists ::env(CHECK_FLAVORS_DEF)]} {
  puts "FAIL  CHECK_FLAVORS_DEF names no layout"
  exit 2
}
set layout $::env(CHECK_FLAVORS_DEF)

if {[catch {
  if {![file readable $layout]} {
    error "cannot read $layout"
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    odb::read_lef $db $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  odb::read_lef $db $platform_dir/lef/$buffer_macro.lef
  odb::read_lef $db $platform_dir/lef/$context_macro.lef
  set chip [odb::read_def [$db getTech] $layout]
  if {$chip eq "NULL"} {
    error "could not read $layout"
  }
  set block [$chip getBlock]

  # --------------------------------------------------------------------------
  # Count
  # --------------------------------------------------------------------------

  set counts [dict create L 0 R 0 SL 0]
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
      incr left_out
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      error "[$inst getName] is a [$master getName], whose name gives no flavour"
    }
    dict incr counts $flavor
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    error "no standard cells in $layout"
  }
} message]} {
  puts "FAIL  the check could not run: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "Layout: $layout"
puts [format "      %-6s %7s %7s" flavour cells share]
foreach {flavor name} {L LVT R RVT SL SLVT} {
  puts [format "      %-6s %7d %6.2f%%" $name [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
puts "      $total cells counted, $left_out taps, fill, decap cells and macros left out"

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share <= $slvt_limit} {
  puts [format "PASS  SLVT share %.2f%%, at most %.1f%%" $share $slvt_limit]
  puts "1 passed, 0 failed"
  exit 0
}
puts [format "FAIL  SLVT share %.2f%%, over %.1f%%" $share $slvt_limit]
puts "0 passed, 1 failed"
exit 1
