# ============================================================================
# scan_swap.tcl    Scan flops in place of the plain flops
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan.odb
source flow/views.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flops have two pins more than the plain ones, so each flop is
# made anew under its own name, on its own nets and in its own group.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind flavor]} {
    error "unknown register cell [$master getName] at [$inst getName]"
  }
  set unscanned 0
  foreach pattern $scan_unscanned {
    if {[string match $pattern $kind]} {
      set unscanned 1
    }
  }
  if {$unscanned} {
    incr kept
    continue
  }
  if {![dict exists $scan_flop_map $kind]} {
    error "no scan flop for [$master getName] at [$inst getName]"
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$flavor]

  set name  [$inst getName]
  set group [$inst getGroup]
  set pins  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept left out"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def
