# ============================================================================
# signoff_verdict.tcl    Verdict of the sign-off command and project checks
# ============================================================================

# Usage: tclsh scripts/signoff_verdict.tcl PENDING STATUS LOG DESIGN CHECK=RESULT...
#
# STATUS and LOG are the exit status and output of the sign-off command on
# DESIGN, and each RESULT is pass or fail. A project check that fails is
# open when the pending list holds a row under DESIGN/CHECK, which has no
# colon. A row of a check that passes must go, as the command asks of its
# own rows.

if {[llength $argv] < 5} {
  puts "usage: tclsh scripts/signoff_verdict.tcl PENDING STATUS LOG DESIGN CHECK=RESULT..."
  exit 2
}
set argv [lassign $argv pending_file status log_file design]

# ----------------------------------------------------------------------------
# Pending rows of the project's own checks
# ----------------------------------------------------------------------------

set pending [dict create]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {![string match *:* $key]} {
      dict set pending $key [string trim [string range $line [string length $key] end]]
    }
  }
  close $channel
}

set failed 0
set open   0

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

set verdict ""
if {[file readable $log_file]} {
  set channel [open $log_file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      set verdict [string trim $line]
    }
  }
  close $channel
}
# The verdict line names the design and counts the checks after the verdict
set word [lrange [split $verdict] 0 1]
if {$status == 0 && $word eq {SIGNOFF PASS}} {
  puts "PASS  sign-off command      $verdict"
} elseif {$status == 0 && $word eq {SIGNOFF OPEN}} {
  incr open
  puts "OPEN  sign-off command      $verdict, every miss is on the pending list"
} else {
  incr failed
  puts "FAIL  sign-off command      exit $status, last line \"$verdict\" in $log_file"
}

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

foreach entry $argv {
  if {![regexp {^([^=:]+)=(pass|fail)$} $entry -> key result]} {
    puts "FAIL  result \"$entry\" does not parse"
    incr failed
    continue
  }
  set key $design/$key
  set listed [dict exists $pending $key]
  if {$result eq "pass" && !$listed} {
    puts "PASS  $key"
  } elseif {$result eq "pass"} {
    incr failed
    puts [format "FAIL  %-20s passes, so its row in %s must be removed" $key $pending_file]
  } elseif {$listed} {
    incr open
    puts [format "OPEN  %-20s pending: %s" $key [dict get $pending $key]]
  } else {
    incr failed
    puts [format "FAIL  %-20s failed and is not on the pending list" $key]
  }
}

if {$failed} {
  puts "MAKE SIGNOFF FAIL $design: $failed failed, $open open"
  exit 1
}
if {$open} {
  puts "MAKE SIGNOFF OPEN $design: $open open, all on the pending list"
  exit 0
}
puts "MAKE SIGNOFF PASS $design"
exit 0
