# scratch copies of the placed DEF and of the functional constraints, each broken in one way
source flow/settings.tcl

set out_dir $build_dir/check_selftest
file mkdir $out_dir

proc load_layout {} {
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $::build_dir/place/$::top.def
  return [ord::get_db_block]
}

proc macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      return $inst
    }
  }
}

# a flop some way down a chain, whose Q feeds the next SCD directly
proc scd_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}
proc next_scd {net} {
  set nets [list $net]
  for {set hop 0} {$hop < 64 && [llength $nets]} {incr hop} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set scd [scd_load $net]
    if {$scd ne ""} {
      return $scd
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach output {X Y} {
        if {[$iterm isInputSignal] && [$inst findITerm A] eq $iterm && [$inst findITerm $output] ne "NULL"} {
          lappend nets [[$inst findITerm $output] getNet]
        }
      }
    }
  }
  error "no scan flop behind [$net getName]"
}
proc chain_flop {chain} {
  set scd [next_scd [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]]
  for {set step 0} {$step < 40} {incr step} {
    set inst [$scd getInst]
    set direct [scd_load [[$inst findITerm Q] getNet]]
    if {$step >= 10 && $direct ne ""} {
      return [list $inst $direct]
    }
    set scd [next_scd [[$inst findITerm Q] getNet]]
  }
  error "no flop to swap on chain $chain"
}

# Each broken input comes with the text of the failure that it must cause, so the self-test can tell it from
# another failure of the same layout.
proc expect_failure {name text} {
  set file [open $::out_dir/$name.expect w]
  puts $file $text
  close $file
}
proc write_case {name text} {
  write_def $::out_dir/$name.def
  expect_failure $name $text
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# a south macro turned with its pins away from the band
set block [load_layout]
[macro [lindex $south_row 2]] setOrient R0
write_case orientation "is placed R0, not $south_orient"

# a north macro moved onto its neighbour
set block [load_layout]
set inst [macro [lindex $north_row 2]]
set neighbour [[macro [lindex $north_row 0]] getBBox]
$inst setLocation [expr {[$neighbour xMax] - 1000}] [[$inst getBBox] yMin]
write_case overlap "west of [$inst getName]"

# a record pin moved to the west edge
set block [load_layout]
set bterm [$block findBTerm dfct_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $horizontal_pin_layer] [$die xMin] 500000 [expr {[$die xMin] + 500}] 500300
$bpin setPlacementStatus PLACED
write_case pin_side "pin dfct_valid is not on the north edge"

# places held to the record of release 1.1, on a level whose outline is not derived from its north row
if {![info exists north_gaps]} {
  # the westmost south macro moved east by one placement site, which keeps its channel blocked
  set block [load_layout]
  set inst [macro [lindex $south_row 0]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  write_case macro_site "macro [$inst getName] is placed at"

  # a west pin moved north along its edge by one track
  set block [load_layout]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $horizontal_pin_layer]] getGridY]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set bterm [$block findBTerm apb_penable]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set moved [list [$box xMin] [expr {[$box yMin] + $track_pitch}] [$box xMax] [expr {[$box yMax] + $track_pitch}]]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$moved
  $bpin setPlacementStatus PLACED
  write_case pin_track "pin apb_penable is on"
}

# a cell placed in the channel west of the third south macro
set block [load_layout]
set box [[macro [lindex $south_row 4]] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
    $inst setLocation [expr {[$box xMin] - 20000}] [expr {[$box yMin] + 100000}]
    break
  }
}
write_case channel_cell "lies in the channel"

# a register of the first south macro's collar moved to the north side of the band
set block [load_layout]
set path [lindex $south_row 0]$collar_suffix
set north_bottom [[macro [lindex $north_row 0]] getBBox]
set moved ""
foreach inst [$block getInsts] {
  if {[string match $path.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {[$north_bottom yMin] - 60000}]
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no cell under $path"
}
write_case collar_far "cells of $path lie"

# a register of the sequencer moved to the west end of the band
set block [load_layout]
set box [[macro [lindex $south_row 0]] getBBox]
set moved ""
foreach inst [$block getInsts] {
  if {[string match $sequencer.* [$inst getName]]} {
    $inst setLocation [expr {[$box xMin] + 20000}] [expr {[$box yMax] + 100000}]
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no cell under $sequencer"
}
write_case sequencer_west "cells of $sequencer lie"

# the test enable of a clock gate of the self-test taken off scan_en and held low
set block [load_layout]
set gate ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $clock_gate_cell && ([string match $sequencer.* $name] || [string match *$collar_suffix.* $name])} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate of the self-test"
}
set low [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] selftest_low]
$low setLocation {*}[$gate getLocation]
$low setPlacementStatus PLACED
[$low findITerm VDD] connect [$block findNet VDD]
[$low findITerm VSS] connect [$block findNet VSS]
set net [odb::dbNet_create $block selftest_low]
[$low findITerm L_LO] connect $net
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect $net
write_case gate_test_enable "takes its test enable from elsewhere than scan_en"

