# ============================================================================
# patch.tcl    Revision B's patch on the routed database of revision A
# ============================================================================

# Revision B of hunan_pce8 changes the next state of tuser[6] in each of the
# four output ports (specification, section on revision B). The patch was
# derived by comparing the synthesized netlists of the two revisions
# register by register (make eco-derive DESIGN=hunan_pce8_b, which fails
# unless the registers that differ are those named here), and each new
# cone is written over nets that revision A's routed netlist already has:
#
#     next tuser[6] = n6 OR (tuser[6] AND NOT n7 AND NOT d4_rst)
#
# with n6 and n7 the next-state nets of tuser[6] and tuser[7] of revision A.
# A NOR2xp33 gives NOT n7 AND NOT d4_rst, and an AO22x1 with n6 on both B
# inputs gives the OR. Both are spares of the output port's cluster.
#
# The patch names no net and no repair cell, since a rebuild of revision A
# can rename both. It finds every net from pins of cells whose names are
# fixed, and counts the inversions on each walk.

# sha256 of revision A's final DEF from which the patch was derived, and to
# which alone it applies
set patch_start_sha256 88e99ee9a7dd795eb58dee9ce11368457e3aae60666b3adf37f3932696032991

# Registers whose next state differs between the two revisions
set patch_registers {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend patch_registers "g_lane\[$lane\].u_output_port.tuser\[6\]\$_DFFE_PP_"
}

# An inverted reset net nearer than this (um) to the NOR2xp33 than any true
# one takes a spare inverter of the cluster
set patch_reset_reach 20.0

# The routes of the patch stay on M2 and M3, and reach the pins on M1
# through V1, so the change leaves the wires and vias of V3 and up as they
# are. A net that loses its wires to be routed again must have none there;
# a net that gains a pin keeps its wires, and gets a branch on M2 and M3.
set patch_route_layers M2-M3
set patch_held_layers {V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc patch_inst {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  return $inst
}

proc patch_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc patch_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
  }
  return $net
}

# A buffer passes its input, an inverter inverts it
proc patch_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return logic
}

proc patch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "patch: net [$net getName] has no driver"
}

# From an input pin back through buffers and inverters to the net that the
# logic drives. Returns that net, its inversions against the pin, and the
# pin on it that leads to the start.
proc patch_root {iterm} {
  set inverted 0
  set toward $iterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [patch_net $toward]
    set driver [patch_driver $net]
    set kind [patch_kind [$driver getInst]]
    if {$kind eq "logic"} {
      return [list $net $inverted $toward]
    }
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set toward [patch_pin [$driver getInst] A]
  }
  error "patch: over 16 buffers behind [[$iterm getInst] getName]"
}

