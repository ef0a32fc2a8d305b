# ============================================================================
# floorplan.tcl    Outline, macros, taps, pins and placement regions
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$buffer_macro.lef
read_lef $platform_dir/lef/$context_macro.lef
source flow/views.tcl

read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Origins lie on the site grid in x. In y they lie on a row boundary that is
# also a multiple of the M4 pitch, so that every macro pin meets an M4 track.
proc snap_x {x} {
  global core_left dbu
  set site_width 54
  set offset [expr {round(($x - $core_left) * $dbu)}]
  return [expr {$core_left + ($offset / $site_width) * $site_width / double($dbu)}]
}

proc snap_y {y} {
  global core_bottom dbu
  set row_height 270
  set track_pitch 48
  set base [expr {round($core_bottom * $dbu)}]
  set row [expr {round(($y - $core_bottom) * $dbu) / $row_height}]
  while {($base + $row * $row_height) % $track_pitch != 0} {
    incr row -1
  }
  return [expr {($base + $row * $row_height) / double($dbu)}]
}

set buffers {}
set contexts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $buffer_macro} {
    if {![regexp $beam_regexp [$inst getName] -> beam]} {
      error "buffer macro [$inst getName] names no beam"
    }
    dict set buffers $beam $inst
  } elseif {$master eq $context_macro} {
    lappend contexts $inst
  }
}
foreach beam [dict keys $buffers] {
  if {$beam ni [concat $west_bank $east_bank]} {
    error "beam $beam belongs to neither bank"
  }
}
set west_bank [lmap beam $west_bank {expr {[dict exists $buffers $beam] ? $beam : [continue]}}]
set east_bank [lmap beam $east_bank {expr {[dict exists $buffers $beam] ? $beam : [continue]}}]
if {[llength $contexts] != 1} {
  error "found [llength $contexts] context macros"
}

set buffer_master [[lindex [dict values $buffers] 0] getMaster]
set macro_width   [expr {[$buffer_master getWidth] / double($dbu)}]
set macro_height  [expr {[$buffer_master getHeight] / double($dbu)}]
set band_bottom   [snap_y [expr {($core_bottom + $core_top - $macro_height) / 2}]]
set band_top      [expr {$band_bottom + $macro_height}]

# West bank, pins facing east
set x [expr {$core_left + $west_column_width}]
foreach beam $west_bank {
  place_macro -macro_name [[dict get $buffers $beam] getName] \
    -location [list [snap_x $x] $band_bottom] -orientation $west_orientation -exact
  set x [expr {$x + $macro_width + $bank_channel}]
}
set middle_left [expr {$x - $bank_channel}]

# East bank, pins facing west
set x [expr {$core_right - $east_column_width - $macro_width}]
foreach beam [lreverse $east_bank] {
  place_macro -macro_name [[dict get $buffers $beam] getName] \
    -location [list [snap_x $x] $band_bottom] -orientation $east_orientation -exact
  set x [expr {$x - $macro_width - $bank_channel}]
}
set middle_right [expr {$x + $macro_width + $bank_channel}]

# Context macro in the middle of the column between the banks
set context [lindex $contexts 0]
set context_width  [expr {[[$context getMaster] getWidth] / double($dbu)}]
set context_height [expr {[[$context getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$context getName] \
  -location [list [snap_x [expr {($middle_left + $middle_right - $context_width) / 2}]] \
                  [snap_y [expr {($core_bottom + $core_top - $context_height) / 2}]]] \
  -orientation $context_orientation -exact

foreach inst [concat [dict values $buffers] $contexts] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pass-through bus in bit order, pt_out[i] straight above pt_in[i]
set pass_pitch [expr {$core_width / $pass_width}]
for {set bit 0} {$bit < $pass_width} {incr bit} {
  set x [expr {$core_left + ($bit + 0.5) * $pass_pitch}]
  place_pin -pin_name "pt_in\[$bit\]" -layer $vertical_pin_layer \
    -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "pt_out\[$bit\]" -layer $vertical_pin_layer \
    -location [list $x $die_height] -force_to_die_boundary
}

# The west and east pins of hunan_pce stay where release 1.0 put them, so
# that the top's routes to the block stay valid. Its pin table is generated
# from that release's abstract by scripts/pin_table.py. A design without a
# table gets its west and east pins from the pin placer.
set side_pins [get_ports [concat $west_ports $east_ports]]
if {$pin_table ne ""} {
  set table [open $pin_table]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    if {[llength [split $line \t]] != 6} {
      error "unread line of $pin_table: $line"
    }
    lassign [split $line \t] name layer x y width height
    if {[string match pt_* $name]} {
      continue
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width $height] -force_to_die_boundary
    incr placed
  }
  close $table
  if {$placed != [llength $side_pins]} {
    error "$pin_table places $placed of the [llength $side_pins] west and east pins"
  }
} else {
  # The clock, sync and reset pins sit at the middle of the west edge, next
  # to the clock muxes and the sync capture flop, so that the core tree
  # starts from the middle and its insertion does not follow the placer
  foreach {name layer offset} $middle_west_pins {
    set size [expr {$layer eq "M4" ? {0.084 0.024} : {0.069 0.032}}]
    place_pin -pin_name $name -layer $layer \
      -location [list 0 [expr {$die_height / 2 + $offset}]] -pin_size $size \
      -force_to_die_boundary
  }
  set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
  set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:*
  place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layer \
    -exclude bottom:* -exclude top:*
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

proc make_region {name box members} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# The register that a port reaches, through buffers and inverters alone
proc port_register {net direction} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {$direction eq "input" && [$iterm isInputSignal]} {
        if {[$master isSequential] && $pin eq "D"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
        if {[$master isSequential]} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no register behind [$net getName]"
}

# Pass-through stages, each in a band along its own edge, so that the hop
# between them crosses the macro band and gets a whole clk_d2 cycle
set first_stage {}
set second_stage {}
for {set bit 0} {$bit < $pass_width} {incr bit} {
  set in_net  [[$block findBTerm "pt_in\[$bit\]"] getNet]
  set out_net [[$block findBTerm "pt_out\[$bit\]"] getNet]
  lappend first_stage  [port_register $in_net input]
  lappend second_stage [port_register $out_net output]
}

make_region pass_first \
  [list $core_left $core_bottom $core_right [expr {$core_bottom + $pass_band_height}]] \
  $first_stage
make_region pass_second \
  [list $core_left [expr {$core_top - $pass_band_height}] $core_right $core_top] \
  $second_stage

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
