source flow/settings.tcl
source flow/load.tcl

load_stage $build_dir/power_grid/$top.odb
set_thread_count $thread_count
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use [get_lib_cells -quiet $dont_use_cells]

# Timing-driven placement buffers long nets, and it once put a buffer between the two stages of the core reset
# synchronizer, which the scan stitch then refuses. Each first stage keeps its single wire to the next.
set_dont_touch [get_nets -hierarchical *.meta]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets -hierarchical *.meta]
save_stage global_place
