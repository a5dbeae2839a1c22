source flow/settings.tcl
source flow/load.tcl

read_db $build_dir/scan_stitch/$top.odb

save_stage ties
