# The netlist of an ECO, scan flops in place and scan_en held at 0, against a fresh synthesis of the changed RTL,
# register by register. The edited netlist carries the scan chains that the synthesized one lacks, so the control
# rule is off here as in the job from the synthesized netlist to the placed one, and its only compare points
# beyond the synthesized netlist's must be the SCD and SCE pins of its scan flops. eqcheck refuses paths through a
# link and inputs in its own folder, so the job runs in the real build folder with its inputs one folder below.
package require json

lassign $argv synth_netlist eco_netlist work register_names
source flow/settings.tcl

set work [exec realpath -m $work]
file delete -force $work
file mkdir $work/in

# copies without the scan outputs
proc copy_netlist {from to} {
  set file [open $from]
  set text [read $file]
  close $file
  regsub {,\s*scan_out\s*\)} $text ")" text
  regsub {,\s*scan_out\s*,} $text "," text
  if {![regsub {output\s+\[7:0\]\s+scan_out;} $text {wire [7:0] scan_out;} text]} {
    error "$from declares no output scan_out"
  }
  set file [open $to w]
  puts -nonewline $file $text
  close $file
  return $text
}
set synth_text [copy_netlist $synth_netlist $work/in/synthesized.v]
set eco_text [copy_netlist $eco_netlist $work/in/eco.v]

# A metal-only ECO makes a register of a spare flip-flop: it takes the name that synthesis gave the register,
# and the spare cells that the ECO left alone, with their ties, leave the copy, since they drive nothing. The
# list has a line "keep CELL" for each spare used and "register CELL NAME" for each that became a register.
if {$register_names ne ""} {
  set file [open $register_names]
  set lines [split [string trim [read $file]] \n]
  close $file
  set used {}
  foreach line $lines {
    switch [lindex $line 0] {
      keep {
        lappend used [lindex $line 1]
      }
      register {
        lassign $line - spare register
        set start [string first "\\$register\$_" $synth_text]
        if {$start < 0} {
          error "$synth_netlist has no register $register"
        }
        set synth_name [lindex [regexp -inline -start $start {\S+} $synth_text] 0]
        if {![regsub -line "^(\\s*sg13g2_\\w+\\s+)${spare}(\\s)" $eco_text "\\1[string map {\\ \\\\ & \\&} $synth_name] \\2" eco_text]} {
          error "$eco_netlist has no cell $spare"
        }
      }
      default {
        error "$register_names: unread line $line"
      }
    }
  }
  set cells {}
  foreach {whole name} [regexp -all -inline -indices {\n\s*sg13g2_\w+\s+(spare[0-9]+_\w+)\s*\([^;]*\);} $eco_text] {
    lappend cells [list $whole $name]
  }
  set removed 0
  foreach cell [lreverse $cells] {
    lassign $cell whole name
    if {[string range $eco_text {*}$name] in $used} {
      continue
    }
    set eco_text [string replace $eco_text {*}$whole ""]
    incr removed
  }
  set file [open $work/in/eco.v w]
  puts -nonewline $file $eco_text
  close $file
  puts "spare cells: [llength $used] kept, $removed left out"
}
set scan_flops [regexp -all -line {^\s*sg13g2_sdf\w+\s} $eco_text]
if {[regexp -all -line {^\s*sg13g2_sdf\w+\s} $synth_text]} {
  error "$synth_netlist holds scan flops"
}

# every clock of the functional constraints
set file [open $func_sdc]
set matches [regexp -all -inline -line {^create_clock .*\[get_ports (\w+)\]} [read $file]]
close $file
set clocks [lsort -unique [lmap {match port} $matches { set port }]]
if {![llength $clocks]} {
  error "no clock found in $func_sdc"
}

# cells of the standard-cell Liberty with no output pin: antenna diodes, fillers and decaps
set passive {}
set cell ""
set file [open $slow_lib]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
    if {$cell ne "" && !$driven} {
      lappend passive $cell
    }
    set cell $name
    set driven 0
  } elseif {[regexp {direction\s*:\s*"?(output|inout)} $line]} {
    set driven 1
  }
}
if {$cell ne "" && !$driven} {
  lappend passive $cell
}
close $file

set ignored {}
set dropped {0 0}
foreach master $passive {
  set synth_count [regexp -all -line "^\\s*$master\\s" $synth_text]
  set eco_count [regexp -all -line "^\\s*$master\\s" $eco_text]
  if {$synth_count || $eco_count} {
    lappend ignored $master $synth_count $eco_count
    set dropped [list [expr {[lindex $dropped 0] + $synth_count}] [expr {[lindex $dropped 1] + $eco_count}]]
  }
}

set libs [concat [list $slow_lib] $macro_slow_libs]
set budget 600
set job [open $work/job.yaml w]
puts $job "input_paths: \['in/synthesized.v', 'in/eco.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "registers: paired"
puts $job "mode: strict"
puts $job "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {[llength $ignored]} {
  puts $job "ignored_cells: \[[join [lmap {master synth eco} $ignored { string cat ' $master ' }] {, }]\]"
}
puts $job "no_guess: true"
puts $job "threads: $thread_count"
puts $job "budget_wall_s: $budget"
puts $job "max_reported_differences: 64"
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

# Every compare point of the synthesized netlist is paired and compared, and the edited one has exactly two
# more for each scan flop. None is open, skipped or let off.
set failures {}
set comparison [dict get $report comparison]
set compared [dict get $comparison compare_points_compared]
lassign [dict get $report designs] golden candidate
set expected [dict create golden $compared candidate [expr {$compared + 2 * $scan_flops}]]
foreach design [list $golden $candidate] {
  set role [dict get $design role]
  set points [dict get $design compare_points]
  foreach key {collected common} {
    if {[dict get $points $key] != [dict get $expected $role]} {
      lappend failures "$role: $key [dict get $points $key] compare points, expected [dict get $expected $role]"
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
lassign [dict get $counted stores] golden_stores candidate_stores
if {$golden_stores != $candidate_stores} {
  lappend failures "registers $golden_stores against $candidate_stores"
}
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
puts $result "register_pins [dict get $golden compare_points sequential_inputs]"
puts $result "macro_pins [dict get $counted box_pins_compared]"
puts $result "registers $golden_stores"
puts $result "scan_flops $scan_flops"
foreach {master synth eco} $ignored {
  puts $result "left_out $master synthesized $synth eco $eco"
}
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
  puts stderr "the ECO netlist is not proven equal to the fresh synthesis: see $work/result.txt"
  exit 1
}
