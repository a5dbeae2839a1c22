source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl
source eco/eco2/settings.tcl
source eco/eco2/procs.tcl

set ::clock_tree_built 1
load_modes $start_db {slow typ fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/finish
file mkdir $out_dir

# wires of the release, to count the nets that the route changed
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set start_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_wires [$net getName] [wire_signature $net]
  }
}
set cells_before [llength [$block getInsts]]

# the edits that the edit stage made and that were proved, replayed inside an incremental route
set edits {}
set file [open $build_dir/edit/edits.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line " "] action inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    eco_error "no cell $inst_name"
  }
  set net $net_name
  if {$action eq "connect" && [$block findNet $net_name] ne "NULL"} {
    set net [$block findNet $net_name]
  }
  lappend edits [list $action $inst $pin $net]
}
close $file

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_report_file $out_dir/congestion.rpt
set changed [apply_edits $edits]
set new_nets [lmap net $changed { expr {[dict exists $start_wires [$net getName]] ? [continue] : $net} }]
set_net_routing -layers $eco_layers {*}[lmap net $new_nets { $net getName }]
global_route -end_incremental
if {[markers $out_dir/congestion.rpt]} {
  eco_error "global route overflow at [markers $out_dir/congestion.rpt] places, see $out_dir/congestion.rpt"
}

# antennas by metal bridges alone, since a metal-only change adds no diode
detailed_route -output_drc $out_dir/drc.rpt -bridge_antennas -verbose 1
if {[llength [$block getInsts]] != $cells_before} {
  eco_error "the route added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
check_placement
set wiring_faults [run_hook wiring_faults]
check_antennas -report_file $out_dir/antennas.rpt
set antennas [ant::antenna_violation_count]

set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
set file [open $out_dir/rerouted_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file

# layout and netlist, written before extraction drops the router's patches
save_stage finish
write_def $out_dir/$top.def
write_verilog -remove_cells [get_lib_cells -quiet {*/sg13g2_fill_* */sg13g2_decap_*}] $out_dir/$top.v
file copy -force $build_dir/edit/chains.txt $out_dir/chains.txt
file copy -force $build_dir/edit/spares_used.tsv $out_dir/spares_used.tsv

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
report_checks -scene shift_slow -path_delay max -group_path_count 20 -format summary > $out_dir/shift_setup_slow.txt
report_checks -scene shift_fast -path_delay min -group_path_count 20 -format summary > $out_dir/shift_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.txt

set file [open $out_dir/summary.txt w]
timing_summary $file $scenes
puts $file "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
puts $file "nets_changed [llength $changed]"
puts $file "nets_rerouted [llength $rerouted]"
puts $file "drc_markers [markers $out_dir/drc.rpt]"
puts $file "wiring_faults $wiring_faults"
puts $file "antennas $antennas"
puts $file "max_slew_violations [sta::max_slew_violation_count]"
puts $file "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $file "max_fanout_violations [sta::max_fanout_violation_count]"
close $file
if {[markers $out_dir/drc.rpt] || $wiring_faults || $antennas} {
  eco_error "[markers $out_dir/drc.rpt] router markers, $wiring_faults wiring faults, $antennas antenna violations"
}
check_modes route
