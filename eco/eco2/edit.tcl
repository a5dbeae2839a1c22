source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl
source eco/eco2/settings.tcl
source eco/eco2/procs.tcl
source eco/eco2/timing.tcl

set ::clock_tree_built 1
load_modes $start_db {slow fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/edit
file mkdir $out_dir

set cells_before [llength [$block getInsts]]
set edits [plan_edits]
set changed [apply_edits $edits]
if {[llength [$block getInsts]] != $cells_before} {
  eco_error "the edit added or removed cells"
}

# timing before routing: the release's extracted parasitics on every net that kept its pins, placement
# estimates on the changed nets
eco_parasitics $out_dir $changed
set paths [new_paths]
set file [open $out_dir/timing_before.tsv w]
write_path_slacks $file $paths
close $file

# a scan hop short of hold takes the reserved delay of the flip-flop's cluster
set delays [reserve_delays $paths]
if {[llength $delays]} {
  set changed [lsort -unique [concat $changed [apply_edits $delays]]]
  eco_parasitics $out_dir $changed
}
set file [open $out_dir/timing.tsv w]
set worst [write_path_slacks $file [new_paths]]
close $file

save_stage edit
write_verilog -remove_cells [get_lib_cells -quiet {*/sg13g2_fill_* */sg13g2_decap_*}] $out_dir/$top.v
write_used $out_dir/spares_used.tsv
write_chains $out_dir/chains.txt
set file [open $out_dir/edits.txt w]
foreach edit [concat $edits $delays] {
  lassign $edit action inst pin net
  puts $file [string trim "$action [$inst getName] $pin [expr {[string match {_*_p_odb__dbNet} $net] ? [$net getName] : $net}]"]
}
close $file
set file [open $out_dir/changed_nets.txt w]
puts $file [join [lsort [lmap net $changed { $net getName }]] \n]
close $file
set file [open $out_dir/equivalence_names.txt w]
foreach entry $::used {
  puts $file "keep [lindex $entry 1]"
}
puts $file "register [lindex [lsearch -inline -index 3 -all $::used $::new_register] 0 1] $::new_register"
close $file

set file [open $out_dir/summary.txt w]
foreach {key value} [concat $::flag_choice $::status_choice] {
  puts $file "$key $value"
}
puts $file "spares_used [llength $::used]"
puts $file "clusters_used [llength [lsort -unique [lmap entry $::used { lindex $entry 0 }]]]"
puts $file "nets_changed [llength $changed]"
puts $file "reserved_delays_used [expr {[llength $delays] ? 1 : 0}]"
puts $file "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
foreach {scene slack} $worst {
  puts $file "new_paths_${scene}_ns [format %.3f $slack]"
}
close $file
foreach {scene slack} $worst {
  if {$slack < 0} {
    eco_error "a new path or a sink of the leaf misses in $scene by [format %.3f $slack] ns before routing"
  }
}