# a macro's array supply left unconnected
set block [load_layout]
[[macro [lindex $north_row 6]] findITerm VDDARRAY!] disconnect
write_case supply_pin "VDDARRAY! is not on VDD"

# a supply strap on TopMetal2
set block [load_layout]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] 100000 100000 600000 104000 STRIPE
write_case topmetal2 "the supply grid uses TopMetal2"

# a clk_apb flop swapped into a clk_core chain
set block [load_layout]
lassign [chain_flop 0] core_flop core_next
lassign [chain_flop $scan_apb_chain] apb_flop apb_next
set core_in [[$core_flop findITerm SCD] getNet]
set apb_in [[$apb_flop findITerm SCD] getNet]
[$core_flop findITerm SCD] connect $apb_in
[$apb_flop findITerm SCD] connect $core_in
$core_next connect [[$apb_flop findITerm Q] getNet]
$apb_next connect [[$core_flop findITerm Q] getNet]
write_case chain_clocks "chain 0 holds flops of"

# a flop taken from the shortest clk_core chain into the longest, two flops apart or more
set block [load_layout]
set file [open $build_dir/scan_stitch/chains.txt]
set counts {}
foreach line [split [string trim [read $file]] \n] {
  dict incr counts [lindex [split $line] 0]
}
close $file
dict unset counts $scan_apb_chain
set lengths [lsort -integer -index 1 -stride 2 $counts]
set lengths [lmap {chain count} $lengths { list $chain $count }]
lassign [chain_flop [lindex $lengths 0 0]] moved moved_next
lassign [chain_flop [lindex $lengths end 0]] host host_next
$moved_next connect [[$moved findITerm SCD] getNet]
[$moved findITerm SCD] connect [[$host findITerm Q] getNet]
$host_next connect [[$moved findITerm Q] getNet]
write_case chain_lengths "clk_core chains hold from"

# outline, pins and band macros
proc set_die {lx ly ux uy} {
  set rect [odb::Rect]
  $rect init $lx $ly $ux $uy
  [ord::get_db_block] setDieArea $rect
}
proc shift_row {row dy} {
  foreach {path master} $row {
    set inst [macro $path]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $dy}]
  }
}
proc channel_span {pair} {
  list [[[macro [lindex $pair 0]] getBBox] xMax] [[[macro [lindex $pair 1]] getBBox] xMin]
}
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
proc pin_shapes {name} {
  set shapes {}
  foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
proc set_pin_shapes {name shapes} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus PLACED
}
proc shift_pin {name dx} {
  set_pin_shapes $name [lmap shape [pin_shapes $name] {
    lassign $shape layer lx ly ux uy
    list $layer [expr {$lx + $dx}] $ly [expr {$ux + $dx}] $uy
  }]
}

set block [load_layout]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows_lx [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
set rows_ux [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]
set row_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]

# the die one site wider than the core and its margins
set die [$block getDieArea]
set_die [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]
write_case die_margin "is not the core"

# die and north row one row higher, over the ceiling
set block [load_layout]
set die [$block getDieArea]
set_die [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row_height}]
shift_row $north_row $row_height
write_case die_area "over the ceiling"

# the first south channel's pins out of order, its first and last port swapped
set block [load_layout]
foreach {edge pair patterns} $channel_pins {
  if {$edge eq "south"} {
    set names [ports $patterns]
    break
  }
}
set first [pin_shapes [lindex $names 0]]
set_pin_shapes [lindex $names 0] [pin_shapes [lindex $names end]]
set_pin_shapes [lindex $names end] $first
write_case pin_order "out of the settings' order"

# Core widened by whole sites, with a row over the new width and the die widened with it: past the width limit,
# and by one site only, which is not the north row's length.
if {[info exists north_gaps]} {
  set core_width [expr {($rows_ux - $rows_lx) / double([$block getDbUnitsPerMicron])}]
  set wide_sites [expr {int(ceil(($core_width_max - $core_width) * [$block getDbUnitsPerMicron] / $site_width)) + 1}]
  foreach {name sites text} [list core_wide $wide_sites "over $core_width_max um" core_site 1 "is not the north row's"] {
    set block [load_layout]
    set die [$block getDieArea]
    set_die [$die xMin] [$die yMin] [expr {[$die xMax] + $sites * $site_width}] [$die yMax]
    odb::dbRow_create $block wide_row $site $rows_lx $row_y R0 HORIZONTAL \
      [expr {($rows_ux - $rows_lx) / $site_width + $sites}] $site_width
    write_case $name $text
  }

  # die and north row one row lower, so the core is shorter than the frozen outline
  set block [load_layout]
  set die [$block getDieArea]
  set_die [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $row_height}]
  shift_row $north_row [expr {-$row_height}]
  write_case core_short "is not the frozen outline"

  # A record channel narrowed below its pins' need, and one narrowed only below its set width, each by moving its
  # east macro west by whole sites. The pins follow by half the move, so they stay inside the channel.
  set pair [lindex $band_clear_of 0]
  foreach {edge channel patterns} $channel_pins {
    if {$channel eq $pair} {
      set names [ports $patterns]
    }
  }
  lassign [channel_span $pair] lx ux
  set short [expr {$ux - $lx - round(([llength $names] + 1) * $pin_pitch * [$block getDbUnitsPerMicron])}]
  foreach {name move text} [list channel_pins [expr {int(ceil(double($short) / $site_width)) * $site_width}] \
      "the channel between $pair is" record_channel [expr {2 * $site_width}] "the record channel between $pair"] {
    set block [load_layout]
    set inst [macro [lindex $pair 1]]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $move}] $y
    foreach port $names {
      shift_pin $port [expr {-$move / 2}]
    }
    write_case $name $text
  }
}

