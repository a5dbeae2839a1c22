source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl
source eco/eco1/settings.tcl
source eco/eco1/procs.tcl

set ::clock_tree_built 1
load_corners $netlist_db {slow}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/place
file mkdir $out_dir

# fill comes out here and goes back before the detailed route
set fill_removed 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fill_removed
  }
}
remove_fillers

set start [read_start_cells]
lassign [compare_start $start] new moved resized removed
if {[llength $moved] || [llength $resized]} {
  error "place: the netlist moved [llength $moved] and resized [llength $resized] start cells"
}
if {![llength $new]} {
  error "place: the netlist adds no cell"
}

# New cells take the start's form of name, brackets escaped. A bare bracket in a DEF name reads back in OpenROAD
# as another name than the one in the SPEF, whose parasitics are then lost.
set renamed 0
foreach inst $new {
  set name [$inst getName]
  set escaped [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
  if {$escaped ne $name} {
    if {[$block findInst $escaped] ne "NULL" || ![$inst rename $escaped]} {
      error "place: cannot rename $name to $escaped"
    }
    incr renamed
  }
}

# A net may not take the name of a cell, which Verilog readers refuse.
set nets_renamed 0
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$block findInst [$net getName]] eq "NULL"} {
      continue
    }
    set name [$net getName]_net
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL" || ![$net rename $name]} {
      error "place: cannot rename net [$net getName] to $name"
    }
    incr nets_renamed
  }
}

# Each new cell goes to the centre of the pins that it shares nets with, new cells among them, so chains of new
# cells spread out between the start cells that they join. Clock, reset, scan and wide nets do not pull.
set weak_pins {CLK RESET_B SCE SCD}
set pull_pins_max 32
set target [dict create]
set pulls [dict create]
set core [$block getCoreArea]
foreach inst $new {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in $weak_pins} {
      continue
    }
    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $others] + [llength [$net getBTerms]] > $pull_pins_max} {
      continue
    }
    lappend nets [list $others [$net getBTerms]]
  }
  dict set pulls $inst $nets
  lassign [$inst getLocation] x y
  if {$x <= [$core xMin] || $y <= [$core yMin]} {
    lassign [$core ll] x y
  }
  dict set target $inst [list $x $y]
}
set new_set [dict create]
foreach inst $new {
  dict set new_set $inst 1
}
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::new_set $inst]} {
    return [dict get $::target $inst]
  }
  iterm_place $iterm
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pull [dict get $pulls $inst] {
      lassign $pull others bterms
      set places [lmap iterm $others { pin_place $iterm }]
      foreach bterm $bterms {
        lassign [$bterm getFirstPinLocation] ok px py
        if {$ok} {
          lappend places [list $px $py]
        }
      }
      if {![llength $places]} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
      }
      set sum_x [expr {$sum_x + $x / [llength $places]}]
      set sum_y [expr {$sum_y + $y / [llength $places]}]
      incr count
    }
    if {$count} {
      dict set target $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}

# the cell's origin goes where its centre should be, inside the core
foreach inst $new {
  lassign [dict get $target $inst] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  dict set target $inst [list $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
legalize_new $new
global_connect
check_placement

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "place: $unplaced cells unplaced"
}
check_start_places $start place

# how far legalizing took each new cell from its target
set file [open $out_dir/new_cells.tsv w]
puts $file [join {cell master x_um y_um target_x_um target_y_um moved_um} \t]
set moves {}
set area 0.0
foreach inst $new {
  lassign [$inst getLocation] x y
  lassign [dict get $target $inst] tx ty
  set move [microns [distance [list $x $y] [list $tx $ty]]]
  lappend moves $move
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  puts $file [join [list [$inst getName] [$master getName] [microns $x] [microns $y] [microns $tx] [microns $ty] \
    [format %.2f $move]] \t]
}
close $file
set file [open $out_dir/removed_cells.txt w]
puts $file [join $removed \n]
close $file

set new_flops [llength [clock_iterms $new]]
set file [open $out_dir/summary.txt w]
puts $file "fill_removed $fill_removed"
puts $file "start_cells_removed [llength $removed]"
puts $file "start_cells_moved 0"
puts $file "new_cells [llength $new]"
puts $file "new_flops $new_flops"
puts $file "new_cells_renamed $renamed"
puts $file "nets_renamed $nets_renamed"
puts $file "new_cell_area_um2 [format %.1f $area]"
puts $file "legalizing_move_max_um [format %.2f [tcl::mathfunc::max {*}$moves]]"
puts $file "legalizing_move_median_um [format %.2f [median $moves]]"
close $file
save_stage place
