source flow/settings.tcl
source flow/load.tcl

set eco_dir [expr {[info exists ::env(ECO1_BUILD)] ? $::env(ECO1_BUILD) : "build/${top}_eco1"}]
set out_dir $eco_dir/netlist
file mkdir $out_dir
read_db $build_dir/finish/$top.odb
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]

# edit list
set file [open $eco_dir/changes/edits.txt]
set edits [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "netlist: no instance $name"
  }
  return $inst
}

proc make_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [odb_name $name]]
  }
  return $net
}

proc driven_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "netlist: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [make_net eco1_[$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# an input port reaches the logic through its port buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "netlist: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    set cell [lindex [get_lib_cells -quiet */[[$buffer getMaster] getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      return [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

set ties 0
set tie_cells {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
proc tie_net {value} {
  lassign [dict get $::tie_cells $value] master pin
  set name eco1_tie$::ties
  incr ::ties
  set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set net [make_net $name]
  [$tie findITerm $pin] connect $net
  lappend ::added $tie
  return $net
}

proc source_net {words} {
  set words [lassign $words kind]
  switch $kind {
    net { return [make_net [lindex $words 0]] }
    output { return [driven_net [find_inst [lindex $words 0]] [lindex $words 1]] }
    port { return [port_net [lindex $words 0]] }
    tie { return [tie_net [lindex $words 0]] }
  }
  error "netlist: cannot connect to $kind $words"
}

# new registers as scan flops, and the cells of the copied cones
set added {}
set new_registers {}
set groups [dict create]
foreach edit $edits {
  switch [lindex $edit 0] {
    group {
      dict set groups [lindex $edit 1] [lrange $edit 2 end]
    }
    register {
      lassign $edit - name master group reset clock
      if {![dict exists $scan_twins $master]} {
        error "netlist: no scan flop for $master"
      }
      set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
      if {$inst eq "NULL"} {
        error "netlist: cannot add $name"
      }
      lappend added $inst
      lappend new_registers [list $inst $group $reset $clock]
    }
    cell {
      lassign $edit - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "netlist: cannot add $name ($master)"
      }
      lappend added $inst
    }
  }
}

# data pins, and the changed pins of the released registers
set cut_nets {}
set touched [dict create]
foreach edit $edits {
  set words [lassign $edit kind name pin]
  if {$kind ni {connect reconnect}} {
    continue
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "netlist: $name has no pin $pin"
  }
  if {$kind eq "reconnect"} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend cut_nets [$old getName]
      dict set touched [$old getName] 1
    }
    $iterm disconnect
  }
  set net [source_net $words]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# The cells of the released design are fixed points. Each new cell goes to the mean of the cells that drive
# its inputs and load its outputs, found again until the places settle.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set neighbours [dict create]
foreach inst $added {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ([$iterm isOutputSignal] || [$other isOutputSignal])} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] $others
}
set places [dict create]
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      set other_name [$other getName]
      if {[dict exists $is_new $other_name]} {
        if {![dict exists $places $other_name]} {
          continue
        }
        lassign [dict get $places $other_name] x y
      } else {
        lassign [centre $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# On the site grid, in the row's orientation, inside the core and outside the macros and their halos. A cell
# whose mean falls on a macro goes to the nearest side of it.
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
lassign [site_size] site_width site_height
set site_width [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set site_height [expr {round($site_height * [$block getDbUnitsPerMicron])}]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc put {inst x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $sides] 0] - x y
    }
  }
  set core [$::block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, round($x - $width / 2.0)))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $::site_width * $::site_width}]
  set y [expr {max([$core yMin], min([$core yMax] - $::site_height, round($y - $::site_height / 2.0)))}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $::site_height * $::site_height}]
  if {[dict exists $::row_orients $y]} {
    $inst setOrient [dict get $::row_orients $y]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    error "netlist: [$inst getName] connects to nothing placed"
  }
  put $inst {*}[dict get $places [$inst getName]]
}

# A new register takes its clock, reset and scan enable from the nearest register of the released design on the
# same clock and reset, so the placement stage finds a leaf of the right tree next to it. Its scan input loops
# back from its output until the chains are stitched.
set flops [dict create]
set leaf_nets [dict create]
foreach entry $new_registers {
  lassign $entry inst group reset clock
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach name [dict get $groups $group] {
    set other [find_inst $name]
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  foreach pin {CLK SCE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lassign [split $reset :] reset_pin reset_source
  if {$reset_source eq "like"} {
    set net [[$best findITerm $reset_pin] getNet]
    dict set touched [$net getName] 1
    [$inst findITerm $reset_pin] connect $net
  } elseif {$reset_source ne ""} {
    set net [tie_net [string range $reset_source 3 end]]
    put [[$net getFirstOutput] getInst] $x $y
    [$inst findITerm $reset_pin] connect $net
  }
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict incr flops $clock
  dict set leaf_nets [[$best findITerm CLK] getNet] 1
}

# Dead logic goes from the cut nets back: a cell whose outputs drive nothing but antenna diodes. Registers,
# macros, clock gates, port buffers, clock, reset and schedule cells, and physical cells stay.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
      lappend found $iterm
    }
  }
  return $found
}
proc keeps {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 1
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq "" || [get_property $cell is_sequential]} {
    return 1
  }
  foreach pattern {clkbuf* clkload* sched* tree_delay* reset_tree*} {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ([llength [$net getBTerms]] || [$net getSigType] eq "CLOCK")} {
      return 1
    }
  }
  return 0
}
set removed [dict create]
set queue $cut_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [keeps [$driver getInst]]} {
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [llength [loads [$iterm getNet]]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
      } else {
        lappend inputs [$other getName]
      }
    }
    dict incr removed [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    foreach other $outputs {
      foreach iterm [$other getITerms] {
        $iterm disconnect
      }
      dict unset touched [$other getName]
      odb::dbNet_destroy $other
    }
    foreach input $inputs {
      dict set touched $input 1
      lappend queue $input
    }
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# every pin of a new cell on a net with one driver and a load
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "netlist: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
    set drivers [llength [lsearch -all [lmap other [$net getITerms] { $other isOutputSignal }] 1]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    if {$drivers != 1 || ![llength [loads $net]] && ![llength [$net getBTerms]]} {
      error "netlist: net [$net getName] of [$inst getName] has $drivers drivers and [llength [loads $net]] loads"
    }
  }
}

write_db $out_dir/$top.odb
write_def $out_dir/$top.def
write_verilog -remove_cells [get_lib_cells -quiet {*/sg13g2_fill_* */sg13g2_decap_*}] $out_dir/$top.v

# nets whose pins changed, for the router
set file [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file

set added_by_master [dict create]
foreach inst $added {
  dict incr added_by_master [[$inst getMaster] getName]
}
set file [open $out_dir/summary.txt w]
puts $file "cells_added [llength $added]"
puts $file "cells_removed [tcl::mathop::+ 0 {*}[dict values $removed]]"
puts $file "registers_added [llength $new_registers]"
foreach {master count} [lsort -stride 2 $added_by_master] {
  puts $file "added $master $count"
}
foreach {master count} [lsort -stride 2 $removed] {
  puts $file "removed $master $count"
}
dict for {clock count} $flops {
  puts $file "flops $clock $count"
}
puts $file "clock_nets [dict size $leaf_nets]"
puts $file "touched_nets [dict size $touched]"
close $file
