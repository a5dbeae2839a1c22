source flow/settings.tcl
source flow/load.tcl
source flow/bist_regions.tcl

load_stage $build_dir/power_grid/$top.odb
set_thread_count $thread_count
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use [get_lib_cells -quiet $dont_use_cells]

# Timing-driven placement buffers long nets, and it once put a buffer between the two stages of the core reset
# synchronizer, which the scan stitch then refuses. Each first stage keeps its single wire to the next.
set_dont_touch [get_nets -hierarchical *.meta]
global_placement -timing_driven -density $place_density

# The self-test's collars go beside their macro's pin edge and the sequencer into the centre column. The placer's
# regions act as fences here, which would push the function's own cells out of those boxes, so the boxes are kept
# by hand: each register outside its box is moved across the nearest edge, a margin inside, and held there while a
# second pass lets the logic between them and the rest of the band settle around them. Each moved register takes
# the free place nearest its target on a row of the box, beside the box's other registers and not on them: piled
# on one place, as moving alone leaves the registers of a corner, they overfill it, legalization spreads them far
# out of the box again, and the rows around the pile overflow at global route.
set block [ord::get_db_block]
lassign [site_size] site_width row_height
set site_width [ord::microns_to_dbu $site_width]
set row_height [ord::microns_to_dbu $row_height]
set core_ly [[$block getCoreArea] yMin]
set core_lx [[$block getCoreArea] xMin]
set margin [ord::microns_to_dbu [expr {[info exists collar_inset] ? $collar_inset : $collar_margin}]]

# the left end of the gap nearest x on a row, for a cell of width dx between lo and hi; the row's taken spans are
# a sorted list of {from to}, and the result is {x distance}, or {} where no gap is wide enough
proc nearest_gap {spans x dx lo hi} {
  set best {}
  set from $lo
  foreach span [concat $spans [list [list $hi $hi]]] {
    lassign $span taken_from taken_to
    set gap_to [expr {min($taken_from, $hi)}]
    if {$gap_to - $from >= $dx} {
      set at [expr {min(max($x, $from), $gap_to - $dx)}]
      set distance [expr {abs($at - $x)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $at $distance]
      }
    }
    set from [expr {max($from, $taken_to)}]
  }
  return $best
}

set held {}
foreach region [bist_regions] {
  lassign $region name prefix lx ly ux uy
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "global placement: no cell under $prefix"
  }
  # the rows of the box, a margin inside it, each with the spans that registers take
  set first_row [expr {int(ceil(double($ly + $margin - $core_ly) / $row_height))}]
  set last_row [expr {int(floor(double($uy - $margin - $row_height - $core_ly) / $row_height))}]
  if {$last_row < $first_row} {
    error "global placement: no row inside the box of $name"
  }
  set spans [dict create]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    dict set spans $row {}
  }
  set inner_lx [expr {$lx + $margin}]
  set inner_ux [expr {$ux - $margin}]
  set moving {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set dx [[$inst getMaster] getWidth]
    set row [expr {int(round(double($y - $core_ly) / $row_height))}]
    if {$x >= $inner_lx && $x + $dx <= $inner_ux && $row >= $first_row && $row <= $last_row} {
      dict set spans $row [lsort -integer -index 0 [concat [dict get $spans $row] [list [list $x [expr {$x + $dx}]]]]]
    } else {
      lappend moving [list $inst $x $y]
    }
  }
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $moving]] {
    lassign $item inst x y
    set dx [[$inst getMaster] getWidth]
    set tx [expr {min(max($x, $inner_lx), $inner_ux - $dx)}]
    set ty [expr {min(max($y, $core_ly + $first_row * $row_height), $core_ly + $last_row * $row_height)}]
    set best {}
    dict for {row taken} $spans {
      set gap [nearest_gap $taken $tx $dx $inner_lx $inner_ux]
      if {$gap eq ""} {
        continue
      }
      lassign $gap at distance
      set cost [expr {$distance + abs($core_ly + $row * $row_height - $ty)}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $row $at $cost]
      }
    }
    if {$best eq ""} {
      error "global placement: no free place inside the box of $name for [$inst getName]"
    }
    lassign $best row at
    set at [expr {$core_lx + int(ceil(double($at - $core_lx) / $site_width)) * $site_width}]
    dict set spans $row [lsort -integer -index 0 [concat [dict get $spans $row] [list [list $at [expr {$at + $dx}]]]]]
    $inst setLocation $at [expr {$core_ly + $row * $row_height}]
  }
  foreach inst $members {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  puts "global placement: [llength $moving] of [llength $members] cells of $name moved into ([microns $lx] [microns $ly]) ([microns $ux] [microns $uy]) um"
}
global_placement -timing_driven -density $place_density -incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}
unset_dont_touch [get_nets -hierarchical *.meta]
save_stage global_place
