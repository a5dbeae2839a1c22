source flow/settings.tcl
source flow/load.tcl

read_db $build_dir/place/$top.odb

save_stage spare_cells