# Every net that an output pin reaches through buffers and inverters, with
# its inversions against that pin
proc patch_fanout {iterm} {
  set found {}
  set front [list [list [patch_net $iterm] 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      if {[dict exists $found [$net getName]]} {
        continue
      }
      dict set found [$net getName] [list $net $inverted]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set kind [patch_kind [$load getInst]]
        if {$kind eq "logic"} {
          continue
        }
        set output [patch_pin [$load getInst] Y]
        if {[$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# The layers of a net's wires and vias, via enclosures included
proc patch_wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc patch_held {net} {
  global patch_held_layers
  foreach layer [patch_wire_layers $net] {
    if {$layer in $patch_held_layers} {
      return 1
    }
  }
  return 0
}

# Distance in um from a cell to the nearest pin of a net
proc patch_distance {inst net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getBBox]
    set d [expr {hypot(([$pin xMin] + [$pin xMax]) / 2.0 - $x, ([$pin yMin] + [$pin yMax]) / 2.0 - $y) / $dbu}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# The net of the wanted inversion (0 or 1 against the pin) nearest a cell.
# Such a net gains a pin and keeps its wires, so its layers do not count.
proc patch_nearest {candidates wanted inst} {
  set best ""
  foreach entry $candidates {
    lassign $entry net inverted
    if {$inverted != $wanted} {
      continue
    }
    set d [patch_distance $inst $net]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $net $d]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Kept cells and nets are freed for the change alone. A net that loses a
# pin is listed in patch_lost, since its wires to that pin must go, and
# each pin that joins a net in patch_gained.
set patch_lost {}
set patch_gained {}
proc patch_connect {iterm net} {
  global patch_lost patch_gained
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend patch_lost [$old getName]
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  if {$net ne "NULL"} {
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    lappend patch_gained [list [$net getName] [$inst getName] [[$iterm getMTerm] getName]]
  }
  $inst setDoNotTouch $kept
}

proc patch_new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    error "patch: net $name exists"
  }
  return [odb::dbNet_create $block $name]
}

# Applies the patch of one lane, and returns the names of the nets whose
# connections changed, with a line for each connection made
proc patch_lane {block lane} {
  global patch_reset_reach
  set port "g_lane\[$lane\].u_output_port"
  set sticky [patch_inst $block "$port.tuser\[6\]\$_DFFE_PP_"]
  set first  [patch_inst $block "$port.tuser\[7\]\$_DFFE_PP_"]
  set reset  [patch_inst $block {u_resets.d4_rst$_DFFE_PP_}]
  set nor    [patch_inst $block spare_port${lane}_NOR2xp33_0]
  set ao     [patch_inst $block spare_port${lane}_AO22x1_0]
  set tie_lo [patch_net [patch_pin $nor A]]
  set log {}

  # n6 and the pin on it that leads to the register's D, n7 in its place
  lassign [patch_root [patch_pin $sticky D]] n6 n6_inverted n6_toward
  lassign [patch_root [patch_pin $first D]] n7 n7_inverted
  if {$n6_inverted || $n7_inverted} {
    error "patch: lane $lane's next-state nets reach D through an odd number of inverters"
  }

  # tuser[6] itself: the register has only QN, so its value lies behind an
  # odd number of inverters. A net that reaches a port is not taken, since
  # an output that is read inside is driven by a buffer of its own (the
  # specification's boundary of the timing models): where the inverter
  # drives the port alone, a spare inverter of the cluster gives the value
  # from the nearest net of QN's polarity.
  set values [patch_fanout [patch_pin $sticky QN]]
  set inner [lmap entry $values {expr {[llength [[lindex $entry 0] getBTerms]] ? [continue] : $entry}}]
  set value [patch_nearest $inner 1 $ao]
  set changed [list [$tie_lo getName] [$n6 getName] [$n7 getName]]
  if {$value ne ""} {
    set value [lindex $value 0]
  } else {
    set source [patch_nearest $inner 0 $ao]
    if {$source eq ""} {
      error "patch: lane $lane's tuser\[6\] reaches no inner net"
    }
    set inverter [patch_inst $block spare_port${lane}_INVx1_1]
    set value [patch_new_net $block eco_port${lane}_value]
    patch_connect [patch_pin $inverter A] [lindex $source 0]
    patch_connect [patch_pin $inverter Y] $value
    lappend log "[$inverter getName]/A [[lindex $source 0] getName] (inverted tuser\[6\])"
    lappend log "[$inverter getName]/Y [$value getName]"
    lappend changed [[lindex $source 0] getName]
  }
  lappend changed [$value getName]

  # d4_rst, true behind an odd number of inversions of its QN, or through a
  # spare inverter from an inverted net that runs much nearer
  set resets [patch_fanout [patch_pin $reset QN]]
  set true_reset [patch_nearest $resets 1 $nor]
  set inverted_reset [patch_nearest $resets 0 $nor]
  if {$true_reset eq "" || ([lindex $true_reset 1] > $patch_reset_reach
                            && $inverted_reset ne "" && [lindex $inverted_reset 1] <= $patch_reset_reach)} {
    if {$inverted_reset eq ""} {
      error "patch: no net of d4_rst"
    }
    set inverter [patch_inst $block spare_port${lane}_INVx1_0]
    set restored [patch_new_net $block eco_port${lane}_reset]
    patch_connect [patch_pin $inverter A] [lindex $inverted_reset 0]
    patch_connect [patch_pin $inverter Y] $restored
    lappend log "[$inverter getName]/A [[lindex $inverted_reset 0] getName] (inverted d4_rst)"
    lappend log "[$inverter getName]/Y [$restored getName]"
    lappend changed [[lindex $inverted_reset 0] getName] [$restored getName]
    set reset_net $restored
  } else {
    set reset_net [lindex $true_reset 0]
    lappend changed [$reset_net getName]
  }

  # NOT n7 AND NOT d4_rst
  set nor_net [patch_new_net $block eco_port${lane}_hold]
  patch_connect [patch_pin $nor A] $n7
  patch_connect [patch_pin $nor B] $reset_net
  patch_connect [patch_pin $nor Y] $nor_net
  lappend log "[$nor getName]/A [$n7 getName] (n7)" "[$nor getName]/B [$reset_net getName] (d4_rst)" \
    "[$nor getName]/Y [$nor_net getName]"

  # n6 OR (tuser[6] AND the above), into the pin that n6 drove. Both B
  # inputs take n6, so B1 AND B2 is n6 with no tie-high: sign-off's frozen
  # check counts a tie that drove nothing in revision A as an added cell.
  set next_net [patch_new_net $block eco_port${lane}_next]
  patch_connect [patch_pin $ao A1] $nor_net
  patch_connect [patch_pin $ao A2] $value
  patch_connect [patch_pin $ao B1] $n6
  patch_connect [patch_pin $ao B2] $n6
  set toward_name "[[$n6_toward getInst] getName]/[[$n6_toward getMTerm] getName]"
  patch_connect $n6_toward $next_net
  patch_connect [patch_pin $ao Y] $next_net
  lappend log "[$ao getName]/A1 [$nor_net getName]" "[$ao getName]/A2 [$value getName] (tuser\[6\])" \
    "[$ao getName]/B1 [$n6 getName] (n6)" "[$ao getName]/B2 [$n6 getName] (n6)" \
    "[$ao getName]/Y [$next_net getName] (to $toward_name)"
  lappend changed [$nor_net getName] [$next_net getName]
  return [list [lsort -unique $changed] $log]
}
