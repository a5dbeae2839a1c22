source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl

# the self-test runs the stage on a broken copy of its input in a folder of its own
if {[info exists ::env(ROUTE_BUILD)]} {
  set build_dir $::env(ROUTE_BUILD)
}

set ::clock_tree_built 1
load_modes $build_dir/cts_repair/$top.odb {slow fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/global_route
file mkdir $out_dir

file delete -force $out_dir/congestion.rpt

# The clock nets that drive only repeaters (the tree's levels above its leaf buffers, the delayed level and the
# schedule's feeds) run long and switch every cycle, so they get double spacing against crosstalk and lie on
# the upper layers, which the tree's range above gives them.
create_ndr -name clock_trunk -spacing $clock_trunk_spacing -width *1
set trunk_nets 0
foreach port {clk_core clk_apb} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set trunk 1
    foreach iterm [loads $net] {
      if {[is_repeater [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        set trunk 0
      }
    }
    if {$trunk} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
    }
  }
}

# The router writes its congestion report only where overflow is left: a marker for each gcell edge short of
# tracks ("violation type: Horizontal congestion", then its srcs, comment and bbox lines). A line of any other
# form stops the stage, so that a changed report never reads as no overflow.
proc overflow_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set count 0
  foreach line $lines {
    set line [string trim $line]
    if {[string match "violation type: *" $line]} {
      incr count
    } elseif {$line ne "" && ![regexp {^(srcs: |comment: |bbox = )} $line]} {
      error "global route: unparsed line in $report: $line"
    }
  }
  return $count
}

# detailed routing starts only from routes without overflow
proc check_overflow {report} {
  set overflow [overflow_markers $report]
  if {$overflow} {
    error "global route: overflow at $overflow places, see $report"
  }
}

# Detailed routing slows most where Metal2 is crowded, so the lower layers keep more of their tracks in hand.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
check_overflow $out_dir/congestion.rpt
estimate_parasitics -global_routing
set file [open $out_dir/before.txt w]
timing_summary $file $scenes
close $file

# what the routes cost, mended in place where it misses
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  global_route -start_incremental -congestion_report_file $out_dir/congestion.rpt
  repair_design
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  macro_hold_margin 1
  repair_timing -hold -hold_margin $hold_margin
  macro_hold_margin 0
  detailed_placement
  global_route -end_incremental
  check_overflow $out_dir/congestion.rpt
  estimate_parasitics -global_routing
}

# antennas by diodes, before the detailed route
set diodes [repair_antennas $diode_cell -ratio_margin 10]
detailed_placement
check_placement
run_hook failing_paths $out_dir/failing_paths.tsv

set file [open $out_dir/summary.txt w]
timing_summary $file $scenes
puts $file "congestion_markers [overflow_markers $out_dir/congestion.rpt]"
puts $file "diodes $diodes"
puts $file "clock_trunk_nets $trunk_nets"
puts $file "cell_area_um2 [format %.1f [stage_area]]"
close $file
report_checks -path_delay max -group_path_count 20 -format summary > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format summary > $out_dir/hold_paths.txt
report_checks -scene shift_slow -path_delay max -group_path_count 20 -format summary > $out_dir/shift_setup_paths.txt
report_checks -scene shift_fast -path_delay min -group_path_count 20 -format summary > $out_dir/shift_hold_paths.txt

# detailed routing starts only with timing nearly met
check_modes "global route" $route_setup_floor
save_stage global_route
write_def $out_dir/$top.def
