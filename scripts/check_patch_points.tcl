# ============================================================================
# check_patch_points.tcl    Registers of the patch against the derivation
# ============================================================================

# Words: the patch (eco/patch.tcl) and the list of compare points at which
# revision A's and revision B's synthesized netlists differ. Passes when
# the points are the data inputs of the registers that the patch names,
# each once, and nothing else.

if {$argc != 2} {
  puts stderr "usage: tclsh check_patch_points.tcl PATCH DIFFERENCES"
  exit 2
}
lassign $argv patch_file differences_file

# The patch's top level only sets its figures; its procedures need the
# layout tool and are not called here
source $patch_file
if {![info exists patch_registers] || ![llength $patch_registers]} {
  puts "FAIL  the patch names no registers"
  exit 1
}

set points {}
set channel [open $differences_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend points [string trim $line]
}
close $channel

set expected [lsort [lmap name $patch_registers {string cat $name :data}]]
set found [lsort $points]
if {$expected ne $found} {
  puts "FAIL  the netlists differ at: [join $found {, }]"
  puts "      the patch covers:       [join $expected {, }]"
  exit 1
}
puts "PASS  the netlists differ at the [llength $found] registers of the patch alone"
