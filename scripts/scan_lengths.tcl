# ============================================================================
# scan_lengths.tcl    Chain lengths from the chain list for the shift test
# ============================================================================

# Usage: tclsh scripts/scan_lengths.tcl CHAIN_LIST NETLIST PLUSARG_FILE
#
# The chain list holds one line per flop, "CHAIN INSTANCE", in shift order
# from scan_in. Every line must parse, every listed flop must be a scan flop
# of the netlist, and every scan flop of the netlist must be listed.

set chain_count 16

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

if {[llength $argv] != 3} {
  puts "usage: tclsh scripts/scan_lengths.tcl CHAIN_LIST NETLIST PLUSARG_FILE"
  exit 2
}
lassign $argv list_file netlist_file plusarg_file

foreach path [list $list_file $netlist_file] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ----------------------------------------------------------------------------
# Scan flops of the netlist
# ----------------------------------------------------------------------------

# Instance names are compared without escapes, as the layout database
# writes brackets escaped and the netlist writes escaped identifiers.
set scan_flops [dict create]
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(SDFH\w+)\s+\\?(\S+)\s+\(} $line -> master name]} {
    dict set scan_flops $name $master
  }
}
close $channel
if {![dict size $scan_flops]} {
  fail "no scan flops (SDFH*) in $netlist_file"
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

set lengths [dict create]
set listed [dict create]
set finished {}
set current -1
set number 0
set channel [open $list_file]
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*([0-9]+)\s+(\S+)\s*$} $line -> chain name]} {
    fail "$list_file line $number does not parse: $line"
  }
  set chain [scan $chain %d]
  set name [string map {\\ ""} $name]
  if {$chain >= $chain_count} {
    fail "$list_file line $number names chain $chain, beyond the $chain_count chains"
  }

  # A chain's lines stand together, in shift order
  if {$chain != $current} {
    if {$chain in $finished} {
      fail "$list_file line $number returns to chain $chain after another chain"
    }
    lappend finished $chain
    set current $chain
  }
  if {[dict exists $listed $name]} {
    fail "$list_file line $number lists $name a second time"
  }
  if {![dict exists $scan_flops $name]} {
    fail "$list_file line $number names $name, which is no scan flop of $netlist_file"
  }
  dict set listed $name $chain
  dict incr lengths $chain
}
close $channel

for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "$list_file lists no flop of chain $chain"
  }
}
set unlisted [lmap name [dict keys $scan_flops] {expr {[dict exists $listed $name] ? [continue] : $name}}]
if {[llength $unlisted]} {
  fail "[llength $unlisted] scan flops of $netlist_file are in no chain of the list, such as [lindex $unlisted 0]"
}

# ----------------------------------------------------------------------------
# Plusargs
# ----------------------------------------------------------------------------

set channel [open $plusarg_file w]
dict for {chain length} $lengths {
  puts $channel "+chain_length_$chain=$length"
}
close $channel

set longest [tcl::mathfunc::max {*}[dict values $lengths]]
puts "scan chains: [dict size $listed] flops in $chain_count chains, longest $longest"
