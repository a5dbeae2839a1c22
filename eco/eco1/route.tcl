source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl
source eco/eco1/settings.tcl
source eco/eco1/procs.tcl

set ::clock_tree_built 1
load_modes $build_dir/repair/$top.odb {slow fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/route
file mkdir $out_dir
file delete -force $out_dir/congestion.rpt

set start [read_start_cells]
set start_nets [read_start_nets]

# Nets whose pins differ from the start, or that touch a new or resized cell, lose their wires and are routed
# anew from fresh guides.
proc changed_nets {} {
  lassign [compare_start $::start] new moved resized
  set touched [dict create]
  foreach inst [concat $new $moved $resized] {
    dict set touched $inst 1
  }
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [$iterm getInst]]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

proc reroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# new clock nets that drive only buffers take the trunk rule of the released route
proc trunk_rules {nets} {
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "route: the start layout has no rule clock_trunk"
  }
  set count 0
  foreach net $nets {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || ![llength [loads $net]]} {
      continue
    }
    set trunk 1
    foreach iterm [loads $net] {
      if {![is_repeater [$iterm getInst]]} {
        set trunk 0
      }
    }
    if {$trunk} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  return $count
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its congestion report only where overflow is left, so the report's markers count it.
# Detailed routing starts only from routes without overflow.
proc check_overflow {report} {
  set overflow [markers $report]
  if {$overflow} {
    error "route: global route overflow at $overflow places, see $report"
  }
}
set changed [changed_nets]
set trunk_nets [trunk_rules $changed]
global_route -start_incremental -congestion_report_file $out_dir/congestion.rpt
reroute $changed
global_route -end_incremental
check_overflow $out_dir/congestion.rpt
set first_changed [llength $changed]

estimate_parasitics -global_routing
set before_figures [scene_figures]

# where the routes miss, a round of repair on the global routes, start cells fixed in place and size
set rounds 0
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  incr rounds
  set held [hold_start $start]
  file delete -force $out_dir/congestion.rpt
  global_route -start_incremental -congestion_report_file $out_dir/congestion.rpt
  repair_design
  repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
    {*}[run_hook repair_in_place]
  macro_hold_margin 1
  repair_timing -hold -hold_margin $hold_margin {*}[run_hook repair_in_place]
  macro_hold_margin 0
  release_start $held
  legalize_new [lindex [compare_start $start] 0]
  set changed [changed_nets]
  reroute $changed
  global_route -end_incremental
  check_overflow $out_dir/congestion.rpt
  estimate_parasitics -global_routing
}
set global_figures [scene_figures]

# antennas by diodes on the global routes, as in the released route
set diodes [repair_antennas $diode_cell -ratio_margin 10]
legalize_new [lindex [compare_start $start] 0]
check_placement
check_start_places $start route

set file [open $out_dir/global_route.tsv w]
write_scene_table $file $before_figures $global_figures
close $file
report_checks -path_delay max -group_path_count 20 -format summary > $out_dir/global_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format summary > $out_dir/global_hold_paths.txt
check_modes "route, at global route" $route_setup_floor

# fill, the detailed route, and a second one for what antenna repair still finds
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set antennas [ant::antenna_violation_count]
if {$antennas} {
  remove_fillers
  repair_antennas $diode_cell
  legalize_new [lindex [compare_start $start] 0]
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
}
check_antennas -report_file $out_dir/antennas.rpt
set wiring_faults [run_hook wiring_faults]
if {$wiring_faults eq ""} {
  set wiring_faults unchecked
}
set drc [markers $out_dir/drc.rpt]
check_start_places $start route
save_stage route

routed_parasitics $out_dir {slow fast}
set routed_figures [scene_figures]
set file [open $out_dir/detailed_route.tsv w]
write_scene_table $file $global_figures $routed_figures
close $file

lassign [compare_start $start] new moved resized removed
set file [open $out_dir/summary.txt w]
timing_summary $file $scenes
puts $file "nets_rerouted $first_changed"
puts $file "clock_trunk_nets_added $trunk_nets"
puts $file "repair_rounds_at_global_route $rounds"
puts $file "diodes $diodes"
puts $file "antennas_first_route $antennas"
puts $file "antennas [ant::antenna_violation_count]"
puts $file "drc_markers $drc"
puts $file "wiring_faults $wiring_faults"
puts $file "new_cells [llength $new]"
puts $file "start_cells_resized [llength $resized]"
puts $file "start_cells_removed [llength $removed]"
puts $file "cell_area_um2 [format %.1f [stage_area]]"
close $file
if {$drc || ($wiring_faults ne "unchecked" && $wiring_faults)} {
  error "route: $drc router markers and $wiring_faults wiring faults, see $out_dir/drc.rpt"
}
if {[ant::antenna_violation_count]} {
  error "route: [ant::antenna_violation_count] antenna violations, see $out_dir/antennas.rpt"
}
check_modes route
