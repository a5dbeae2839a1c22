source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl

set ::clock_tree_built 1
load_modes $build_dir/cts/$top.odb {slow}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/schedule
file mkdir $out_dir

# nets of the clk_core tree as built, from the port down through buffers and inverters
proc tree_nets {} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst] && ![string match sched* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc net_place {net} {
  set driver [$net getFirstOutput]
  centre [expr {$driver eq "NULL" ? [loads $net] : [list $driver]}]
}

# arrivals at the tree's nets, and the median arrival of the registers that the builder placed on the tree
proc measure {} {
  estimate_parasitics -placement
  set registers {}
  foreach net $::nets {
    set first [lindex [loads $net] 0]
    dict set ::arrivals $net [clock_arrival [sta_pin $first] slow]
    foreach iterm [loads $net] {
      if {![is_repeater [$iterm getInst]]} {
        lappend registers [clock_arrival [sta_pin $iterm] slow]
      }
    }
  }
  set ::median [median $registers]
}

# The group's pins hang from leaf buffers of eight pins at most, grouped by place, under one driver beside them.
# The driver's input is left on a net of its own until a feed joins it to the tree. Returns the driver's name.
proc build_group {index iterms} {
  set prefix sched${index}
  set net [odb::dbNet_create [ord::get_db_block] ${prefix}_open]
  foreach iterm $iterms {
    $iterm connect $net
  }
  set leaves {}
  if {[llength $iterms] > $::cts_cluster_size} {
    set sorted [lsort -real -index 1 [lmap iterm $iterms { list $iterm {*}[centre [list $iterm]] }]]
    set count [expr {int(ceil([llength $sorted] / double($::cts_cluster_size)))}]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set i 0} {$i < [llength $sorted]} {incr i $size} {
      set cluster [lmap item [lrange $sorted $i [expr {$i + $size - 1}]] { lindex $item 0 }]
      lassign [centre $cluster] x y
      set leaf [insert_buffer -buffer_cell $::schedule_leaf_buffer -load_pins [lmap iterm $cluster { sta_pin $iterm }] \
        -buffer_name ${prefix}_leaf -net_name ${prefix}_leaf -location [list [microns $x] [microns $y]]]
      lappend leaves [get_pins [get_full_name $leaf]/A]
    }
  } else {
    set leaves [lmap iterm $iterms { sta_pin $iterm }]
  }
  lassign [centre $iterms] x y
  set driver [insert_buffer -buffer_cell $::schedule_driver -load_pins $leaves -buffer_name ${prefix}_driver \
    -net_name ${prefix}_clock -location [list [microns $x] [microns $y]]]
  get_full_name $driver
}

# Joins the driver to the tap with a repeater for each span of the way, the way running first along the strip.
proc feed {index driver tap} {
  set head [[ord::get_db_block] findInst $driver]
  set open [[$head findITerm A] getNet]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $tap
  if {[$open getName] eq "sched${index}_open"} {
    odb::dbNet_destroy $open
  }
  lassign [centre [list [$head findITerm A]]] x1 y1
  lassign [net_place $tap] x0 y0
  set along [expr {abs($x1 - $x0)}]
  set length [microns [expr {$along + abs($y1 - $y0)}]]
  set count [expr {int(floor($length / $::schedule_repeater_span))}]
  for {set k 1} {$k <= $count} {incr k} {
    # the k-th repeater back from the driver
    set way [ord::microns_to_dbu [expr {$length - $k * $::schedule_repeater_span}]]
    if {$way <= $along} {
      set x [expr {$x0 + ($x1 > $x0 ? $way : -$way)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? $way - $along : $along - $way)}]
    }
    set repeater [insert_buffer -buffer_cell $::schedule_repeater -load_pins [list [sta_pin [$head findITerm A]]] \
      -buffer_name sched${index}_repeater -net_name sched${index}_feed -location [list [microns $x] [microns $y]]]
    set head [[ord::get_db_block] findInst [get_full_name $repeater]]
  }
}

proc unfeed {driver} {
  set cells [lmap inst [feed_cells $driver] { $inst getName }]
  if {[llength $cells]} {
    remove_buffers $cells
  }
}

# the delay cells below the tree's split drive one buffer and no more
proc weak {net} {
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [lrange $::tree_delay_cells 0 end-1]}
}

