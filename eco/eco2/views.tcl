source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source eco/eco2/settings.tcl

# constraints of one mode as the routed block resolves them, and for the functional mode the abstract,
# netlist and parasitics
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
load_corners $build_dir/finish/$top.odb {slow} [dict get [list func $func_sdc shift $shift_sdc] $mode]
set out_dir $build_dir/views
file mkdir $out_dir
read_spef $build_dir/finish/slow.spef
write_sdc -map_hpins $out_dir/${top}_$mode.sdc

if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  file copy -force $build_dir/finish/$top.v $out_dir/$top.v
  foreach corner {slow typ fast} {
    file copy -force $build_dir/finish/$corner.spef $out_dir/${top}_$corner.spef
  }
  file copy -force $build_dir/finish/chains.txt $out_dir/${top}_chains.txt
}
