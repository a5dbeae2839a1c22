# CONGESTION_STAGE names the stage whose layout is routed again, the finished one by default
source flow/settings.tcl
source flow/backend_settings.tcl

set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "finish"}]
set out_dir $build_dir/$stage
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $out_dir/$top.def
set_thread_count $thread_count

# the band along each macro's pin edge, where the self-test's pins sit beside the function's
proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set macros [concat [dict keys $south_row] [dict keys $north_row]]
foreach {path master orient align unit} [expr {[info exists band_macros] ? $band_macros : {}}] {
  lappend macros $path
}

# a macro's pins lie on its south edge, which a mirror about the x axis turns north
set file [open $out_dir/pin_edges.tsv w]
foreach path $macros {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
      set box [$inst getBBox]
      set pins_up [expr {[$inst getOrient] in {MX R180}}]
      set edge [microns [expr {$pins_up ? [$box yMax] : [$box yMin]}]]
      set far [expr {$pins_up ? $edge + $collar_depth : $edge - $collar_depth}]
      puts $file [join [list $path [microns [$box xMin]] [expr {min($edge, $far)}] [microns [$box xMax]] \
        [expr {max($edge, $far)}]] \t]
      incr found
    }
  }
  if {!$found} {
    error "no macro under $path"
  }
}

# each pin channel between two macros over its row's height, and the clock trunk's lane across the band
proc macro_box {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro under $path"
}
foreach {edge pair patterns} $channel_pins {
  set left [macro_box [lindex $pair 0]]
  set right [macro_box [lindex $pair 1]]
  puts $file [join [list "channel [join $pair { to }]" [microns [$left xMax]] \
    [microns [expr {min([$left yMin], [$right yMin])}]] [microns [$right xMin]] \
    [microns [expr {max([$left yMax], [$right yMax])}]]] \t]
}
if {[info exists trunk_lane]} {
  set south_top [tcl::mathfunc::max {*}[lmap path [dict keys $south_row] { [macro_box $path] yMax }]]
  set north_bottom [tcl::mathfunc::min {*}[lmap path [dict keys $north_row] { [macro_box $path] yMin }]]
  puts $file [join [list "clock trunk lane" [microns [[macro_box [lindex $trunk_lane 0]] xMax]] [microns $south_top] \
    [microns [[macro_box [lindex $trunk_lane 1]] xMin]] [microns $north_bottom]] \t]
}
close $file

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
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion_map.rpt

# the heat map is filled only in a session with the GUI, which runs offscreen here
gui::dump_heatmap Routing $out_dir/congestion.csv
exit
