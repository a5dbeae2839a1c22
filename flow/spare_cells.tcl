source flow/settings.tcl
source flow/load.tcl

load_stage $build_dir/place/$top.odb
set_thread_count $thread_count
set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $build_dir/spare_cells
file mkdir $out_dir

# spare flops are the scan flop that most registers became
set scan_masters [dict values $scan_twins]
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    dict incr counts $master
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

# cluster contents: kind, master, count
set contents [list \
  flop $flop_master 2 \
  nand2 sg13g2_nand2_1 2 \
  nor2 sg13g2_nor2_1 2 \
  inv sg13g2_inv_1 2 \
  mux2 sg13g2_mux2_1 1 \
  a21oi sg13g2_a21oi_1 1 \
  o21ai sg13g2_o21ai_1 1 \
  xor2 sg13g2_xor2_1 1 \
  buf sg13g2_buf_4 1]
set tie_fanout 8
set flop_reach 200.0
set tie_reach 50.0

# logic band between the south and north macro rows, less the halos
proc row_boxes {row} {
  set boxes {}
  foreach {path master} $row {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
        lappend boxes [$inst getBBox]
      }
    }
  }
  if {[llength $boxes] != [llength $row] / 2} {
    error "spare cells: [llength $boxes] macros found for a row of [expr {[llength $row] / 2}]"
  }
  return $boxes
}
set south_top [tcl::mathfunc::max {*}[lmap box [row_boxes $south_row] { $box yMax }]]
set north_bottom [tcl::mathfunc::max {*}[lmap box [row_boxes $north_row] { $box yMin }]]
set core [$block getCoreArea]
set band_low [expr {[microns $south_top] + $macro_halo}]
set band_high [expr {[microns $north_bottom] - $macro_halo}]
set band_height [expr {$band_high - $band_low}]

# Rows of clusters across the band at the level's fractions of its height, each staggered by its offset in
# pitches. The north edge is taken under the shorter macros, since the band's registers reach up to there
# everywhere but under a taller one.
set core_low [microns [$core xMin]]
set pitch [expr {[microns [$core dx]] / $spare_clusters_per_row}]
set places {}
foreach {fraction offset} $spare_rows {
  for {set column 0} {$column < $spare_clusters_per_row} {incr column} {
    lappend places [list [expr {$core_low + ($column + $offset) * $pitch}] [expr {$band_low + $fraction * $band_height}]]
  }
}

# a place on a macro in the band moves beside it, past its halo, across the nearest edge
set cluster_reach 15.0
set moved_places {}
foreach place $places {
  lassign $place x y
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set lx [expr {[microns [$box xMin]] - $macro_halo - $cluster_reach}]
    set ux [expr {[microns [$box xMax]] + $macro_halo + $cluster_reach}]
    set ly [expr {[microns [$box yMin]] - $macro_halo - $cluster_reach}]
    set uy [expr {[microns [$box yMax]] + $macro_halo + $cluster_reach}]
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      set sides [list [expr {$x - $lx}] [list $lx $y] [expr {$ux - $x}] [list $ux $y] \
        [expr {$y - $ly}] [list $x $ly] [expr {$uy - $y}] [list $x $uy]]
      lassign [lsort -real -stride 2 -index 0 $sides] distance place
      lassign $place x y
      lappend moved_places "[$inst getName] [format %.1f $distance]"
    }
  }
  lappend new_places [list $x $y]
}
set places $new_places
puts "spare cells: [llength $moved_places] places moved off a macro: $moved_places"

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "spare cells: no master $name"
  }
  return $found
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# A cluster's cells are set down in short rows around its place, ties in the middle, and legalized
# afterwards. Each input goes to a tie of its own cluster. The two NAND and two NOR gates hang on a tie-high
# cell, so every cluster offers both constants to a metal-only change. The flops sit in reset with the clock low.
set row_height [lindex [site_size] 1]
set cluster_width 20.0
set clusters {}
set index 0
foreach place $places {
  set name spare$index
  set cells {}
  set high_pins {}
  set low_pins {}
  foreach {kind master_name count} $contents {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [master $master_name] ${name}_${kind}_$copy]
      lappend cells $inst
      if {$kind in {nand2 nor2}} {
        lappend high_pins {*}[input_iterms $inst]
      } else {
        lappend low_pins {*}[input_iterms $inst]
      }
    }
  }
  set ties {}
  foreach {tie_master output pins} [list sg13g2_tiehi L_HI $high_pins sg13g2_tielo L_LO $low_pins] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set tie_name ${name}_tie[llength $ties]
      set tie [odb::dbInst_create $block [master $tie_master] $tie_name]
      set net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
  }
  set order [concat [lrange $cells 0 [expr {[llength $cells] / 2 - 1}]] $ties [lrange $cells [expr {[llength $cells] / 2}] end]]

  lassign $place x y
  set rows {{}}
  set width 0.0
  foreach inst $order {
    set cell_width [microns [[$inst getMaster] getWidth]]
    if {$width + $cell_width > $cluster_width} {
      lappend rows {}
      set width 0.0
    }
    lset rows end [concat [lindex $rows end] $inst]
    set width [expr {$width + $cell_width}]
  }
  set row_y [expr {$y - [llength $rows] * $row_height / 2}]
  foreach row $rows {
    set row_x [expr {$x - $cluster_width / 2}]
    foreach inst $row {
      $inst setLocation [ord::microns_to_dbu $row_x] [ord::microns_to_dbu $row_y]
      $inst setPlacementStatus PLACED
      set row_x [expr {$row_x + [microns [[$inst getMaster] getWidth]]}]
    }
    set row_y [expr {$row_y + $row_height}]
  }
  lappend clusters [list $name [concat $cells $ties] $ties]
  incr index
}

