proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] px py
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc group_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival [sta_pin $iterm] slow]}]
  }
  expr {$sum / [llength $iterms]}
}

# cells of the group's feed from the driver back to the tap, nearest the driver first
proc feed_cells {driver} {
  set cells {}
  set inst [[ord::get_db_block] findInst $driver]
  while {1} {
    set net [[$inst findITerm A] getNet]
    set from [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$from eq "NULL" || ![string match sched* [[$from getInst] getName]]} {
      return $cells
    }
    set inst [$from getInst]
    lappend cells $inst
  }
}

proc head {driver} {
  set cells [feed_cells $driver]
  [ord::get_db_block] findInst [expr {[llength $cells] ? [[lindex $cells end] getName] : $driver}]
}

# the driver of a group, found from one of its clock pins through its leaf buffer
proc group_driver {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  if {[string match sched*_leaf* [$inst getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match sched*_driver* [$inst getName]]} {
    error "schedule: [[$iterm getInst] getName] hangs on [$inst getName], no driver of the schedule"
  }
  $inst getName
}

# The one trim that brings a group nearest its plan: a trim cell to add at the tap, or one to take out.
# Nothing where none helps.
proc best_trim {driver error} {
  set best_error $error
  set best_change ""
  foreach {cell delay} $::schedule_trim_cells {
    if {abs($error + $delay) < abs($best_error)} {
      set best_error [expr {$error + $delay}]
      set best_change [list add $cell]
    }
  }
  foreach inst [feed_cells $driver] {
    if {[string match *_trim* [$inst getName]]} {
      set input [clock_arrival [sta_pin [$inst findITerm A]] slow]
      set delay [expr {[clock_arrival [sta_pin [$inst findITerm X]] slow] - $input}]
      if {abs($error - $delay) < abs($best_error)} {
        set best_error [expr {$error - $delay}]
        set best_change [list remove [$inst getName]]
      }
    }
  }
  return $best_change
}

# makes the best trim of a group and returns it
proc trim_group {index driver error} {
  set best_change [best_trim $driver $error]
  if {$best_change eq ""} {
    return ""
  }
  lassign $best_change action object
  if {$action eq "add"} {
    set head [head $driver]
    lassign [centre [list [$head findITerm A]]] x y
    unset_dont_touch [get_cells [$head getName]]
    insert_buffer -buffer_cell $object -load_pins [list [sta_pin [$head findITerm A]]] \
      -buffer_name sched${index}_trim -net_name sched${index}_trim -location [list [microns $x] [microns $y]]
  } else {
    remove_trim $object
  }
  return "$action $object"
}

# The resizer refuses to remove a trim cell whose load is a dont_touch tap of the schedule (RSZ-0097), so the
# loads lose their dont_touch while it goes, and get it back after. Both nets are listed, so that a routed
# stage reroutes the one that is left.
set ::trim_nets {}
proc remove_trim {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]]
  set held {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [$load isDoNotTouch]} {
      lappend held [$load getName]
    }
  }
  foreach load $held {
    unset_dont_touch [get_cells $load]
  }
  unset_dont_touch [get_cells $name]
  remove_buffers [list $name]
  foreach load $held {
    set_dont_touch [get_cells $load]
  }
  lappend ::trim_nets {*}$nets
}

# Each group of the planned schedule as it stands: index, name, driver, clock pins, planned and achieved offset
# from the median arrival of the unscheduled clk_core registers, at the slow corner.
proc schedule_state {} {
  set members [dict create]
  set entries {}
  set index 0
  foreach group [read_schedule] {
    lassign $group name query offset
    set iterms [clock_iterms [match_insts $query]]
    foreach iterm $iterms {
      dict set members [string map {\\ {}} [[$iterm getInst] getName]] 1
    }
    lappend entries [list $index $name $iterms $offset]
    incr index
  }
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![dict exists $members [string map {\\ {}} [get_full_name [$pin instance]]]]} {
      lappend arrivals [clock_arrival $pin slow]
    }
  }
  set median [median $arrivals]
  set state {}
  foreach entry $entries {
    lassign $entry index name iterms offset
    set achieved [expr {[group_arrival $iterms] - $median}]
    lappend state [list $index $name [group_driver [lindex $iterms 0]] $iterms $offset $achieved]
  }
  return $state
}
