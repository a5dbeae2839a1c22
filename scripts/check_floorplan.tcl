# the layout is the DEF named by LAYOUT, else the placed one
# SPARES_USED marks a finished layout and names the spare cells that a change has connected. Filler cells are
# then left out of the utilization, and of the spare flops only those in use must be on a chain.
source flow/settings.tcl
source flow/bist_regions.tcl

set finished [info exists ::env(SPARES_USED)]
set spares_used [expr {$finished ? $::env(SPARES_USED) : {}}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/place/$top.def"}]
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
      return $inst
    }
  }
  fail "no macro under $path"
  return ""
}

# a DEF holds no core box, so it is the die less the margins that the floorplan left
set die [$block getDieArea]
set core [odb::Rect]
$core init [expr {[$die xMin] + [ord::microns_to_dbu $die_margin_x]}] [expr {[$die yMin] + [ord::microns_to_dbu $die_margin_y]}] \
  [expr {[$die xMax] - [ord::microns_to_dbu $die_margin_x]}] [expr {[$die yMax] - [ord::microns_to_dbu $die_margin_y]}]

# utilization and outline
# FLOORPLAN_REPORT names another floorplan report, for the self-test
set floorplan_report [expr {[info exists ::env(FLOORPLAN_REPORT)] ? $::env(FLOORPLAN_REPORT) : "$build_dir/floorplan/floorplan.txt"}]
set figures {}
if {[file exists $floorplan_report]} {
  set file [open $floorplan_report]
  foreach line [split [string trim [read $file]] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 2 && [string is double -strict [lindex $words 1]]} {
      dict set figures {*}$words
    } elseif {[lindex $words 0] ne "band_macro" || [llength $words] != 6} {
      fail "cannot read '$line' in $floorplan_report"
    }
  }
  close $file
} else {
  fail "no floorplan report $floorplan_report"
}
if {[dict exists $figures utilization_pct]} {
  # the outline was set at 52% and is frozen, so a later netlist starts higher, up to the flow's bound
  set starting [dict get $figures utilization_pct]
  if {$starting > 100 * $frozen_utilization_max} {
    fail "starting utilization $starting% over [format %g [expr {100 * $frozen_utilization_max}]]% of the frozen outline"
  }
} elseif {[file exists $floorplan_report]} {
  fail "no utilization_pct in $floorplan_report"
}

proc macro_boxes {row} {
  set boxes {}
  foreach {path master} $row {
    set inst [find_macro $path]
    if {$inst ne ""} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# The DEF holds no core box either. The rows give its west and east edges, and the macro rows, which lie flush
# with the core, its south and north edges, because the rows are cut around the macros and their ends.
set rows [$block getRows]
set layout_core ""
if {[llength $rows]} {
  set row_boxes [lmap row $rows { $row getBBox }]
  set south_boxes [macro_boxes $south_row]
  set north_boxes [macro_boxes $north_row]
  if {[llength $south_boxes] && [llength $north_boxes]} {
    set layout_core [odb::Rect]
    $layout_core init [tcl::mathfunc::min {*}[lmap box $row_boxes { $box xMin }]] \
      [tcl::mathfunc::min {*}[lmap box $south_boxes { $box yMin }]] \
      [tcl::mathfunc::max {*}[lmap box $row_boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $north_boxes { $box yMax }]]
  }
  set site_width [um [[[lindex $rows 0] getSite] getWidth]]
  set row_height [um [[[lindex $rows 0] getSite] getHeight]]
} else {
  fail "the layout has no rows, so no core"
}

# the ceiling of a figure in the goals of the locked limits
proc goal_max {path figure} {
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set goals {}
  set goal {}
  foreach line $lines {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[string match {\[*} $line]} {
      lappend goals $goal
      set goal {}
    } elseif {[regexp {^(\w+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
      dict set goal $key $value
    }
  }
  lappend goals $goal
  foreach goal $goals {
    if {[dict exists $goal figure] && [dict get $goal figure] eq $figure && [dict exists $goal max]} {
      return [dict get $goal max]
    }
  }
  return ""
}

# die: the core and the margins, under the locked ceiling
set outline_failures [llength $failures]
set limits_file signoff/$level.limits.toml
set die_ceiling [goal_max $limits_file die_area_um2]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$layout_core ne ""} {
  set margin_x [ord::microns_to_dbu $die_margin_x]
  set margin_y [ord::microns_to_dbu $die_margin_y]
  if {[$die xMin] != [$layout_core xMin] - $margin_x || [$die yMin] != [$layout_core yMin] - $margin_y
      || [$die xMax] != [$layout_core xMax] + $margin_x || [$die yMax] != [$layout_core yMax] + $margin_y} {
    fail "die ([um [$die xMin]] [um [$die yMin]]) ([um [$die xMax]] [um [$die yMax]]) um is not the core\
      ([um [$layout_core xMin]] [um [$layout_core yMin]]) ([um [$layout_core xMax]] [um [$layout_core yMax]]) um\
      with margins of $die_margin_x and $die_margin_y um"
  }
}

# core width: that of the north row with its gaps, each macro on the site grid as the floorplan places it
proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-9) * $grid * 1000) / 1000.0}
}
if {[info exists north_gaps] && $layout_core ne ""} {
  set x [snap [expr {[um [$die xMin]] + $die_margin_x + [lindex $north_gaps 0]}] $site_width]
  foreach {path master} $north_row gap [lrange $north_gaps 1 end] {
    set x [snap [expr {$x + [um [[[ord::get_db] findMaster $master] getWidth]] + $gap}] $site_width]
  }
  set north_width [snap [expr {$x - $die_margin_x - [um [$die xMin]]}] $site_width]
  set core_width [um [$layout_core dx]]
  if {$core_width > $core_width_max} {
    fail "core width $core_width um over $core_width_max um"
  }
  if {[$layout_core dx] != [ord::microns_to_dbu $north_width]} {
    fail "core width $core_width um is not the north row's $north_width um"
  }
}
if {$die_ceiling eq ""} {
  fail "no die_area_um2 ceiling in $limits_file"
} elseif {$die_area > $die_ceiling} {
  fail "die area [format %.0f $die_area] um2 over the ceiling of $die_ceiling um2 in $limits_file"
}

