source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl

set ::clock_tree_built 1
load_modes $build_dir/eco/$top.odb {slow typ fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/finish
file mkdir $out_dir

check_placement
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $out_dir/drc.rpt
check_antennas -report_file $out_dir/antennas.rpt
set antennas [ant::antenna_violation_count]

# layout and netlist, written before extraction drops the router's patches
save_stage finish
write_def $out_dir/$top.def
write_verilog -remove_cells [get_lib_cells -quiet {*/sg13g2_fill_* */sg13g2_decap_*}] $out_dir/$top.v

# views that the stream-out reads
set file [open $out_dir/layout_views.txt w]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  puts $file "lef $lef"
}
foreach gds [concat [list $cell_gds] $macro_gds] {
  puts $file "gds $gds"
}
puts $file "map $layer_map"
close $file

routed_parasitics $out_dir {slow typ fast}
foreach corner {slow typ fast} {
  report_checks -scene $corner -path_delay max -group_path_count 20 -format summary > $out_dir/setup_$corner.txt
  report_checks -scene $corner -path_delay min -group_path_count 20 -format summary > $out_dir/hold_$corner.txt
}
report_checks -scene slow -path_delay max -fields {slew cap fanout} -digits 3 > $out_dir/worst_path.txt
report_checks -scene shift_slow -path_delay max -group_path_count 20 -format summary > $out_dir/shift_setup_slow.txt
report_checks -scene shift_fast -path_delay min -group_path_count 20 -format summary > $out_dir/shift_hold_fast.txt
report_checks -scene shift_slow -path_delay max -from [get_ports rst_core_n] -fields {slew cap fanout} -digits 3 \
  > $out_dir/shift_reset_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.txt

set cells 0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    set fill_area [expr {$fill_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } elseif {![$master isBlock]} {
    incr cells
  }
}
set core [$block getCoreArea]
set file [open $out_dir/summary.txt w]
timing_summary $file $scenes
puts $file "placed_cells $cells"
puts $file "cell_area_um2 [format %.1f [stage_area]]"
puts $file "fill_area_um2 [format %.1f $fill_area]"
puts $file "core_area_um2 [format %.1f [expr {[microns [$core dx]] * [microns [$core dy]]}]]"
puts $file "drc_markers [markers $out_dir/drc.rpt]"
puts $file "wiring_faults $wiring_faults"
puts $file "antennas $antennas"
puts $file "max_slew_violations [sta::max_slew_violation_count]"
puts $file "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $file "max_fanout_violations [sta::max_fanout_violation_count]"
close $file
check_modes finish
