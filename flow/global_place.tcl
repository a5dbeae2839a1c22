source flow/settings.tcl
source flow/load.tcl

load_stage $build_dir/power_grid/$top.odb
set_thread_count $thread_count
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use [get_lib_cells -quiet $dont_use_cells]

global_placement -timing_driven -density $place_density
save_stage global_place
