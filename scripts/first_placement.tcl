# Unit regions and long-path lengths of a level's first placement, before the clock tree. Cells are given to a
# unit by the name that synthesis keeps, which covers the registers and macros but not the flattened logic, so
# the areas below count named cells only.
source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl

load_corners $build_dir/place/$top.odb {slow}
estimate_parasitics -placement
set block [ord::get_db_block]
set out_dir $build_dir/first_placement
file mkdir $out_dir

proc box_of {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
      set box [$inst getBBox]
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  error "first placement: no macro under $path"
}

proc overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  expr {max(0.0, min($aux, $bux) - max($alx, $blx)) * max(0.0, min($auy, $buy) - max($aly, $bly))}
}

# The regions are those of a level with band macros; the strip records its path lengths alone.
if {[info exists band_macros]} {
  # tile regions: each tile over or under its row macro, as deep as its release 1.5 area needs at the density
  set regions {}
  set south_depth 0.0
  foreach {path master} $south_row {
    set unit [lindex [split $path .] 0]
    lassign [box_of $path] lx ly ux uy
    set depth [expr {[dict get $unit_area_1_5 $unit] / (($ux - $lx) * $region_density)}]
    set south_depth [expr {max($south_depth, $uy + $depth)}]
    lappend regions $unit [list $unit] [list $lx $uy $ux [expr {$uy + $depth}]]
  }
  set north_depth Inf
  foreach {path master} $north_row {
    set unit [lindex [split $path .] 0]
    lassign [box_of $path] lx ly ux uy
    set depth [expr {max($band_clearance_min, [dict get $unit_area_1_5 $unit] / (($ux - $lx) * $region_density))}]
    set north_depth [expr {min($north_depth, $ly - $depth)}]
    lappend regions $unit [list $unit] [list $lx [expr {$ly - $depth}] $ux $ly]
  }

  # The centre region lies about the core's centre line between the tiles. Its width holds the centre units' area
  # at the density beside the band macros that fall in it.
  set core [$block getCoreArea]
  set centre_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
  set centre_area 0.0
  foreach unit $centre_units {
    set centre_area [expr {$centre_area + [dict get $unit_area_1_5 $unit] / $region_density}]
  }
  set height [expr {$north_depth - $south_depth}]
  set width [expr {$centre_area / $height}]
  foreach round {1 2 3} {
    set box [list [expr {$centre_x - $width / 2}] $south_depth [expr {$centre_x + $width / 2}] $north_depth]
    set blocked 0.0
    foreach {path master orient align unit} $band_macros {
      set blocked [expr {$blocked + [overlap $box [box_of $path]]}]
    }
    set width [expr {($centre_area + $blocked) / $height}]
  }
  lappend regions centre $centre_units [list [expr {$centre_x - $width / 2}] $south_depth [expr {$centre_x + $width / 2}] $north_depth]

  # named cell area of every unit inside every region
  set units {}
  foreach {name members box} $regions {
    lappend units {*}$members
  }
  set inside [dict create]
  set total [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $units} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set total $unit [expr {[dict exists $total $unit] ? [dict get $total $unit] + $area : $area}]
    foreach {name members region} $regions {
      lassign $region lx ly ux uy
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        set key [list $name $unit]
        dict set inside $key [expr {[dict exists $inside $key] ? [dict get $inside $key] + $area : $area}]
      }
    }
  }

  set file [open $out_dir/unit_regions.tsv w]
  puts $file "region\tlx_um\tly_um\tux_um\tuy_um\tarea_um2\town_inside_pct\tother_named_um2\tother_units"
  foreach {name members region} $regions {
    lassign $region lx ly ux uy
    set own 0.0
    set own_total 0.0
    foreach unit $members {
      set own [expr {$own + ([dict exists $inside [list $name $unit]] ? [dict get $inside [list $name $unit]] : 0.0)}]
      set own_total [expr {$own_total + [dict get $total $unit]}]
    }
    set others 0.0
    set guests {}
    foreach unit $units {
      if {$unit in $members || ![dict exists $inside [list $name $unit]]} {
        continue
      }
      set area [dict get $inside [list $name $unit]]
      set others [expr {$others + $area}]
      if {$area >= 500.0} {
        lappend guests "$unit [format %.0f $area]"
      }
    }
    puts $file [join [list $name [format %.1f $lx] [format %.1f $ly] [format %.1f $ux] [format %.1f $uy] \
      [format %.0f [expr {($ux - $lx) * ($uy - $ly)}]] [format %.1f [expr {100 * $own / $own_total}]] \
      [format %.0f $others] [join $guests {, }]] \t]
  }
  close $file
}

# long paths: the Manhattan distance from each startpoint to its endpoint, with the path's slack on placement
# estimates and ideal clocks
proc location {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
  } else {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    set box [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getBBox]
  }
  list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
}

proc cells_of {patterns} {
  set cells {}
  foreach inst [match_insts $patterns] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      lappend cells [get_cells [string map {\\ {}} [$inst getName]]]
    }
  }
  if {![llength $cells]} {
    error "first placement: no register or macro matches $patterns"
  }
  return $cells
}

set file [open $out_dir/path_lengths.tsv w]
puts $file "paths\tcount\tlongest_um\tmedian_um\tworst_slack_ns\tlongest_from\tlongest_to"
foreach {name from to} $long_paths {
  set from_points [expr {[string match port:* $from] ? [get_ports [string range $from 5 end]] : [cells_of $from]}]
  set to_points [expr {[string match port:* $to] ? [get_ports [string range $to 5 end]] : [cells_of $to]}]
  set paths [find_timing_paths -path_delay max -from $from_points -to $to_points -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "first placement: no path for $name"
  }
  set lengths {}
  set worst ""
  set longest 0.0
  foreach path $paths {
    lassign [location [get_property $path startpoint]] x0 y0
    lassign [location [get_property $path endpoint]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $length
    if {$length > $longest} {
      set longest $length
      set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set lengths [lsort -real $lengths]
  puts $file [join [list $name [llength $paths] [format %.0f $longest] [format %.0f [lindex $lengths [expr {[llength $lengths] / 2}]]] \
    [format %.3f $worst] {*}$ends] \t]
}
close $file
if {[file exists $out_dir/unit_regions.tsv]} {
  puts [exec cat $out_dir/unit_regions.tsv]
}
puts [exec cat $out_dir/path_lengths.tsv]
