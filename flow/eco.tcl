source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl

set ::clock_tree_built 1
load_modes $build_dir/detail_route/$top.odb {slow fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/eco
file mkdir $out_dir
routed_parasitics $out_dir {slow fast}

set file [open $out_dir/before.txt w]
timing_summary $file $scenes
close $file

# groups of the skew schedule that the routed clock moved off their plan, where a trim brings them nearer
proc schedule_misses {} {
  set off {}
  foreach group [schedule_state] {
    lassign $group index name driver iterms offset achieved
    set error [expr {$achieved - $offset}]
    if {abs($error) > $::schedule_tolerance && [best_trim $driver $error] ne ""} {
      lappend off [list $index $name $driver [expr {$achieved - $offset}]]
    }
  }
  return $off
}

proc misses {} {
  expr {[worst_slack -max] < 0 || [worst_slack -min] < 0 || [llength [schedule_misses]]
    || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]}
}

# cells by name, with master and place, to find what a round changes
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# A round trims the groups of the schedule and repairs on the extracted parasitics, then reroutes the nets of
# every cell that was added, resized or moved. Their old wires go, so that the router takes them from the new
# guides.
set rounds 0
# on a level that repairs tie reach, a tie cell with a load beyond the check's reach less a margin asks for a round
proc tie_misses {} {
  expr {[info exists ::tie_reach_placed] ? [llength [far_ties $::tie_reach_placed]] : 0}
}
while {([misses] || [tie_misses]) && $rounds < $eco_rounds} {
  incr rounds
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  foreach group [schedule_misses] {
    lassign $group index name driver error
    puts "eco round $rounds: $name [format %+.3f $error] ns off plan, [trim_group $index $driver $error]"
  }
  set_dont_touch [get_cells sched*]
  repair_design
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  macro_hold_margin 1
  repair_timing -hold -hold_margin $hold_margin
  macro_hold_margin 0
  detailed_placement
  set changed {}
  if {[info exists tie_reach_placed]} {
    foreach name [tie_reach_repair "eco round $rounds" $tie_reach_placed] {
      dict set changed $name [$block findNet $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach name $::trim_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set changed $name $net
    }
  }
  set ::trim_nets {}
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  puts "eco round $rounds: [dict size $changed] nets rerouted"

  # extraction drops the router's patches, so the routed design is saved ahead of it
  save_stage eco
  routed_parasitics $out_dir {slow fast}
}
if {!$rounds} {
  file copy -force $build_dir/detail_route/$top.odb $out_dir/$top.odb
  file mtime $out_dir/$top.odb [clock seconds]
}
set file [open $out_dir/summary.txt w]
timing_summary $file $scenes
puts $file "eco_rounds $rounds"
puts $file "max_slew_violations [sta::max_slew_violation_count]"
puts $file "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $file "max_fanout_violations [sta::max_fanout_violation_count]"
puts $file "cell_area_um2 [format %.1f [stage_area]]"
close $file
check_modes eco
