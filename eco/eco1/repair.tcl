source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl
source eco/eco1/settings.tcl
source eco/eco1/procs.tcl

set ::clock_tree_built 1
load_modes $build_dir/scan/$top.odb {slow fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/repair
file mkdir $out_dir
estimate_parasitics -placement
set before_figures [scene_figures]

# Start cells keep their places and sizes: the repairs buffer and size the new cells and their nets only, and
# neither move nor resize a start cell, nor swap its pins.
set start [read_start_cells]
set removed_before [lindex [compare_start $start] 3]
set held [hold_start $start]
set before [lmap inst [$block getInsts] { $inst getName }]

# setup at the slow corner
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  {*}[run_hook repair_in_place]
run_hook failing_paths $out_dir/failing_paths.tsv

# hold with every scene active, the SRAM inputs with a wider margin as in the released repair
macro_hold_margin 1
repair_timing -hold -hold_margin $hold_margin {*}[run_hook repair_in_place]
macro_hold_margin 0

release_start $held
lassign [compare_start $start] new moved resized removed
if {[llength $removed] > [llength $removed_before]} {
  error "repair: [expr {[llength $removed] - [llength $removed_before]}] start cells removed"
}
legalize_new $new
check_placement
check_start_places $start repair

set added [added_since $before]
set file [open $out_dir/cells_added.tsv w]
foreach inst $added {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $file

estimate_parasitics -placement
set after_figures [scene_figures]
set file [open $out_dir/timing.tsv w]
write_scene_table $file $before_figures $after_figures
close $file
set file [open $out_dir/summary.txt w]
timing_summary $file $scenes
puts $file "cells_added [llength $added]"
puts $file "hold_cells_added [llength [lsearch -all -glob [lmap inst $added { $inst getName }] hold*]]"
puts $file "new_cells [llength $new]"
puts $file "start_cells_resized [llength $resized]"
puts $file "max_slew_violations [sta::max_slew_violation_count]"
puts $file "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $file "max_fanout_violations [sta::max_fanout_violation_count]"
puts $file "cell_area_um2 [format %.1f [stage_area]]"
close $file
report_checks -path_delay max -group_path_count 20 -format summary > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format summary > $out_dir/hold_paths.txt
report_checks -scene shift_slow -path_delay max -group_path_count 20 -format summary > $out_dir/shift_setup_paths.txt
report_checks -scene shift_fast -path_delay min -group_path_count 20 -format summary > $out_dir/shift_hold_paths.txt
check_modes repair
save_stage repair