# core height: whole rows from the starting utilization
if {[info exists north_gaps] && $layout_core ne ""} {
  lassign $frozen_core frozen_width frozen_height
  if {[$layout_core dx] != [ord::microns_to_dbu $frozen_width] || [$layout_core dy] != [ord::microns_to_dbu $frozen_height]} {
    fail "core [um [$layout_core dx]] x [um [$layout_core dy]] um is not the frozen outline $frozen_width x $frozen_height um"
  }

  # The height is rounded up to whole rows, so the start lies below the target by at most one row's share of it.
  # The report's one decimal allows 0.05 more.
  set target [expr {100 * $core_utilization}]
  set least [expr {$target * (1 - $row_height / [um [$layout_core dy]])}]
  # a frozen outline is held to the netlist that set it, since a later netlist may start higher
  if {[dict exists $figures frozen_utilization_pct]} {
    set starting [dict get $figures frozen_utilization_pct]
  } elseif {[info exists frozen_cell_area]} {
    fail "no frozen_utilization_pct in $floorplan_report"
  }
  if {[info exists starting] && ($starting > $target || $starting < $least - 0.05)} {
    fail "starting utilization $starting% is not [format %g $target]% within one row's share\
      ([format %.2f $least]% to [format %g $target]%)"
  }
  if {[info exists starting] && [llength $failures] == $outline_failures} {
    puts "PASS: core [um [$layout_core dx]] x [um [$layout_core dy]] um from the north row and $starting% starting\
      utilization, die [format %.0f $die_area] um2 under $die_ceiling um2"
  }
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$finished && [$master isFiller]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization > $placed_utilization_max} {
  fail "placed utilization [format %.3f $utilization] over $placed_utilization_max"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {[info exists aspect_ratio] && $aspect < $aspect_ratio * 0.9} {
  fail "core aspect [format %.2f $aspect] is not a strip of about $aspect_ratio:1"
}

# macro rows: orientation, order, edge and channels
foreach {row orient} [list $south_row $south_orient $north_row $north_orient] {
  set previous ""
  foreach {path master} $row {
    set inst [find_macro $path]
    if {$inst eq ""} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $master} {
      fail "[$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is placed [$inst getOrient], not $orient"
    }
    if {$orient eq $south_orient && [$box yMin] != [$core yMin]} {
      fail "[$inst getName] is not on the south edge of the core"
    }
    if {$orient eq $north_orient && [$box yMax] != [$core yMax]} {
      fail "[$inst getName] is not on the north edge of the core"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      set least $channel_width
      if {[info exists table_macro]
          && ([string match $table_macro.* [$inst getName]] || [string match $table_macro.* [$previous getName]])} {
        set least $table_channel_min
      }
      if {$gap < $least - 0.5} {
        fail "channel of $gap um west of [$inst getName], under $least"
      }
    }
    set previous $inst
  }
}

