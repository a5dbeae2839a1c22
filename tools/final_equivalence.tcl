# Cells with no output pin (the antenna diodes) and unused spare cells are the only cells left out, and
# result.txt names them. eqcheck refuses paths through a link and inputs in its own folder, so the job runs in
# the real build folder with its inputs one folder below.
package require json

lassign $argv placed_netlist finished_netlist work
source flow/settings.tcl

set work [exec realpath -m $work]
file delete -force $work
file mkdir $work/in

# output pins of each standard cell, and the cells with none: antenna diodes, fillers and decaps
set outputs {}
set passive {}
set cell ""
set file [open $slow_lib]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
    if {$cell ne "" && ![dict exists $outputs $cell]} {
      lappend passive $cell
    }
    set cell $name
  } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {direction\s*:\s*"?(output|inout)} $line]} {
    dict lappend outputs $cell $pin
  }
}
if {$cell ne "" && ![dict exists $outputs $cell]} {
  lappend passive $cell
}
close $file

# Spare cells (spare*) are added after placement with tied inputs and open outputs, so the finished netlist
# would hold extra registers and gates that nothing reads. A spare gate or flop whose outputs are all open is
# taken out of the copy, and then a spare tie whose net reaches nothing else, with that net. A spare that a
# change has put to use stays, with its ties, and is compared.
proc cut {text ranges} {
  set kept ""
  set start 0
  foreach range [lsort -integer -index 0 $ranges] {
    append kept [string range $text $start [expr {[lindex $range 0] - 1}]]
    set start [expr {[lindex $range 1] + 1}]
  }
  append kept [string range $text $start end]
}

proc spare_statements {text} {
  set found {}
  foreach {match master name body} [regexp -all -inline -indices {\n[ \t]*(\w+)[ \t]+(spare\w*)[ \t]*\(([^;]*)\);} $text] {
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} [string range $text {*}$body]] {
      lappend pins $pin [string trim $net]
    }
    lappend found [list $match [string range $text {*}$master] $pins]
  }
  return $found
}

proc drop_spares {text} {
  set ranges {}
  foreach statement [spare_statements $text] {
    lassign $statement range master pins
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    set used 0
    foreach {pin net} $pins {
      if {[dict exists $::outputs $master] && $pin in [dict get $::outputs $master] && $net ne ""} {
        set used 1
      }
    }
    if {!$used} {
      lappend ranges $range
    }
  }
  set dropped [llength $ranges]
  set text [cut $text $ranges]

  set ranges {}
  foreach statement [spare_statements $text] {
    lassign $statement range master pins
    if {![string match sg13g2_tie* $master]} {
      continue
    }
    set net [lindex $pins 1]
    if {[regexp {^\w+$} $net] && [regexp -all "\\m$net\\M" $text] == 2
        && [regexp -indices -line "^\\s*wire\\s+$net;\\n" $text declaration]} {
      lappend ranges $range $declaration
      incr dropped
    }
  }
  list [cut $text $ranges] $dropped
}

# copies without the scan outputs, as in the jobs against the RTL, and without unused spares
proc copy_netlist {from to} {
  set file [open $from]
  set text [read $file]
  close $file
  regsub {,\s*scan_out\s*\)} $text ")" text
  regsub {,\s*scan_out\s*,} $text "," text
  if {![regsub {output\s+\[7:0\]\s+scan_out;} $text {wire [7:0] scan_out;} text]} {
    error "$from declares no output scan_out"
  }
  lassign [drop_spares $text] text spares
  set file [open $to w]
  puts -nonewline $file $text
  close $file
  return [list $text $spares]
}
lassign [copy_netlist $placed_netlist $work/in/placed.v] placed_text placed_spares
lassign [copy_netlist $finished_netlist $work/in/finished.v] finished_text finished_spares

# every clock of the functional constraints
set file [open $func_sdc]
set matches [regexp -all -inline -line {^create_clock .*\[get_ports (\w+)\]} [read $file]]
close $file
set clocks [lsort -unique [lmap {match port} $matches { set port }]]
if {![llength $clocks]} {
  error "no clock found in $func_sdc"
}

