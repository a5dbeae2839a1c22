source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl

set ::clock_tree_built 1
load_modes $build_dir/global_route/$top.odb {slow fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/detail_route
file mkdir $out_dir

# plain fill cells before routing; decap cells break Metal1 spacing in this kit
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $out_dir/drc.rpt -verbose 1

# a second route for what antenna repair still finds
set antennas [ant::antenna_violation_count]
if {$antennas} {
  remove_fillers
  repair_antennas $diode_cell
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
}
check_antennas -report_file $out_dir/antennas.rpt

save_stage detail_route
routed_parasitics $out_dir {slow fast}

set file [open $out_dir/summary.txt w]
timing_summary $file $scenes
puts $file "antennas_first_route $antennas"
puts $file "antennas [ant::antenna_violation_count]"
puts $file "drc_markers [markers $out_dir/drc.rpt]"
puts $file "cell_area_um2 [format %.1f [stage_area]]"
close $file
