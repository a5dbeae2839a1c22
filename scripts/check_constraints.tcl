source flow/settings.tcl
source flow/load.tcl

load_stage $build_dir/place/$top.odb $::env(SDC)
check_constraints $build_dir/check_selftest/[file rootname [file tail $::env(SDC)]].txt
