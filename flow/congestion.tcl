source flow/settings.tcl
source flow/backend_settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/finish/$top.def
set_thread_count $thread_count

# the routed wires are taken off, so that the global router sees the final placement alone
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build_dir/finish/congestion.rpt

# the heat map is filled only in a session with the GUI, which runs offscreen here
gui::dump_heatmap Routing $build_dir/finish/congestion.csv
exit
