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
# second pass lets the logic between them and the rest of the band settle around them. The moved registers are
# dealt over the rows of a band along that edge in the order of their places, because stacked on one line they
# overfill it, and legalization then takes them far out again.
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu [lindex [site_size] 1]]
set band_rows [expr {max(1, int(([ord::microns_to_dbu $collar_depth] - 2 * [ord::microns_to_dbu $collar_margin]) / $row_height))}]
set margin [ord::microns_to_dbu [expr {[info exists collar_inset] ? $collar_inset : $collar_margin}]]
set held {}
foreach region [bist_regions] {
  lassign $region name prefix lx ly ux uy
  set members 0
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr members
    lassign [$inst getLocation] x y
    lappend moved [list $inst $x $y]
  }
  if {!$members} {
    error "global placement: no cell under $prefix"
  }
  set count 0
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $moved]] {
    lassign $item inst x y
    set box [$inst getBBox]
    set step [expr {($count % $band_rows) * $row_height}]
    if {$x < $lx + $margin} {
      set x [expr {$lx + $margin + $step}]
    } elseif {$x > $ux - $margin - [$box getDX]} {
      set x [expr {$ux - $margin - [$box getDX] - $step}]
    }
    if {$y < $ly + $margin} {
      set y [expr {$ly + $margin + $step}]
    } elseif {$y > $uy - $margin - [$box getDY]} {
      set y [expr {$uy - $margin - [$box getDY] - $step}]
    }
    if {[list $x $y] ne [$inst getLocation]} {
      $inst setLocation $x $y
      incr count
    }
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  puts "global placement: $count of $members cells of $name moved into ([microns $lx] [microns $ly]) ([microns $ux] [microns $uy]) um"
}
global_placement -timing_driven -density $place_density -incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}
unset_dont_touch [get_nets -hierarchical *.meta]
save_stage global_place