detailed_placement
check_placement
global_connect

# Repair must leave the gates, ties and tie nets as they are. The flops stay free, because a flop under
# dont_touch stops the tree builder, and the ties' nets keep them off the clock nets.
foreach cluster $clusters {
  lassign $cluster name cells ties
  foreach inst $cells {
    if {$inst ni $ties && [[$inst getMaster] getName] eq $flop_master} {
      continue
    }
    $inst setDoNotTouch 1
  }
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# supply pins on their nets
foreach cluster $clusters {
  foreach inst [lindex $cluster 1] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $expected} {
          error "spare cells: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cluster places after legalization, and each tie's farthest pin along the routing directions
set table [open $out_dir/spares.tsv w]
puts $table "cluster\tx_um\ty_um\tcells"
set centres {}
set tie_worst 0.0
foreach cluster $clusters {
  lassign $cluster name cells ties
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [centre_of $inst] cx cy
    lappend xs $cx
    lappend ys $cy
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lappend centres [list $name $x $y]
  puts $table "$name\t[format %.2f $x]\t[format %.2f $y]\t[join [lmap inst $cells { $inst getName }] { }]"
  foreach tie $ties {
    set output [$tie findITerm [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    lassign [$output getAvgXY] found tx ty
    foreach iterm [[$output getNet] getITerms] {
      lassign [$iterm getAvgXY] found px py
      set tie_worst [expr {max($tie_worst, [microns [expr {abs($px - $tx) + abs($py - $ty)}]])}]
    }
  }
}
close $table
if {$tie_worst > $tie_reach} {
  error "spare cells: a tie lies [format %.1f $tie_worst] um from a pin it drives, over $tie_reach"
}

# farthest register from its nearest cluster
set flop_worst 0.0
set flop_worst_name ""
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] isBlock] || [string match spare* [$inst getName]]} {
    continue
  }
  incr flops
  lassign [centre_of $inst] fx fy
  set nearest Inf
  foreach centre $centres {
    lassign $centre name x y
    set nearest [expr {min($nearest, hypot($fx - $x, $fy - $y))}]
  }
  if {$nearest > $flop_worst} {
    set flop_worst $nearest
    set flop_worst_name [$inst getName]
  }
}
if {$flops == 0} {
  error "spare cells: no register found"
}
if {$flop_worst > $flop_reach} {
  error "spare cells: $flop_worst_name lies [format %.1f $flop_worst] um from the nearest cluster, over $flop_reach"
}

# areas by Liberty
proc liberty_area {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq ""} {
    error "spare cells: no Liberty cell for [[$inst getMaster] getName]"
  }
  get_property [lindex $cell 0] area
}
set spare_cells 0
set spare_area 0.0
set tie_area 0.0
foreach cluster $clusters {
  lassign $cluster name cells ties
  foreach inst $cells {
    incr spare_cells
    set spare_area [expr {$spare_area + [liberty_area $inst]}]
    if {$inst in $ties} {
      set tie_area [expr {$tie_area + [liberty_area $inst]}]
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [liberty_area $inst]}]
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary "clusters [llength $clusters]"
puts $summary "spare_cells $spare_cells"
puts $summary "flop_master $flop_master"
puts $summary "band_um [format %.2f $band_low] [format %.2f $band_high]"
puts $summary "pitch_um [format %.2f $pitch]"
puts $summary "spare_area_um2 [format %.1f $spare_area]"
puts $summary "spare_area_without_ties_um2 [format %.1f [expr {$spare_area - $tie_area}]]"
puts $summary "cluster_area_um2 [format %.1f [expr {$spare_area / [llength $clusters]}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "spare_share_pct [format %.2f [expr {100 * $spare_area / $cell_area}]]"
puts $summary "registers [expr {$flops}]"
puts $summary "worst_register_distance_um [format %.1f $flop_worst] ($flop_worst_name)"
puts $summary "worst_tie_distance_um [format %.1f $tie_worst]"
close $summary

save_stage spare_cells