# macro legality: inside the core, on the manufacturing grid, apart from each other
set grid [$tech getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# band macros: orientation, depth from the pin edge of the row macro that each faces, and no band macro over the
# clock trunk's lane or a record channel
proc channel_span {pair} {
  set west [find_macro [lindex $pair 0]]
  set east [find_macro [lindex $pair 1]]
  if {$west eq "" || $east eq ""} {
    return ""
  }
  list [[$west getBBox] xMax] [[$east getBBox] xMin]
}
if {[info exists band_macros]} {
  set lanes {}
  if {[info exists trunk_lane]} {
    lappend lanes "the clock trunk's lane" [channel_span $trunk_lane]
  }
  foreach pair $band_clear_of {
    lappend lanes "the record channel between $pair" [channel_span $pair]
  }
  set south_paths [lmap {path master} $south_row { set path }]
  foreach {path master orient align unit} $band_macros {
    set inst [find_macro $path]
    set row_inst [find_macro $align]
    if {$inst eq "" || $row_inst eq ""} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      fail "[$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is placed [$inst getOrient], not $orient"
    }
    set box [$inst getBBox]
    set row_box [$row_inst getBBox]
    if {$align in $south_paths} {
      set depth [um [expr {[$box yMin] - [$row_box yMax]}]]
    } else {
      set depth [um [expr {[$row_box yMin] - [$box yMax]}]]
    }
    if {$depth < $band_clearance_min} {
      fail "[$inst getName] stands $depth um off the pin edge of [$row_inst getName], under $band_clearance_min um"
    }
    foreach {name span} $lanes {
      if {$span eq ""} {
        continue
      }
      lassign $span lx ux
      if {[$box xMin] < $ux && $lx < [$box xMax]} {
        fail "[$inst getName] lies over $name ([um $lx] to [um $ux] um)"
      }
    }
  }
}

# keep-outs: no cell in a macro's halo or in a channel between macros
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "halo of [$inst getName]"]
}
foreach row [list $south_row $north_row] {
  set boxes [lmap {path master} $row { [find_macro $path] getBBox }]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set lx [[lindex $boxes [expr {$i - 1}]] xMax]
    set ux [[lindex $boxes $i] xMin]
    lappend keepouts [list $lx $ly $ux $uy "channel at [um $lx] um"]
    set blocked 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[$b xMin] <= $lx && [$b xMax] >= $ux && [$b yMin] <= $ly && [$b yMax] >= $uy} {
        set blocked 1
      }
    }
    if {!$blocked} {
      fail "the channel at [um $lx] um has no placement blockage"
    }
  }
}
set inner_ly [tcl::mathfunc::max {*}[lmap keepout $keepouts { expr {[lindex $keepout 1] < [$core yMin] + [$core dy] / 2 ? [lindex $keepout 3] : 0} }]]
set inner_uy [tcl::mathfunc::min {*}[lmap keepout $keepouts { expr {[lindex $keepout 1] >= [$core yMin] + [$core dy] / 2 ? [lindex $keepout 1] : [$core yMax]} }]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || ([$box yMin] >= $inner_ly && [$box yMax] <= $inner_uy)} {
    continue
  }
  foreach keepout $keepouts {
    lassign $keepout lx ly ux uy name
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      fail "[$inst getName] lies in the $name"
    }
  }
}

# memory self-test: the cells that synthesis names under each collar lie by their macro's pin edge, and those of
# the sequencer in the centre column, each within the margin of its box
set margin [ord::microns_to_dbu $collar_margin]
foreach region [bist_regions] {
  lassign $region name prefix lx ly ux uy
  set members 0
  set strays 0
  set farthest ""
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr members
    set box [$inst getBBox]
    set outside [tcl::mathfunc::max 0 [expr {$lx - [$box xMin]}] [expr {[$box xMax] - $ux}] \
      [expr {$ly - [$box yMin]}] [expr {[$box yMax] - $uy}]]
    if {$outside > $margin} {
      incr strays
      if {$farthest eq "" || $outside > [lindex $farthest 1]} {
        set farthest [list [$inst getName] $outside]
      }
    }
  }
  if {!$members} {
    fail "no cell of $name"
  } elseif {$strays} {
    fail "$strays of $members cells of $name lie over $collar_margin um outside ([um $lx] [um $ly]) ([um $ux] [um $uy]) um,\
      [lindex $farthest 0] by [format %.1f [um [lindex $farthest 1]]] um"
  }
}

