source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl

# Port budgets follow the tree from here on, so the constraints are read again with the tree built.
set ::clock_tree_built 1
load_corners $build_dir/schedule/$top.odb {slow fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/cts_repair
file mkdir $out_dir
estimate_parasitics -placement

set file [open $out_dir/before.txt w]
timing_summary $file {slow fast}
close $file

# The buffering from placement strings the reset and tie nets in long chains, one of them 2.5 mm from a
# tie cell on a single buf_1, and the shift mode times the reset from its pin through the whole chain. Their
# buffers go, but for those at the ports, every tied pin gets a tie cell of its own, and repair_design buffers
# the reset nets as trees.
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}
set chained [dict create]
foreach pin [all_registers -async_pins] {
  set iterm [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  set iterm [$iterm findITerm [get_property $pin lib_pin_name]]
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    if {[dict exists $chained [$inst getName]] || ($input ne "NULL" && [llength [$input getBTerms]])} {
      break
    }
    dict set chained [$inst getName] 1
    set iterm [$inst findITerm A]
  }
}
if {[dict size $chained]} {
  remove_buffers [dict keys $chained]
}
foreach tie {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout -separation 1 */$tie
}
puts "reset and tie nets: [dict size $chained] buffers removed"

# setup at the slow corner
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
run_hook failing_paths $out_dir/failing_paths.tsv

# Hold with both corners active: the SRAM input hold binds at the slow corner, and the SRAM hold grows more from
# the fast corner to the slow one than the cells' delays do, so the SRAM inputs get a wider margin.
set before [lmap inst [$block getInsts] { $inst getName }]
macro_hold_margin 1
repair_timing -hold -hold_margin $hold_margin
macro_hold_margin 0
detailed_placement
check_placement
set known [dict create]
foreach name $before {
  dict set known $name 1
}
set hold_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    set master [$inst getMaster]
    lappend hold_cells "[$inst getName]\t[$master getName]"
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set file [open $out_dir/hold_cells.txt w]
puts $file [join $hold_cells \n]
close $file

estimate_parasitics -placement
set file [open $out_dir/summary.txt w]
timing_summary $file {slow fast}
puts $file "hold_cells [llength $hold_cells]"
puts $file "hold_cell_area_um2 [format %.1f $hold_area]"
puts $file "cell_area_um2 [format %.1f [stage_area]]"
close $file
report_checks -path_delay max -group_path_count 20 -format summary > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format summary > $out_dir/hold_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $out_dir/worst_path.txt
save_stage cts_repair
