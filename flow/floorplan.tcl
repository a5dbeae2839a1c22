source flow/settings.tcl
source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $synth_dir/$top.v
link_design $top
set block [ord::get_db_block]
file mkdir $build_dir/floorplan

# macro rows, each instance found by its path and master
proc find_macro {path master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $path.* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master under $path"
  }
  return [lindex $found 0]
}

set south_macros {}
foreach {path master} $south_row {
  lappend south_macros [find_macro $path $master]
}
set north_macros {}
foreach {path master} $north_row {
  lappend north_macros [find_macro $path $master]
}
set band_insts {}
if {[info exists band_macros]} {
  foreach {path master orient align unit} $band_macros {
    lappend band_insts [find_macro $path $master]
  }
}

# cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core from the starting utilization, a strip of the planned aspect unless the south row needs more width
lassign [site_size] site_width row_height
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set south_length [expr {(([llength $south_macros] - 1) * $channel_width)}]
foreach inst $south_macros {
  set south_length [expr {$south_length + [microns [[$inst getMaster] getWidth]]}]
}
proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-9) * $grid * 1000) / 1000.0}
}

# A level with gaps for the north row takes its width from that row as the macros fall on the site grid, and
# a strip from its aspect, unless the south row needs more.
if {[info exists north_gaps]} {
  set x [snap [expr {$die_margin_x + [lindex $north_gaps 0]}] $site_width]
  set north_x {}
  foreach inst $north_macros gap [lrange $north_gaps 1 end] {
    lappend north_x $x
    set x [snap [expr {$x + [microns [[$inst getMaster] getWidth]] + $gap}] $site_width]
  }
  set core_width [snap [expr {$x - $die_margin_x}] $site_width]
  if {$core_width > $core_width_max} {
    error "floorplan: the north row needs a core of $core_width um, over $core_width_max"
  }
} else {
  set row_width [expr {$south_length + 2 * $end_channel_width}]
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]
  if {$core_width < $row_width} {
    set core_width $row_width
  }
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts "outline from [expr {round(100 * $core_utilization)}]%: [format %.2f $core_width] x [format %.2f $core_height] um"

# after RTL freeze the outline stays as it was set, and a netlist that no longer fits it stops the flow
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
  if {($cell_area + $macro_area) / ($core_width * $core_height) > $frozen_utilization_max} {
    error "floorplan: the netlist fills more than [expr {round(100 * $frozen_utilization_max)}]% of the frozen outline"
  }
}

set core_lx $die_margin_x
set core_ly $die_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $die_margin_x}] [expr {$core_uy + $die_margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# south row, flush with the south edge, centred in the core width
set x [snap [expr {$core_lx + ($core_width - $south_length) / 2}] $site_width]
foreach inst $south_macros {
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $south_orient -exact
  set x [snap [expr {$x + [microns [[$inst getMaster] getWidth]] + $channel_width}] $site_width]
}
set row_lx [microns [[[lindex $south_macros 0] getBBox] xMin]]
set row_ux [microns [[[lindex $south_macros end] getBBox] xMax]]

proc place_north {inst x} {
  set height [microns [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$::core_uy - $height}]] -orientation $::north_orient -exact
}
if {[info exists north_gaps]} {
  foreach inst $north_macros x $north_x {
    place_north $inst $x
  }
} else {
  # north row, flush with the north edge and as long as the south row: macros west of the response table are
  # placed from the west end, the others from the east end, and the table is centred in the spare length between
  set table_index -1
  for {set i 0} {$i < [llength $north_macros]} {incr i} {
    if {[string match $table_macro.* [[lindex $north_macros $i] getName]]} {
      set table_index $i
    }
  }
  set x $row_lx
  foreach inst [lrange $north_macros 0 [expr {$table_index - 1}]] {
    place_north $inst $x
    set x [snap [expr {$x + [microns [[$inst getMaster] getWidth]] + $channel_width}] $site_width]
  }
  set gap_lx [expr {$x - $channel_width}]
  set x $row_ux
  foreach inst [lreverse [lrange $north_macros [expr {$table_index + 1}] end]] {
    set x [expr {floor(($x - [microns [[$inst getMaster] getWidth]]) / $site_width) * $site_width}]
    place_north $inst $x
    set x [expr {$x - $channel_width}]
  }
  set gap_ux [expr {$x + $channel_width}]
  set table_inst [lindex $north_macros $table_index]
  set table_width [microns [[$table_inst getMaster] getWidth]]
  set table_channel [expr {($gap_ux - $gap_lx - $table_width) / 2}]
  if {$table_channel < $table_channel_min} {
    error "floorplan: channels beside the response table are $table_channel um, under $table_channel_min"
  }
  place_north $table_inst [snap [expr {$gap_lx + $table_channel}] $site_width]
}

proc span_of {pair} {
  set boxes {}
  foreach path $pair {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
        lappend boxes [$inst getBBox]
      }
    }
  }
  if {[llength $boxes] != 2} {
    error "floorplan: no two macros under $pair"
  }
  list [microns [[lindex $boxes 0] xMax]] [microns [[lindex $boxes 1] xMin]]
}
set lanes {}
foreach pair [expr {[info exists band_clear_of] ? $band_clear_of : {}}] {
  lappend lanes "the channel between $pair" [span_of $pair]
}
if {[info exists trunk_lane]} {
  lappend lanes "the clock trunk's lane" [span_of $trunk_lane]
}