# band macros: turned over, too near their row, over the trunk's lane and over a record channel
if {[info exists band_macros]} {
  set block [load_layout]
  lassign [lrange $band_macros end-4 end] path master orient
  set inst [macro $path]
  set location [$inst getLocation]
  set turned [expr {$orient eq "R0" ? "MX" : "R0"}]
  $inst setOrient $turned
  $inst setLocation {*}$location
  write_case band_orient "is placed $turned, not $orient"

  set block [load_layout]
  lassign $band_macros path master orient align
  set inst [macro $path]
  set row_box [[macro $align] getBBox]
  set depth [expr {[ord::microns_to_dbu $band_clearance_min] - $row_height}]
  lassign [$inst getLocation] x y
  if {[lsearch -exact $south_row $align] >= 0} {
    $inst setLocation $x [expr {[$row_box yMax] + $depth}]
  } else {
    $inst setLocation $x [expr {[$row_box yMin] - $depth - [[$inst getBBox] getDY]}]
  }
  write_case band_standoff "off the pin edge of"

  if {[info exists trunk_lane]} {
    set block [load_layout]
    set inst [macro [lindex $band_macros 0]]
    lassign [channel_span $trunk_lane] lx ux
    $inst setLocation [expr {$lx + $site_width - [[$inst getBBox] getDX]}] [lindex [$inst getLocation] 1]
    write_case band_lane "lies over the clock trunk's lane"
  }

  set block [load_layout]
  set inst [macro [lindex $band_macros end-4]]
  set pair [lindex $band_clear_of end]
  lassign [channel_span $pair] lx ux
  $inst setLocation [expr {$lx + $site_width - [[$inst getBBox] getDX]}] [lindex [$inst getLocation] 1]
  write_case band_channel "lies over the record channel between $pair"
}

# floorplan reports: over the frozen outline's bound, without the utilization, and off 52% by the rounding to rows
proc write_report {name text lines} {
  set file [open $::out_dir/$name.txt w]
  puts $file [join $lines \n]
  close $file
  expect_failure $name $text
}
set file [open $build_dir/floorplan/floorplan.txt]
set report [split [string trim [read $file]] \n]
close $file
proc with_utilization {report value {figure utilization_pct}} {
  lmap line $report { expr {[lindex $line 0] eq $figure ? "$figure $value" : $line} }
}
write_report utilization_frozen "of the frozen outline" \
  [with_utilization $report [format %.1f [expr {100 * $frozen_utilization_max + 0.5}]]]
write_report report_section "no utilization_pct in" [lsearch -all -inline -not $report utilization_pct*]
if {[info exists north_gaps]} {
  lassign $frozen_core frozen_width frozen_height
  set row_share [expr {$row_height / double([$block getDbUnitsPerMicron]) / $frozen_height}]
  set row_figure [expr {[info exists frozen_cell_area] ? "frozen_utilization_pct" : "utilization_pct"}]
  write_report utilization_rows "within one row's share" \
    [with_utilization $report [format %.1f [expr {100 * $core_utilization * (1 - 2 * $row_share)}]] $row_figure]
  write_report utilization_over "within one row's share" \
    [with_utilization $report [format %.1f [expr {100 * $core_utilization + 0.1}]] $row_figure]
}

# a reference level whose first two south channels trade places, as a changed pin order of release 1.5
if {[info exists pin_order_reference]} {
  set file [open $pin_order_reference]
  set reference [read $file]
  close $file
  set south [regexp -all -inline -line {^\s*south \{.*$} $reference]
  set swapped [string map [list [lindex $south 0] @first@ [lindex $south 1] [lindex $south 0]] $reference]
  set file [open $out_dir/pin_reference.tcl w]
  puts -nonewline $file [string map [list @first@ [lindex $south 1]] $swapped]
  close $file
  expect_failure pin_reference "pin order differs from that of"
}

# constraints naming a port that does not exist, and constraints that leave the reset pins untimed
set file [open $func_sdc]
set constraints [read $file]
close $file
set file [open $out_dir/unmatched.sdc w]
puts $file $constraints
puts $file "set_false_path -from \[get_ports smp_phase\]"
close $file
set file [open $out_dir/untimed.sdc w]
foreach line [split $constraints \n] {
  if {![string match "set_input_delay*rst_core_n*" $line] && ![string match "set_input_delay*apb_presetn*" $line]} {
    puts $file $line
  }
}
close $file
