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

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# a south macro turned with its pins away from the band
set block [load_layout]
[macro [lindex $south_row 2]] setOrient R0
write_def $out_dir/orientation.def

# a north macro moved onto its neighbour
set block [load_layout]
set inst [macro [lindex $north_row 2]]
set neighbour [[macro [lindex $north_row 0]] getBBox]
$inst setLocation [expr {[$neighbour xMax] - 1000}] [[$inst getBBox] yMin]
write_def $out_dir/overlap.def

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
write_def $out_dir/pin_side.def

# the westmost south macro moved east by one placement site, which keeps its channel blocked
set block [load_layout]
set inst [macro [lindex $south_row 0]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
write_def $out_dir/macro_site.def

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
write_def $out_dir/pin_track.def

# a cell placed in the channel west of the run store
set block [load_layout]
set box [[macro [lindex $south_row 4]] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
    $inst setLocation [expr {[$box xMin] - 20000}] [expr {[$box yMin] + 100000}]
    break
  }
}
write_def $out_dir/channel_cell.def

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
write_def $out_dir/collar_far.def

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
write_def $out_dir/sequencer_west.def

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
write_def $out_dir/gate_test_enable.def

# a macro's array supply left unconnected
set block [load_layout]
[[macro [lindex $north_row 6]] findITerm VDDARRAY!] disconnect
write_def $out_dir/supply_pin.def

# a supply strap on TopMetal2
set block [load_layout]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] 100000 100000 600000 104000 STRIPE
write_def $out_dir/topmetal2.def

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
write_def $out_dir/chain_clocks.def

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
write_def $out_dir/chain_lengths.def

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