# A tap is a net of the tree with room for one more load. Near taps come first: the nearest ring of nets that
# holds one whose clock, through the feed and the group's own buffers, comes at or a little before the plan. Of
# those the latest is taken, so that trim cells make up the least.
proc pick_tap {wanted place own before {tried {}}} {
  set fallback ""
  foreach radius {300 600 1200 2400 1e9} {
    set best ""
    foreach net $::nets {
      set arrival [dict get $::arrivals $net]
      if {[llength [loads $net]] >= $::cts_cluster_size || ($before ne "" && $arrival >= $before) || [weak $net]
          || [$net getName] in $tried} {
        continue
      }
      set from [net_place $net]
      set length [microns [expr {abs([lindex $from 0] - [lindex $place 0]) + abs([lindex $from 1] - [lindex $place 1])}]]
      if {$length > $radius} {
        continue
      }
      # about 0.2 ns for each span of the feed at the slow corner
      set predicted [expr {$arrival + $own + 0.1 + 0.2 * $length / $::schedule_repeater_span}]
      if {$predicted <= $wanted + $::schedule_tolerance && ($best eq "" || $predicted > $best_predicted)} {
        set best $net
        set best_predicted $predicted
      }
      if {$fallback eq "" || $predicted < $fallback_predicted} {
        set fallback $net
        set fallback_predicted $predicted
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  if {$fallback eq ""} {
    error "schedule: no net of the clk_core tree can take another load"
  }
  return $fallback
}

set nets [tree_nets]
set arrivals {}
measure
puts "unscheduled median arrival before the schedule [format %.3f $median] ns"

set entries {}
set tried {}
set index 0
foreach group [read_schedule] {
  lassign $group name query offset
  set iterms [clock_iterms [match_insts $query]]
  if {![llength $iterms]} {
    error "schedule: group $name has no clock pin"
  }
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      error "schedule: [[$iterm getInst] getName] of group $name is still clocked"
    }
  }
  set place [centre $iterms]
  set own [expr {[llength $iterms] > $cts_cluster_size ? 0.3 : 0.15}]
  set driver [build_group $index $iterms]
  feed $index $driver [pick_tap [expr {$median + $offset}] $place $own ""]
  lappend entries [list $index $name $driver $iterms $offset $place $own]
  incr index
}
detailed_placement

# Each round measures every group at the slow corner and makes the one change that brings it nearest its plan:
# a trim cell added at the tap, or one taken out. A late group with no trim cell left gets an earlier tap.
set log [open $out_dir/rounds.txt w]
puts $log [join {round group planned_ns achieved_ns error_ns change} \t]
for {set round 1} {$round <= $schedule_rounds} {incr round} {
  measure
  set missed 0
  foreach entry $entries {
    lassign $entry index name driver iterms offset place own
    set achieved [expr {[group_arrival $iterms] - $median}]
    set error [expr {$achieved - $offset}]
    set change -
    if {abs($error) > $schedule_tolerance} {
      incr missed
      set change [trim_group $index $driver $error]
      if {$change eq ""} {
        set change -
      }
      # The feed's delay is only estimated, so an earlier tap can bring a later clock. Each tap that a group
      # has tried is kept with its error and not tried again, and the best of them is taken back at the end.
      if {$change eq "-" && $error > 0} {
        set tap [[[head $driver] findITerm A] getNet]
        dict lappend tried $index [list [$tap getName] $error]
        set earlier [expr {[dict get $arrivals $tap] - $schedule_tolerance}]
        unfeed $driver
        set tap [pick_tap [expr {$median + $offset}] $place $own $earlier \
          [lmap try [dict get $tried $index] { lindex $try 0 }]]
        feed $index $driver $tap
        set change "tap [$tap getName]"
      }
    }
    puts $log [join [list $round $name [format %.3f $offset] [format %.3f $achieved] [format %+.3f $error] $change] \t]
  }
  flush $log
  if {!$missed} {
    break
  }
  detailed_placement
}

# a group that still misses goes back to the best tap it tried, if that came nearer
if {$missed} {
  measure
  set moved 0
  foreach entry $entries {
    lassign $entry index name driver iterms offset place own
    set error [expr {[group_arrival $iterms] - $median - $offset}]
    if {abs($error) <= $schedule_tolerance || ![dict exists $tried $index]} {
      continue
    }
    set best [lindex [lsort -real -index 1 [lmap try [dict get $tried $index] { list [lindex $try 0] [expr {abs([lindex $try 1])}] }]] 0]
    if {[lindex $best 1] < abs($error)} {
      unfeed $driver
      feed $index $driver [[ord::get_db_block] findNet [lindex $best 0]]
      puts $log [join [list end $name [format %.3f $offset] - [format %+.3f $error] "back to tap [lindex $best 0]"] \t]
      incr moved
    }
  }
  if {$moved} {
    detailed_placement
    measure
    set missed 0
    foreach entry $entries {
      lassign $entry index name driver iterms offset place own
      set error [expr {[group_arrival $iterms] - $median - $offset}]
      puts $log [join [list end $name [format %.3f $offset] [format %.3f [expr {$error + $offset}]] [format %+.3f $error] -] \t]
      if {abs($error) > $schedule_tolerance} {
        incr missed
      }
    }
  }
}
close $log
if {$missed} {
  puts "schedule: $missed groups miss their plan by more than $schedule_tolerance ns"
}

# the schedule's cells keep their sizes and places through the repairs to come
set cells [get_cells sched*]
set_dont_touch $cells
check_placement

set file [open $out_dir/summary.txt w]
puts $file "unscheduled_median_ns [format %.3f $median]"
puts $file "schedule_cells [llength $cells]"
puts $file "groups_off_plan $missed"
estimate_parasitics -placement
timing_summary $file $scenes
close $file
save_stage schedule
