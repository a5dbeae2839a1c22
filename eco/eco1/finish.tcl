source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source eco/eco1/settings.tcl
source eco/eco1/procs.tcl

set ::clock_tree_built 1
load_modes $build_dir/route/$top.odb {slow typ fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/finish
file mkdir $out_dir

check_placement
set wiring_faults [run_hook wiring_faults]
if {$wiring_faults eq ""} {
  set wiring_faults unchecked
}

# Verilog readers refuse a net that shares its name with a cell
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "finish: net [$net getName] shares its name with a cell"
  }
}
# the router's own check of the finished layout where the tool has one, else the route stage's report
if {[run_hook route_check $out_dir/drc.rpt] eq ""} {
  file copy -force $build_dir/route/drc.rpt $out_dir/drc.rpt
}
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

# the sharpest clock edge that sign-off allows, at the register clock pins at the typical corner
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin typ]
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_slew_pin [get_full_name $pin]
  }
}

# the ECO against the released layout: cells added, removed, resized and moved
set start [read_start_cells]
lassign [compare_start $start] new moved resized removed
set file [open $out_dir/eco_cells.tsv w]
puts $file [join {cell master change} \t]
foreach inst $new {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]\tadded"
}
foreach inst $resized {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]\tresized"
}
foreach inst $moved {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]\tmoved"
}
foreach name $removed {
  puts $file "$name\t[lindex [dict get $start $name] 0]\tremoved"
}
close $file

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
puts $file "cells_added [llength $new]"
puts $file "cells_removed [llength $removed]"
puts $file "cells_resized [llength $resized]"
puts $file "cells_moved [llength $moved]"
puts $file "cell_area_um2 [format %.1f [stage_area]]"
puts $file "fill_area_um2 [format %.1f $fill_area]"
puts $file "core_area_um2 [format %.1f [expr {[microns [$core dx]] * [microns [$core dy]]}]]"
puts $file "drc_markers [markers $out_dir/drc.rpt]"
puts $file "wiring_faults $wiring_faults"
puts $file "antennas $antennas"
puts $file "max_slew_violations [sta::max_slew_violation_count]"
puts $file "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $file "max_fanout_violations [sta::max_fanout_violation_count]"
puts $file "clock_slew_typ_ns [format %.3f $clock_slew]"
close $file
if {$clock_slew > $clock_slew_max} {
  error "finish: clock slew [format %.3f $clock_slew] ns at $clock_slew_pin, over $clock_slew_max ns"
}
if {[llength $moved]} {
  error "finish: [llength $moved] start cells moved"
}
check_modes finish
