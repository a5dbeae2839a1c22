source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl
source eco/eco2/settings.tcl
source eco/eco2/procs.tcl
source eco/eco2/timing.tcl

# the new paths and the leaf's sinks of the edit stage, timed on the routed layout of the release and of the ECO
set ::flag_choice {}
set file [open $build_dir/edit/summary.txt]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] in {leaf previous next chain}} {
    lappend ::flag_choice [lindex $line 0] [string range $line [expr {[string first " " $line] + 1}] end]
  }
}
close $file
set ::used {}
set file [open $build_dir/edit/spares_used.tsv]
gets $file
while {[gets $file line] >= 0} {
  lappend ::used [split $line \t]
}
close $file

# ROUTED_PATHS names the layout: release (1.2, where the spare flip-flop has no clock) or eco
set which $::env(ROUTED_PATHS)
set ::clock_tree_built 1
set db [dict get [list release $start_db eco $build_dir/finish/$top.odb] $which]
set spef_dir [dict get [list release $release_dir/finish eco $build_dir/finish] $which]
load_modes $db {slow fast}
stage_settings
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/$corner.spef
  read_spef -corner shift_$corner $spef_dir/$corner.spef
}
index_registers
set paths [new_paths]
if {$which eq "release"} {
  set paths [lmap entry $paths { expr {[string match "spare*" [lindex $entry 1]] ? [continue] : $entry} }]
}
set file [open $build_dir/finish/routed_paths_$which.tsv w]
write_path_slacks $file $paths
close $file