# the passive cells that either netlist holds, and how many of each
set ignored {}
set dropped {0 0}
foreach master $passive {
  set placed_count [regexp -all -line "^\\s*$master\\s" $placed_text]
  set finished_count [regexp -all -line "^\\s*$master\\s" $finished_text]
  if {$placed_count || $finished_count} {
    lappend ignored $master $placed_count $finished_count
    set dropped [list [expr {[lindex $dropped 0] + $placed_count}] [expr {[lindex $dropped 1] + $finished_count}]]
  }
}

set libs [concat [list $slow_lib] $macro_slow_libs]
set budget 600
set job [open $work/job.yaml w]
puts $job "input_paths: \['in/placed.v', 'in/finished.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "registers: paired"
puts $job "mode: strict"
puts $job "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]"
puts $job "control_rule: on"
puts $job "constants: {scan_en: 0}"
if {[llength $ignored]} {
  puts $job "ignored_cells: \[[join [lmap {master placed finished} $ignored { string cat ' $master ' }] {, }]\]"
}
puts $job "no_guess: true"
puts $job "threads: $thread_count"
puts $job "budget_wall_s: $budget"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# eqcheck stops itself at the budget; the outer limit only catches a run that hangs past it
cd $work
set exit_code 0
if {[catch {exec timeout -k 30 [expr {$budget + 120}] eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    error "eqcheck did not run: $message"
  }
  set exit_code [lindex $code 2]
}

set result [open $work/result.txt w]
puts $result "exit_code $exit_code"
if {![file exists report.json]} {
  puts $result "no report"
  close $result
  puts stderr "eqcheck left no report (exit $exit_code)"
  exit 1
}
set file [open report.json]
set report [json::json2dict [read $file]]
close $file

# every compare point of both sides paired and compared, none open, skipped or let off
set failures {}
set comparison [dict get $report comparison]
set compared [dict get $comparison compare_points_compared]
foreach design [dict get $report designs] {
  set role [dict get $design role]
  set points [dict get $design compare_points]
  foreach key {collected common} {
    if {[dict get $points $key] != $compared} {
      lappend failures "$role: $key [dict get $points $key] of $compared compare points"
    }
  }
  foreach key {one_sided agreed_open open broken sink_only_pins_ignored cell_mismatch} {
    if {[dict get $points $key]} {
      lappend failures "$role: $key [dict get $points $key]"
    }
  }
  dict for {key count} [dict get $points skipped] {
    if {$count} {
      lappend failures "$role: skipped $key $count"
    }
  }
  if {[dict get $design free_variables one_sided]} {
    lappend failures "$role: [dict get $design free_variables one_sided] one-sided inputs"
  }
}
set counted [dict get $report counted]
if {[dict get $counted instances_dropped] ne $dropped} {
  lappend failures "instances dropped [dict get $counted instances_dropped], expected the passive cells $dropped"
}
if {[dict get $counted sinks_let_off]} {
  lappend failures "cells that only load a net let off: [dict get $counted sinks_let_off]"
}
if {$compared != [dict get $comparison compare_points_comparable]} {
  lappend failures "compared $compared of [dict get $comparison compare_points_comparable] comparable points"
}

puts $result "verdict [dict get $report verdict]"
puts $result "compare_points $compared"
puts $result "outputs [dict get $counted outputs_compared]"
puts $result "register_pins [dict get [lindex [dict get $report designs] 0] compare_points sequential_inputs]"
puts $result "macro_pins [dict get $counted box_pins_compared]"
puts $result "registers [dict get $counted stores]"
foreach {master placed finished} $ignored {
  puts $result "left_out $master placed $placed finished $finished"
}
puts $result "left_out spare* placed $placed_spares finished $finished_spares"
puts $result "wall_s [format %.1f [dict get $report resources wall_s]]"
puts $result "claim [dict get $report claim]"
if {[dict get $report why] ne ""} {
  puts $result "why [dict get $report why]"
}
foreach difference [dict get $comparison differences] {
  puts $result "difference [dict get $difference golden]"
}
foreach failure $failures {
  puts $result "failure $failure"
}
close $result

if {$exit_code != 0 || [dict get $report verdict] ne "EQUIVALENT" || [llength $failures]} {
  puts stderr "the finished netlist is not proven equal to the placed one: see $work/result.txt"
  exit 1
}