# supply pins on their nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $expected} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}

# pins: edge, channel and layer
proc pin_box {name {report 1}} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  if {$report} {
    fail "pin $name is not placed"
  }
  return ""
}

# ports in the order of the pin stage: pattern by pattern, each in dictionary order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      fail "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set edge_ports [dict create south {} north {} west [ports $west_pins]]
set channel_ports {}
foreach {edge pair patterns} $channel_pins {
  set names [ports $patterns]
  lappend channel_ports $edge $pair $names
  dict lappend edge_ports $edge {*}$names
}

# Each channel must hold its pins at the pin pitch with one pitch spare at each end, the pin stage's own rule,
# and each record channel is kept at its full width.
if {[info exists north_gaps]} {
  foreach {edge pair names} $channel_ports {
    set span [channel_span $pair]
    if {$span eq ""} {
      continue
    }
    set width [um [expr {[lindex $span 1] - [lindex $span 0]}]]
    set count [llength $names]
    set need [expr {($count + 2) * $pin_pitch}]
    if {$width < $need - 1e-6} {
      fail "the channel between $pair is $width um, under the [format %.2f $need] um of its $count pins"
    }
  }
  foreach pair $band_clear_of {
    set span [channel_span $pair]
    if {$span eq ""} {
      continue
    }
    set width [um [expr {[lindex $span 1] - [lindex $span 0]}]]
    if {$width < $record_channel_min} {
      fail "the record channel between $pair is $width um, under $record_channel_min um"
    }
  }
}

foreach {edge pair names} $channel_ports {
  set lx [[[find_macro [lindex $pair 0]] getBBox] xMax]
  set ux [[[find_macro [lindex $pair 1]] getBBox] xMin]
  set edge_y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  foreach name $names {
    set box [pin_box $name]
    if {$box eq ""} {
      continue
    }
    if {[$box xMin] < $lx || [$box xMax] > $ux || ([$box yMin] != $edge_y && [$box yMax] != $edge_y)} {
      fail "pin $name is not on the $edge edge between $pair"
    }
    if {[[$box getTechLayer] getName] ne $vertical_pin_layer} {
      fail "pin $name is on [[$box getTechLayer] getName], not $vertical_pin_layer"
    }
  }
}
foreach name [dict get $edge_ports west] {
  set box [pin_box $name]
  if {$box ne "" && [$box xMin] != [$die xMin]} {
    fail "pin $name is not on the west edge"
  }
  if {$box ne "" && [[$box getTechLayer] getName] ne $horizontal_pin_layer} {
    fail "pin $name is on [[$box getTechLayer] getName], not $horizontal_pin_layer"
  }
}

# pin order along each edge: the channels as the settings list them west to east, and the west pins from south
# to north
dict for {edge names} $edge_ports {
  set previous ""
  foreach name $names {
    set box [pin_box $name 0]
    if {$box eq ""} {
      continue
    }
    set place [expr {$edge eq "west" ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    if {$previous ne "" && $place <= [lindex $previous 1]} {
      fail "pin $name lies [expr {$edge eq "west" ? "south" : "west"}] of [lindex $previous 0] on the $edge edge,\
        out of the settings' order"
      break
    }
    set previous [list $name $place]
  }
}

# A level that keeps another's pin order names that level's settings, and each edge lists the same ports in the
# same order as there.
if {[info exists pin_order_reference]} {
  set reference_file [expr {[info exists ::env(PIN_ORDER_REFERENCE)] ? $::env(PIN_ORDER_REFERENCE) : $pin_order_reference}]
  set reference [interp create]
  $reference eval [list source $reference_file]
  set reference_pins [$reference eval {set channel_pins}]
  interp delete $reference
  set reference_ports [dict create south {} north {}]
  foreach {edge pair patterns} $reference_pins {
    dict lappend reference_ports $edge {*}[ports $patterns]
  }
  foreach edge {south north} {
    if {[dict get $reference_ports $edge] ne [dict get $edge_ports $edge]} {
      fail "the $edge edge's pin order differs from that of $reference_file"
    }
  }
}

# routing layers: signals up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set top_signal [$tech findLayer [lindex [split $signal_layers -] end]]
if {[$top_signal getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
  fail "signals may route on [$top_signal getName], above Metal5"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} {
          fail "supply pin [$bterm getName] has a shape on $layer"
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        fail "pin [$bterm getName] is on $layer"
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
if {[dict exists $supply_layers TopMetal2]} {
  fail "the supply grid uses TopMetal2"
}
if {![dict exists $supply_layers $supply_pin_layer] || ![dict exists $supply_layers Metal5]} {
  fail "the supply grid lacks Metal5 or $supply_pin_layer straps"
}

# scan chains: each from scan_in to scan_out through SCD and Q, one clock per chain, the clk_apb flops on their own
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output $other
        }
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[llength [$inst getITerms]] <= 4 && $output ne "" && [$output getNet] ne "NULL"} {
        foreach load [next_loads [$output getNet]] {
          lappend loads $load
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}
set scan_masters [dict values $scan_twins]
set stitched {}
set chains 0
set core_lengths {}
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set clocks {}
  set last ""
  set length 0
  while {$net ne "NULL"} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $object"
      }
      break
    }
    dict set clocks [clock_of $object] 1
    dict incr stitched $object
    set last $object
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$length} {
    incr chains
  }
  if {$chain != $scan_apb_chain} {
    dict set core_lengths $chain $length
  }
  foreach pattern $sync_first_stages {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  set expected [expr {$chain == $scan_apb_chain ? "clk_apb" : "clk_core"}]
  if {[dict keys $clocks] ne [list $expected]} {
    fail "chain $chain holds flops of [join [dict keys $clocks] { and }], not of $expected alone"
  }
}
if {$chains != $scan_chain_count} {
  fail "$chains chains, not $scan_chain_count"
}