# Band macros stand off the pin edge of the row macro that they are aligned with by the area of the unit between
# them, on whole rows. One that would lie over a pin channel or the clock trunk's lane moves off it, away from the
# lane's centre, by a halo more.
set band_report {}
foreach {path master orient align unit} [expr {[info exists band_macros] ? $band_macros : {}}] {
  set inst [find_macro $path $master]
  set row_inst ""
  foreach candidate [concat $south_macros $north_macros] {
    if {[string match $align.* [$candidate getName]]} {
      set row_inst $candidate
    }
  }
  if {$row_inst eq ""} {
    error "floorplan: no row macro under $align for $path"
  }
  set row_box [$row_inst getBBox]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set depth [expr {max($band_clearance_min, [dict get $unit_area_1_5 $unit] / ([microns [$row_box dx]] * $region_density))}]
  set x [snap [expr {([microns [$row_box xMin]] + [microns [$row_box xMax]] - $width) / 2}] $site_width]
  foreach {name span} $lanes {
    lassign $span lx ux
    if {$x < $ux && $lx < $x + $width} {
      if {$x + $width / 2 < ($lx + $ux) / 2} {
        set x [expr {floor(($lx - $macro_halo - $width) / $site_width) * $site_width}]
      } else {
        set x [snap [expr {$ux + $macro_halo}] $site_width]
      }
    }
  }
  if {$row_inst in $south_macros} {
    set y [expr {$core_ly + [snap [expr {[microns [$row_box yMax]] + $depth - $core_ly}] $row_height]}]
  } else {
    set y [expr {$core_ly + floor(([microns [$row_box yMin]] - $depth - $height - $core_ly) / $row_height) * $row_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  lappend band_report [list $path $unit [format %.1f $depth]]
}
foreach inst $band_insts {
  set box [$inst getBBox]
  foreach {name span} $lanes {
    lassign $span lx ux
    if {[microns [$box xMin]] < $ux && $lx < [microns [$box xMax]]} {
      error "floorplan: [$inst getName] lies over $name"
    }
  }
}

# Keep-outs: no rows inside the halo, and no cells in the channels between macros. A gap at a row end is blocked
# too while it is a channel; a wider one is placement area of the band.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $topmetal1_strap_pitch
proc block_channel {lx ly ux uy {end 0}} {
  if {$ux - $lx > 0.01 && (!$end || $ux - $lx <= 2 * $::channel_width)} {
    odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
      [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
  }
}
foreach row [list $south_macros $north_macros] {
  set boxes [lmap inst $row { $inst getBBox }]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes { microns [$box yMin] }]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes { microns [$box yMax] }]]
  block_channel $core_lx $ly [microns [[lindex $boxes 0] xMin]] $uy 1
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    block_channel [microns [[lindex $boxes [expr {$i - 1}]] xMax]] $ly [microns [[lindex $boxes $i] xMin]] $uy
  }
  block_channel [microns [[lindex $boxes end] xMax]] $ly $core_ux $uy 1
}

# rows wholly inside a channel would only carry rails that no strap reaches
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax]
        && [$box yMin] >= [$keepout yMin] && [$box yMax] <= [$keepout yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# macro legality: inside the core, on the manufacturing grid, no overlap
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [concat $south_macros $north_macros $band_insts]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

set band [expr {$core_height - [microns [[[lindex $south_macros 0] getBBox] dy]] - [tcl::mathfunc::max {*}[lmap inst $north_macros { microns [[$inst getBBox] dy] }]]}]
set report [open $build_dir/floorplan/floorplan.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_width_um [format %.2f $core_width]"
puts $report "core_height_um [format %.2f $core_height]"
puts $report "aspect [format %.2f [expr {$core_width / $core_height}]]"
puts $report "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
if {[info exists frozen_cell_area]} {
  puts $report "frozen_utilization_pct [format %.1f [expr {100 * ($frozen_cell_area + $macro_area) / ($core_width * $core_height)}]]"
}
if {[info exists table_channel]} {
  puts $report "table_channel_um [format %.1f $table_channel]"
}
foreach item $band_report {
  lassign $item path unit depth
  puts $report "band_macro $path tile $unit clearance_um $depth"
}
puts $report "logic_band_um [format %.1f $band]"
close $report

save_stage floorplan
