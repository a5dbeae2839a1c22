source flow/settings.tcl
source flow/load.tcl

load_stage $build_dir/ties/$top.odb
set_thread_count $thread_count
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set block [ord::get_db_block]
set out_dir $build_dir/place
file mkdir $out_dir

check_constraints $out_dir/check_setup.txt

# port buffers, then slew, load and fanout repair, which also builds the scan enable tree; setup repair follows,
# because a long wire from a capture register beside a macro to its logic in the band stays unbuffered while it
# keeps within the slew and load limits
buffer_ports -inputs -outputs

# Setup repair may take a port buffer out as one of its moves, and every signal port must keep one, so the
# buffers on the port nets are held as they are.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_apb}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers held"

estimate_parasitics -placement
repair_design
set unrepaired [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
repair_timing -setup
detailed_placement
check_placement

# legalization can take a tie cell's loads out of its reach where the band crowds around a macro in it
if {[info exists tie_reach_placed]} {
  tie_reach_repair place $tie_reach_placed
}

# every supply pin on its supply net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $expected} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# figures at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [open $out_dir/summary.txt w]
puts $summary "placed_cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "worst_slack_before_repair_ns [format %.3f [lindex $unrepaired 0]]"
puts $summary "tns_before_repair_ns [format %.3f [lindex $unrepaired 1]]"
puts $summary "worst_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary > $out_dir/paths.txt
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3 > $out_dir/worst_path.txt

save_stage place
write_def $out_dir/$top.def
write_verilog $out_dir/$top.v
