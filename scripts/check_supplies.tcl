# ============================================================================
# check_supplies.tcl    Fail on a supply pin that is on no net
# ============================================================================

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are on no net, first [lindex $unconnected 0]"
}
puts "PASS every supply pin is on a net"
