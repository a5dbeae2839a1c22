source flow/settings.tcl
source flow/load.tcl

read_db $build_dir/scan_stitch/$top.odb
read_libraries
set block [ord::get_db_block]
set out_dir $build_dir/ties
file mkdir $out_dir

# Each tie cell drives eight pins at most, each within 50 um of it (Manhattan distance). The stage places them
# within 35 um, which leaves 15 um for legalization and the moves of later stages.
set tie_fanout 8
set tie_reach 35.0
set tie_masters {1 sg13g2_tiehi 0 sg13g2_tielo}
set tie_outputs {1 L_HI 0 L_LO}

proc lib_cell {inst} {
  lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0
}
proc is_tie {inst} {
  expr {[[$inst getMaster] getName] in [dict values $::tie_masters]}
}
proc is_repeater {inst} {
  set cell [lib_cell $inst]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}
proc is_inverter {inst} {
  set cell [lib_cell $inst]
  expr {$cell ne "" && [get_property $cell is_inverter]}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# constant nets from the tie cells, through buffers and inverters
set drivers {}
set queue {}
foreach inst [$block getInsts] {
  if {[is_tie $inst] && ![string match spare* [$inst getName]]} {
    lappend drivers $inst
    set net [output_net $inst]
    if {$net ne "NULL"} {
      lappend queue [list $net [string equal [[$inst getMaster] getName] [dict get $tie_masters 1]]]
    }
  }
}
set ties_before [llength $drivers]
set repeaters 0
set loads {}
set seen [dict create]
while {[llength $queue]} {
  lassign [lindex $queue 0] net value
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm $value]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match spare* [[$iterm getInst] getName]]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend drivers $inst
      incr repeaters
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {[is_inverter $inst] ? !$value : $value}]]
      }
    } else {
      lappend loads [list $iterm $value]
    }
  }
}

# where each load lies, and what kind it is
set kinds [dict create flop_resets 0 macro_pins 0 other_pins 0 ports 0]
set reset_pins [dict create]
foreach pin [all_registers -async_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  dict set reset_pins [$inst getId]/[get_property $pin lib_pin_name] 1
}
set items {0 {} 1 {}}
foreach load $loads {
  lassign $load object value
  if {[$object getObjectType] eq "dbBTerm"} {
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict incr kinds ports
  } else {
    lassign [$object getAvgXY] ok x y
    if {!$ok} {
      lassign [[$object getInst] getLocation] x y
    }
    set inst [$object getInst]
    if {[[$inst getMaster] isBlock]} {
      dict incr kinds macro_pins
    } elseif {[dict exists $reset_pins [$inst getId]/[[$object getMTerm] getName]]} {
      dict incr kinds flop_resets
    } else {
      dict incr kinds other_pins
    }
  }
  dict lappend items $value [list $object [microns $x] [microns $y]]
}

# old ties and repeaters go once their loads are off
foreach load $loads {
  [lindex $load 0] disconnect
}
set removed 0
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach inst $drivers {
    set net [output_net $inst]
    if {$net eq "NULL" || ![has_loads $net]} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    } else {
      lappend kept $inst
    }
  }
  set drivers $kept
}

# A tie cell goes to the free place nearest the centre of its pins: on a row, off the channels between macros.
set row_height [lindex [site_size] 1]
set tie_width [microns [[[ord::get_db] findMaster [dict get $tie_masters 1]] getWidth]]
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [microns [$box xMin]] [microns [$box xMax]]]]
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$keepout yMin] >= [$box yMax] || [$keepout yMax] <= [$box yMin]} {
      continue
    }
    set lx [microns [$keepout xMin]]
    set ux [microns [$keepout xMax]]
    set cut {}
    foreach span $free {
      lassign $span from to
      if {$lx > $from} {
        lappend cut [list $from [expr {min($to, $lx)}]]
      }
      if {$ux < $to} {
        lappend cut [list [expr {max($from, $ux)}] $to]
      }
    }
    set free $cut
  }
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  foreach span $free {
    lassign $span from to
    if {$to - $from >= $tie_width} {
      lappend spans [list $y [expr {$from + $tie_width / 2}] [expr {$to - $tie_width / 2}]]
    }
  }
}
proc free_place {x y} {
  set best ""
  foreach span $::spans {
    lassign $span row_y from to
    set px [expr {min(max($x, $from), $to)}]
    set distance [expr {abs($px - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $row_y]
    }
  }
  if {$best eq ""} {
    error "ties: no row to place a tie cell on"
  }
  lrange $best 1 2
}

# Parts are cut across their longer side until each holds eight pins at most, all within reach of the free place
# nearest its centre. The cut follows the count of ties each side needs, so most parts are full.
proc extent {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc tie_place {items} {
  lassign [extent $items] lx ly ux uy
  free_place [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
}
proc reach {items x y} {
  tcl::mathfunc::max {*}[lmap item $items { expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)} }]
}
proc parts {items} {
  set count [llength $items]
  if {$count <= $::tie_fanout && ($count == 1 || [reach $items {*}[tie_place $items]] <= $::tie_reach)} {
    return [list $items]
  }
  lassign [extent $items] lx ly ux uy
  set sorted [lsort -real -index [expr {$ux - $lx >= $uy - $ly ? 1 : 2}] $items]
  set needed [expr {max(2, ($count + $::tie_fanout - 1) / $::tie_fanout)}]
  set cut [expr {max(1, round($count * double($needed / 2) / $needed))}]
  list {*}[parts [lrange $sorted 0 [expr {$cut - 1}]]] {*}[parts [lrange $sorted $cut end]]
}

# a new tie cell for each part
set ties 0
set reach 0.0
set fanout 0
foreach value {1 0} {
  if {![llength [dict get $items $value]]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $tie_masters $value]]
  foreach part [parts [dict get $items $value]] {
    lassign [tie_place $part] x y
    set inst [odb::dbInst_create $block $master tie_$ties]
    $inst setLocation [ord::microns_to_dbu [expr {$x - $tie_width / 2}]] [ord::microns_to_dbu [expr {$y - $row_height / 2}]]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block const_$ties]
    [$inst findITerm [dict get $tie_outputs $value]] connect $net
    foreach item $part {
      [lindex $item 0] connect $net
    }
    set reach [expr {max($reach, [reach $part $x $y])}]
    set fanout [expr {max($fanout, [llength $part])}]
    # repair must leave these nets as they are: a buffer or a split would undo the limits above
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties
  }
}

global_connect

set file [open $out_dir/summary.txt w]
puts $file "ties_before $ties_before"
puts $file "ties_after $ties"
puts $file "repeaters_removed $repeaters"
puts $file "cells_removed $removed"
dict for {kind count} $kinds {
  puts $file "tied_$kind $count"
}
puts $file "tie_fanout_max $fanout"
puts $file "tie_reach_max_um [format %.1f $reach]"
close $file
puts "ties: $ties_before tie cells and $repeaters repeaters on constant nets replaced by $ties tie cells"

save_stage ties