# the clk_core chains within one flop of each other, so the shift takes no longer than it must
set lengths [dict values $core_lengths]
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "clk_core chains hold from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, more than one apart"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    fail "[$inst getName] is still a $master"
  } elseif {$finished && [string match spare* [$inst getName]] && [$inst getName] ni $spares_used} {
    if {[dict exists $stitched $inst]} {
      fail "the unused spare flop [$inst getName] is on a chain"
    }
  } elseif {$master in $scan_masters && (![dict exists $stitched $inst] || [dict get $stitched $inst] != 1)} {
    fail "[$inst getName] is not on exactly one chain"
  }
}

# every clock gate's test enable is scan_en, through buffers or pairs of inverters, so shift clocks every flop
proc from_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port && !$inverted}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_inv_* [$master getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  incr gates
  if {![from_port [[$inst findITerm SCE] getNet] scan_en]} {
    fail "the clock gate [$inst getName] takes its test enable from elsewhere than scan_en"
  }
}

# die, core, macros and pins exactly where release 1.1 has them, on a level whose outline is not derived from
# its north row
if {![info exists north_gaps]} {
  set floorplan_table tests/cases/floorplan_1_1.tsv
  set floorplan_failures [llength $failures]
  set recorded_boxes {}
  set recorded_macros {}
  set recorded_pins {}
  set recorded_shapes {}
  set recorded_places {}
  if {[file exists $floorplan_table]} {
    set file [open $floorplan_table]
    set lines [split [string trim [read $file]] \n]
    close $file
  } else {
    set lines {}
    fail "no floorplan table $floorplan_table"
  }
  set number_columns {die/5 {1 4} core/5 {1 4} macro/6 {3 4} pin/11 {4 9}}
  foreach line $lines {
    set fields [split $line \t]
    set kind [lindex $fields 0]/[llength $fields]
    set values [lrange $fields 1 end]
    lassign [expr {[dict exists $number_columns $kind] ? [dict get $number_columns $kind] : {1 0}}] first last
    set readable 1
    for {set index $first} {$index <= $last} {incr index} {
      set value [lindex $fields $index]
      if {![string is double -strict $value]} {
        set readable 0
        break
      }
      lset values [expr {$index - 1}] [expr {round($value * [$block getDbUnitsPerMicron])}]
    }
    if {!$readable} {
      fail "cannot read '$line' in $floorplan_table"
      continue
    }
    switch -- $kind {
      die/5 - core/5 {
        dict set recorded_boxes [lindex $fields 0] $values
      }
      macro/6 {
        dict set recorded_macros [lindex $values 0] [lrange $values 1 end]
      }
      pin/11 {
        lassign $values name direction layer xl yl xh yh x y
        dict set recorded_pins $name $direction
        dict lappend recorded_shapes $name [list $layer $xl $yl $xh $yh]
        dict lappend recorded_places $name [list $x $y]
      }
      default {
        if {![string match #* $line]} {
          fail "cannot read '$line' in $floorplan_table"
        }
      }
    }
  }

  proc um_list {values} {
    join [lmap value $values { expr {[string is integer -strict $value] ? [um $value] : $value} }]
  }
  proc shape_text {shape} {
    return "[lindex $shape 0] ([um_list [lrange $shape 1 end]]) um"
  }
  proc recorded_box {name box} {
    if {![dict exists $::recorded_boxes $name]} {
      fail "$::floorplan_table holds no $name box"
    } elseif {[dict get $::recorded_boxes $name] ne $box} {
      fail "$name is ([um_list $box]) um, not ([um_list [dict get $::recorded_boxes $name]])"
    }
  }
  recorded_box die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set rows [$block getRows]
  if {[llength $rows]} {
    set row_boxes [lmap row $rows { $row getBBox }]
    recorded_box core [list [tcl::mathfunc::min {*}[lmap box $row_boxes { $box xMin }]] \
      [tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]] \
      [tcl::mathfunc::max {*}[lmap box $row_boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]]]
  }

  # the table holds DEF orientations
  set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
  set layout_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set layout_macros [$inst getName] $inst
    }
  }
  dict for {name recorded} $recorded_macros {
    lassign $recorded master x y orient
    if {![dict exists $layout_macros $name]} {
      fail "macro $name of release 1.1 is missing"
      continue
    }
    set inst [dict get $layout_macros $name]
    if {[[$inst getMaster] getName] ne $master} {
      fail "macro $name is a [[$inst getMaster] getName], not a $master"
    }
    if {[$inst getLocation] ne [list $x $y]} {
      fail "macro $name is placed at ([um_list [$inst getLocation]]) um, not ([um_list [list $x $y]])"
    }
    if {![dict exists $def_orients $orient] || [$inst getOrient] ne [dict get $def_orients $orient]} {
      fail "macro $name is placed [$inst getOrient], not $orient"
    }
  }
  foreach name [dict keys $layout_macros] {
    if {![dict exists $recorded_macros $name]} {
      fail "macro $name is not in release 1.1"
    }
  }

  set shape_count 0
  dict for {name direction} $recorded_pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin $name of release 1.1 is missing"
      continue
    }
    if {[$bterm getIoType] ne $direction} {
      fail "pin $name has the direction [$bterm getIoType], not $direction"
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shapes [lsort $shapes]
    set expected [lsort [dict get $recorded_shapes $name]]
    incr shape_count [llength $expected]
    if {$shapes ne $expected} {
      set extra [lmap shape $shapes { expr {$shape in $expected ? [continue] : $shape} }]
      set lacking [lmap shape $expected { expr {$shape in $shapes ? [continue] : $shape} }]
      if {[llength $extra] == 1 && [llength $lacking] == 1} {
        fail "pin $name is on [shape_text [lindex $extra 0]], not [shape_text [lindex $lacking 0]]"
      } else {
        fail "pin $name has [llength $extra] shapes that release 1.1 lacks and lacks [llength $lacking] of its\
          [llength $expected], the first [shape_text [lindex [concat $extra $lacking] 0]]"
      }
      continue
    }

    # The database keeps no placement point of a pin. The DEF writer puts it at the middle of a shape, so that is
    # where it is looked for.
    set middles [lmap shape $shapes { list [expr {[lindex $shape 1] + [lindex $shape 3]}] [expr {[lindex $shape 2] + [lindex $shape 4]}] }]
    foreach place [lsort -unique [dict get $recorded_places $name]] {
      lassign $place x y
      if {[list [expr {2 * $x}] [expr {2 * $y}]] ni $middles} {
        fail "pin $name has no shape around its place ([um_list $place]) um"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {![dict exists $recorded_pins [$bterm getName]]} {
      fail "pin [$bterm getName] is not in release 1.1"
    }
  }
  if {[llength $failures] == $floorplan_failures} {
    puts "PASS: die, core, [dict size $recorded_macros] macros and [dict size $recorded_pins] pins ($shape_count shapes)\
      as release 1.1 has them in $floorplan_table"
  }
}

if {[llength $failures]} {
  foreach text [lrange $failures 0 19] {
    puts "FAIL: $text"
  }
  puts "check of $layout: [llength $failures] failures"
  exit 1
}
puts "check of $layout: floorplan, pins, grid layers, self-test placement, $chains scan chains and the test enable of\
  $gates clock gates as set, clk_core chains of [join [lsort -integer -unique $lengths] { and }] flops"
