source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl

# Port budgets follow the tree from here on, so the constraints are read again with the tree built.
set ::clock_tree_built 1
load_modes $build_dir/schedule/$top.odb {slow fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/cts_repair
file mkdir $out_dir
estimate_parasitics -placement

set file [open $out_dir/before.txt w]
timing_summary $file $scenes
close $file

# Tie cells keep the places that placement gave them: the legalization after repair had moved one 12 um,
# beyond the 50 um that a tie cell may lie from its pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    $inst setPlacementStatus FIRM
  }
}

# The placement's repairs leave the reset nets as chains of buffers and inverter pairs, one of them 2.5 mm long.
# In shift the reset reaches the registers from its pin through twenty cells of such chains, on the way to the
# bypass multiplexer and behind it. Every reset pin, and every load of a reset port, goes back onto the net at the
# head of its chain (never behind a port buffer), the emptied repeaters go, and each reset net is buffered anew as
# one tree. A reset pin held high hangs on a tie cell of the ties stage, which ends its chain at once.
proc is_inverter {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_inverter]}
}

set targets [lmap pin [all_registers -async_pins] {
  [$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]
}]
set reset_ports {rst_core_n apb_presetn}
foreach port $reset_ports {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $net] {
      if {[is_repeater [$iterm getInst]]} {
        set output [[[$iterm getInst] findITerm [expr {[is_inverter [$iterm getInst]] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend targets $iterm
      }
    }
  }
}

set chained [dict create]
set heads [dict create]
set moved 0
foreach iterm $targets {
  set net [$iterm getNet]
  set head $net
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch] || ![is_repeater [$driver getInst]]} {
      break
    }
    set repeater [$driver getInst]
    set input [[$repeater findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]]} {
      break
    }
    dict set chained [$repeater getName] $repeater
    if {[is_inverter $repeater]} {
      set inverted [expr {!$inverted}]
    }
    set net $input
    if {!$inverted} {
      set head $net
    }
  }
  dict set heads [$head getName] $head
  if {$head ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $head
    incr moved
  }
}

# repeaters left without loads, from the leaves up
set removed 0
set found 1
while {$found} {
  set found 0
  dict for {name repeater} $chained {
    set output [[$repeater findITerm [expr {[is_inverter $repeater] ? "Y" : "X"}]] getNet]
    if {$output eq "NULL" || (![llength [loads $output]] && ![llength [$output getBTerms]])} {
      odb::dbInst_destroy $repeater
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      dict unset chained $name
      incr removed
      set found 1
    }
  }
}

# A reset tree is built from the pins up. The loads are halved across the longer side of their box until each
# part holds eight at most, a buffer in the middle of each part drives it, and the same is done with those
# buffers until the head drives eight at most.
proc halves {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}
proc parts {items} {
  if {[llength $items] <= $::reset_fanout} {
    return [list $items]
  }
  lassign [halves $items] first second
  list {*}[parts $first] {*}[parts $second]
}
proc reset_tree {items name} {
  set level 0
  while {[llength $items] > $::reset_fanout} {
    set cell [expr {$level ? $::reset_tree_buffer : $::reset_leaf_buffer}]
    set inputs {}
    foreach part [parts $items] {
      set xs [lmap item $part { lindex $item 1 }]
      set ys [lmap item $part { lindex $item 2 }]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $part { get_pins [lindex $item 0] }] \
        -buffer_name ${name}_$level -net_name ${name}_$level -location [list $x $y]]
      lappend inputs [list [get_full_name $buffer]/A $x $y]
    }
    set items $inputs
    incr level
  }
  return $level
}
set reset_fanout 8
set reset_leaf_buffer sg13g2_buf_4
set reset_tree_buffer sg13g2_buf_8
set trees 0
dict for {name net} $heads {
  if {[llength [loads $net]] <= $reset_fanout} {
    continue
  }
  set items [lmap iterm [loads $net] {
    lassign [centre [list $iterm]] x y
    list [get_full_name [sta_pin $iterm]] [microns $x] [microns $y]
  }]
  puts "reset tree on $name: [llength $items] loads, [reset_tree $items reset_tree$trees] levels"
  incr trees
}
detailed_placement
puts "reset nets: $moved pins moved to the head of their chain, $removed repeaters removed, $trees trees"

# setup at the slow corner, then a second pass that may also restructure, so that every path keeps the margin
# that routing and extraction take
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set first_pass [worst_slack -max -scene slow]
repair_timing -setup -setup_margin $setup_margin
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

# the repairs' legalization moves tie loads too, in the band around a macro in it
if {[info exists tie_reach_placed]} {
  tie_reach_repair cts_repair $tie_reach_placed
}

estimate_parasitics -placement
set file [open $out_dir/summary.txt w]
timing_summary $file $scenes
puts $file "hold_cells [llength $hold_cells]"
puts $file "hold_cell_area_um2 [format %.1f $hold_area]"
puts $file "cell_area_um2 [format %.1f [stage_area]]"
puts $file "setup_wns_slow_first_pass_ns [format %.3f $first_pass]"
close $file
report_checks -path_delay max -group_path_count 20 -format summary > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format summary > $out_dir/hold_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $out_dir/worst_path.txt
report_checks -scene shift_slow -path_delay max -group_path_count 20 -format summary > $out_dir/shift_setup_paths.txt
report_checks -scene shift_fast -path_delay min -group_path_count 20 -format summary > $out_dir/shift_hold_paths.txt
report_checks -scene shift_slow -path_delay max -from [get_ports rst_core_n] -fields {slew cap fanout} -digits 3 \
  > $out_dir/shift_reset_path.txt
check_modes cts_repair
save_stage cts_repair
