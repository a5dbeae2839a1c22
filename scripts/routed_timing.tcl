# LAYOUT and PARASITICS can name other files than the finish stage's DEF and slow SPEF
source flow/settings.tcl
source flow/backend_settings.tcl

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/finish/$top.def"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$build_dir/finish/slow.spef"}]
set table [expr {[info exists ::env(SCHEDULE_TABLE)] ? $::env(SCHEDULE_TABLE) : $schedule_table}]

proc load_routed {with_timing} {
  foreach file [list $::layout $::parasitics $::table] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_def $::layout
  if {!$with_timing} {
    return
  }
  foreach lib [dict get $::corner_libs slow] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  read_spef $::parasitics
}

# groups of the planned schedule: name, instance patterns, planned offset
proc schedule_groups {} {
  set file [open $::table]
  set groups {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] < 4} {
      error "$::table: a line holds [llength $fields] fields, not four: $line"
    }
    lassign $fields name query offset
    if {$name eq "group"} {
      continue
    }
    if {![string is double -strict $offset]} {
      error "$::table: group $name has no planned offset"
    }
    lappend groups [list $name $query $offset]
  }
  close $file
  if {![llength $groups]} {
    error "$::table holds no group"
  }
  return $groups
}

# Register clock pins of the instances that the patterns name, and every clock pin of a macro among them. A
# macro's BIST clock pins time only its BIST inputs and drive no output, so the timer does not count them as
# register clocks.
proc group_clock_pins {query} {
  set pins {}
  foreach pin [concat [all_registers -clock_pins] [macro_clock_pins]] {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    foreach pattern $query {
      if {[string match $pattern $name]} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# Clock pins of the macros by their Liberty, asked of signal inputs alone: the timer fails on a supply pin.
proc macro_clock_pins {{all 0}} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin is_clock] && ($all || ![get_property $pin is_register_clock])} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# the rising edge's arrival at a clock pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# clk_core register clock pins outside every group of the schedule
proc unscheduled_pins {groups} {
  set scheduled [dict create]
  foreach group $groups {
    foreach pin [group_clock_pins [lindex $group 1]] {
      dict set scheduled [get_full_name $pin] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![dict exists $scheduled [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc median_of {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2}
}

# runs a check's body; a check that cannot run fails
proc run_check {name body} {
  if {[catch {uplevel #0 $body} result]} {
    puts "FAIL: $name could not run: $result"
    exit 1
  }
  if {$result ne ""} {
    puts "FAIL: $name: $result"
    exit 1
  }
  puts "PASS: $name"
  exit 0
}
