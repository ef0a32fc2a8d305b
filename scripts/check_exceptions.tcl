# ============================================================================
# check_exceptions.tcl    Registers on the multicycle paths between clocks
# ============================================================================

# The layout, the specification and the constraints are those in
# CHECK_EXCEPTIONS_DEF, CHECK_EXCEPTIONS_SPEC and CHECK_EXCEPTIONS_SDC. The
# register table is the list-table of the section titled below, and its
# assertion labels are looked up in the RTL.

source flow/settings.tcl
source scripts/kit_views.tcl
set_thread_count $thread_count
suppress_message STA 1212

set layout   build/$block_name/pnr/final.def
set spec     doc/spec.rst
set sdc      constraints/${design_name}_func.sdc
set rtl_glob rtl/*.sv
if {[info exists ::env(CHECK_EXCEPTIONS_DEF)]}  { set layout $::env(CHECK_EXCEPTIONS_DEF) }
if {[info exists ::env(CHECK_EXCEPTIONS_SPEC)]} { set spec   $::env(CHECK_EXCEPTIONS_SPEC) }
if {[info exists ::env(CHECK_EXCEPTIONS_SDC)]}  { set sdc    $::env(CHECK_EXCEPTIONS_SDC) }

set section_title  "Between the functional clocks"
set table_header   {exception side registers enable assertion}

# A search that returns this many paths may have left some out
set path_limit 200000

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failures 0
set passes   0

proc verdict {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc read_text {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# A register is named as its flat instance, without the pin, the cell suffix
# that synthesis appends ($_DFF_P_ and the like) and the bit index, and with
# every beam, lane or entry index as [*]. A port keeps its name.
proc register_of {pin_name} {
  set name [string map {\\ {}} $pin_name]
  regsub {/[^/]+$} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {(\[\*\])+$} $name {} name
  return $name
}

# In a table pattern [*] stands for any index and * for part of a name
proc pattern_regexp {pattern} {
  set pieces {}
  foreach piece [split [string map {{[*]} \x01} $pattern] \x01] {
    regsub -all {[][{}()*+?.\\^$|]} $piece {\\&} piece
    lappend pieces [string map {{\*} {[^.]*}} $piece]
  }
  return "^[join $pieces {\[\*\]}]\$"
}

# ----------------------------------------------------------------------------
# Exceptions in the constraints
# ----------------------------------------------------------------------------

# Every multicycle line must be one of the clock-to-clock form, so that no
# exception escapes the check.
proc constraint_exceptions {sdc} {
  set exceptions [dict create]
  set number 0
  foreach line [split [read_text $sdc] \n] {
    incr number
    if {[regexp {^\s*#} $line] || ![regexp {set_multicycle_path} $line]} {
      continue
    }
    if {![regexp {^\s*set_multicycle_path\s+-(setup|hold)\s+([0-9]+)\s+-(start|end)\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]\s*$} \
            $line -> check multiplier reference from to]} {
      error "$sdc line $number is a multicycle path of another form: [string trim $line]"
    }
    if {$from eq $to} {
      error "$sdc line $number sets a multicycle path within $from"
    }
    dict set exceptions "$from to $to" $check "$multiplier -$reference"
  }
  if {[dict size $exceptions] == 0} {
    error "$sdc sets no multicycle path between clocks"
  }
  return $exceptions
}

# ----------------------------------------------------------------------------
# Register table of the specification
# ----------------------------------------------------------------------------

# The section runs from its title to the next title, a line underlined with
# one repeated character.
proc section_lines {spec title} {
  set lines [split [read_text $spec] \n]
  set heading {^[-=~^`'"]{3,}$}
  set start -1
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    set line [lindex $lines $index]
    if {[regexp $heading [lindex $lines [expr {$index + 1}]]] && ![regexp $heading $line]
        && [string trim $line] ne ""} {
      if {$start >= 0} {
        return [lrange $lines $start [expr {$index - 1}]]
      }
      if {[regexp "^\[0-9.\]+ [string map {. \\.} $title]\$" $line]} {
        set start [expr {$index + 2}]
      }
    }
  }
  if {$start < 0} {
    error "$spec has no section titled \"$title\""
  }
  return [lrange $lines $start end]
}

# Rows of every list-table in the lines, each a list of cells, each cell its
# lines joined by single spaces
proc list_tables {lines} {
  set tables {}
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    if {![regexp {^(\s*)\.\. list-table::} [lindex $lines $index] -> indent]} {
      continue
    }
    set rows {}
    set row_indent -1
    for {incr index} {$index < $count} {incr index} {
      set line [lindex $lines $index]
      if {[string trim $line] eq ""} {
        continue
      }
      regexp {^(\s*)} $line -> lead
      set depth [string length $lead]
      if {$depth <= [string length $indent]} {
        incr index -1
        break
      }
      if {$row_indent < 0 && [regexp {^\s*:[-\w]+:} $line]} {
        continue
      }
      if {[regexp {^(\s*)\* - (.*)$} $line -> lead text]} {
        if {$row_indent >= 0 && [string length $lead] != $row_indent} {
          error "list-table row out of line: [string trim $line]"
        }
        set row_indent [string length $lead]
        lappend rows [list [string trim $text]]
      } elseif {$row_indent >= 0 && $depth == $row_indent + 2 && [regexp {^\s*- (.*)$} $line -> text]} {
        set row [lindex $rows end]
        lappend row [string trim $text]
        lset rows end $row
      } elseif {$row_indent >= 0 && $depth >= $row_indent + 4} {
        set row [lindex $rows end]
        lset row end "[lindex $row end] [string trim $line]"
        lset rows end $row
      } else {
        error "list-table line not understood: [string trim $line]"
      }
    }
    lappend tables $rows
  }
  return $tables
}

proc strip_literal {text} {
  return [string trim [string map {`` {}} $text]]
}

# Table rows as dicts of exception, side, patterns, assertion labels and row
# number, the header being row 0
proc register_rows {spec title header} {
  set found {}
  foreach table [list_tables [section_lines $spec $title]] {
    set names [lmap cell [lindex $table 0] {string tolower [strip_literal $cell]}]
    if {$names eq $header} {
      lappend found $table
    }
  }
  if {[llength $found] != 1} {
    error "section \"$title\" of $spec holds [llength $found] list-tables headed [join $header {, }]"
  }

  set rows {}
  set number 0
  foreach cells [lrange [lindex $found 0] 1 end] {
    incr number
    if {[llength $cells] != [llength $header]} {
      error "row $number of the register table has [llength $cells] cells, not [llength $header]"
    }
    lassign $cells exception side registers enable assertion
    set exception [strip_literal $exception]
    if {![regexp {^(\w+) to (\w+)$} $exception]} {
      error "row $number names no exception as \"CLOCK to CLOCK\": $exception"
    }
    set side [string tolower [strip_literal $side]]
    if {$side ni {source capture}} {
      error "row $number has side \"$side\", neither source nor capture"
    }
    set patterns {}
    foreach {whole pattern} [regexp -all -inline {``([^`]+)``} $registers] {
      lappend patterns $pattern
    }
    regsub -all {``[^`]+``} $registers {} rest
    if {[llength $patterns] == 0 || [string trim [string map {, { } and { }} $rest]] ne ""} {
      error "row $number lists registers other than as ``name`` separated by commas: $registers"
    }
    if {[string trim $enable] eq "" || [string trim $assertion] eq ""} {
      error "row $number gives no enable or no assertion"
    }
    set labels {}
    foreach {whole label} [regexp -all -inline {``([^`]+)``} $assertion] {
      lappend labels $label
    }
    lappend rows [dict create number $number exception $exception side $side \
      patterns $patterns labels $labels]
  }
  if {[llength $rows] == 0} {
    error "the register table of section \"$title\" has no rows"
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {[catch {
  set exceptions [constraint_exceptions $sdc]
  set rows [register_rows $spec $section_title $table_header]

  # Assertion labels of the table in the RTL
  set rtl_text ""
  set rtl_files [glob -nocomplain $rtl_glob]
  if {[llength $rtl_files] == 0} {
    error "no RTL in $rtl_glob"
  }
  foreach file $rtl_files {
    append rtl_text [read_text $file] \n
  }
  set missing_labels {}
  foreach row $rows {
    foreach label [dict get $row labels] {
      if {![regexp "\\m[string map {. \\.} $label]\\s*:\\s*assert\\M" $rtl_text]} {
        lappend missing_labels "$label (row [dict get $row number])"
      }
    }
  }

  if {![file readable $layout]} {
    error "cannot read $layout"
  }
  read_kit_lef
  read_kit_liberty $corner
  read_def $layout
  read_sdc $sdc
} message]} {
  puts "FAIL  the check could not run: $message"
  exit 2
}

puts "Layout: $layout"
puts "Constraints $sdc, register table of \"$section_title\" in $spec, [llength $rows] rows"

if {[llength $missing_labels]} {
  verdict "assertion labels" 0 "not in $rtl_glob: [join $missing_labels {, }]"
}

# Table rows of exceptions that the constraints do not set
foreach row $rows {
  if {![dict exists $exceptions [dict get $row exception]]} {
    verdict [dict get $row exception] 0 \
      "row [dict get $row number] names an exception that $sdc does not set"
  }
}

# ----------------------------------------------------------------------------
# Paths of each exception
# ----------------------------------------------------------------------------

set listing {}

dict for {exception checks} $exceptions {
  if {[catch {
    regexp {^(\w+) to (\w+)$} $exception -> from_clock to_clock
    set multipliers {}
    foreach check {setup hold} {
      if {[dict exists $checks $check]} {
        lappend multipliers "$check [dict get $checks $check]"
      }
    }
    set multipliers [join $multipliers {, }]

    # A hold multiplier alone moves only the hold check, so its paths are
    # the hold paths.
    set delay [expr {[dict exists $checks setup] ? "max" : "min"}]

    # Endpoints from the path search, one path each
    set paths [find_timing_paths -from [get_clocks $from_clock] -to [get_clocks $to_clock] \
      -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] >= $path_limit} {
      error "the path search stopped at $path_limit paths"
    }
    set end_pins {}
    set end_names [dict create]
    foreach path $paths {
      set pin [get_property $path endpoint]
      lappend end_pins $pin
      dict set end_names [get_full_name $pin] [get_full_name [get_property $path startpoint]]
    }

    # Every register data pin of the capturing clock that the launching
    # clock's registers reach must be among them
    set capture_data [dict create]
    foreach pin [all_registers -clock $to_clock -data_pins] {
      dict set capture_data [get_full_name $pin] 1
    }
    set unsearched {}
    set launch_outputs [all_registers -clock $from_clock -output_pins]
    if {[llength $launch_outputs]} {
      foreach pin [get_fanout -from $launch_outputs -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $capture_data $name] && ![dict exists $end_names $name]} {
          lappend unsearched $name
        }
      }
    }

    # Startpoints: the launching clock's registers, and input ports timed on
    # it, in the fan-in of the endpoints. Case analysis cuts the scan paths.
    set launch_clocks [dict create]
    foreach pin [all_registers -clock $from_clock -clock_pins] {
      dict set launch_clocks [get_full_name $pin] 1
    }
    set start_pins [dict create]
    if {[llength $end_pins]} {
      foreach pin [get_fanin -to $end_pins -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $launch_clocks $name]} {
          dict lappend start_pins [register_of $name] $pin
        } elseif {[get_property $pin is_port]} {
          foreach path [find_timing_paths -from $pin -to [get_clocks $to_clock] \
                          -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
            if {[get_full_name [get_property $path startpoint_clock]] eq $from_clock} {
              dict lappend start_pins [register_of $name] $pin
              break
            }
          }
        }
      }
    }

    # Each start register must also have a timed path
    set untimed {}
    dict for {register pins} $start_pins {
      if {[llength [find_timing_paths -from $pins -to [get_clocks $to_clock] \
                      -path_delay $delay -group_path_count 1]] == 0} {
        lappend untimed $register
        dict unset start_pins $register
      }
    }

    # Registers against the table
    set groups [dict create source [dict create] capture [dict create]]
    dict for {register pins} $start_pins {
      dict set groups source $register [llength $pins]
    }
    dict for {name start} $end_names {
      dict update groups capture capture {
        dict incr capture [register_of $name]
      }
    }
    set unnamed {}
    set named   0
    set used [dict create]
    foreach side {source capture} {
      foreach register [lsort [dict keys [dict get $groups $side]]] {
        set count [dict get $groups $side $register]
        set rows_found {}
        foreach row $rows {
          if {[dict get $row exception] ne $exception || [dict get $row side] ne $side} {
            continue
          }
          foreach pattern [dict get $row patterns] {
            if {[regexp [pattern_regexp $pattern] $register]} {
              lappend rows_found [dict get $row number]
              dict set used "[dict get $row number] $pattern" 1
            }
          }
        }
        if {[llength $rows_found]} {
          incr named
          puts [format "      %-7s %5d  %-50s row %s" $side $count $register [join [lsort -unique $rows_found] {, }]]
        } else {
          puts [format "      %-7s %5d  %-50s not in the table" $side $count $register]
          lappend unnamed "$side $register"
        }
      }
    }

    # Rows whose patterns match no register
    set stale {}
    foreach row $rows {
      if {[dict get $row exception] ne $exception} {
        continue
      }
      foreach pattern [dict get $row patterns] {
        if {![dict exists $used "[dict get $row number] $pattern"]} {
          lappend stale "row [dict get $row number] $pattern"
        }
      }
    }

    set start_count [tcl::mathop::+ 0 {*}[dict values [dict get $groups source]]]
    set summary "[dict size $end_names] endpoints and $start_count startpoints in $named registers ($multipliers)"
    set problems {}
    if {[dict size $end_names] == 0} {
      lappend problems "no paths"
    }
    if {$start_count == 0} {
      lappend problems "no startpoints"
    }
    if {[llength $unsearched]} {
      lappend problems "[llength $unsearched] endpoints in the fan-out but not in the path search, such as [lindex $unsearched 0]"
    }
    if {[llength $unnamed]} {
      lappend problems "not in the table: [join $unnamed {, }]"
      foreach item $unnamed {
        lassign $item side register
        dict for {name start} $end_names {
          if {($side eq "capture" && [register_of $name] eq $register)
              || ($side eq "source" && [register_of $start] eq $register)} {
            puts "      path $start -> $name"
            break
          }
        }
      }
    }
    if {[llength $stale]} {
      lappend problems "rows that match no register: [join $stale {, }]"
    }
    foreach register $untimed {
      puts "      note: $register reaches $to_clock in the fan-in but has no timed path, left out"
    }
    if {[llength $problems]} {
      verdict $exception 0 "$summary; [join $problems {; }]"
    } else {
      verdict $exception 1 $summary
    }

    dict for {register pins} $start_pins {
      foreach pin $pins {
        lappend listing "start $exception [get_full_name $pin]"
      }
    }
    dict for {name start} $end_names {
      lappend listing "end   $exception $name"
    }
  } message]} {
    verdict $exception 0 "the check could not run: $message"
  }
}

# ----------------------------------------------------------------------------
# Listing and verdict
# ----------------------------------------------------------------------------

puts ""
puts "Startpoints and endpoints"
puts [join $listing \n]
puts ""
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
