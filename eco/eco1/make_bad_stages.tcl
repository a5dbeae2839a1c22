source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl
source eco/eco1/settings.tcl
source eco/eco1/procs.tcl

# One broken input of an ECO stage: BAD_CASE names it, and the copy goes where the stage of ECO1_BUILD looks
# for its input.
set case $::env(BAD_CASE)
set source_dir $::env(BAD_SOURCE)
set cases {
  moved_start netlist
  open_clock place
  crowded_leaf place
  broken_chain clock
  slow_path scan
  blocked_pins repair
  blocked_access repair
  dull_clock route
}
set input [dict get $cases $case]
set ::clock_tree_built 1
load_corners $source_dir/$input/$top.odb {slow}
set block [ord::get_db_block]
set start [read_start_cells]
set new [lindex [compare_start $start] 0]
set new_flops [lmap iterm [clock_iterms $new] { $iterm getInst }]

switch $case {
  moved_start {
    # a start flop ten microns off its place
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [dict exists $start [$inst getName]]} {
        break
      }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
    puts "moved [$inst getName]"
  }
  open_clock {
    set inst [lindex $new_flops 0]
    [$inst findITerm CLK] disconnect
    puts "opened the clock of [$inst getName]"
  }
  crowded_leaf {
    # a ninth flop on a full clk_core leaf, taken from another leaf
    foreach net [$block getNets] {
      if {[string match clknet_leaf_*_clk_core [$net getName]] && [llength [loads $net]] == $fanout_max} {
        break
      }
    }
    foreach inst [$block getInsts] {
      set clock [$inst findITerm CLK]
      if {[dict exists $start [$inst getName]] && $clock ne "NULL" && [$clock getNet] ne "NULL"
          && [string match clknet_leaf_*_clk_core [[$clock getNet] getName]] && [$clock getNet] ne $net} {
        break
      }
    }
    $clock disconnect
    $clock connect $net
    puts "[$inst getName] moved onto [$net getName]"
  }
  broken_chain {
    # the scan input of the first flop of chain 3, behind the port's buffer, left open
    set net [[$block findBTerm {scan_in[3]}] getNet]
    set opened ""
    while {$opened eq ""} {
      set load [lindex [loads $net] 0]
      if {[[$load getMTerm] getName] eq "SCD"} {
        $load disconnect
        set opened [$load getInst]
      } else {
        set net [output_net [$load getInst]]
      }
    }
    puts "opened [$opened getName]/SCD"
  }
  slow_path {
    # twenty delay cells that no repair may touch, before the data pin of a new clk_core flop
    foreach inst $new_flops {
      if {[string match u_runb.active_x* [$inst getName]]} {
        break
      }
    }
    set data [$inst findITerm D]
    set net [$data getNet]
    $data disconnect
    lassign [$inst getLocation] x y
    for {set i 0} {$i < 20} {incr i} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] bad_delay$i]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block bad_delay_net$i]
      [$cell findITerm X] connect $net
      $cell setDoNotTouch 1
    }
    $data connect $net
    puts "twenty delay cells before [$inst getName]/D"
  }
  blocked_pins {
    # routing blockages on every routing layer, 40 um round a new flop, whose nets the global route can then
    # only lead through full gcells
    set inst [lindex $new_flops 0]
    set box [$inst getBBox]
    set margin [expr {20 * [$block getDbUnitsPerMicron]}]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {[$box xMin] - $margin}] \
        [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
    puts "routing blockages round [$inst getName]"
  }
  blocked_access {
    # a Metal2 blockage over a new flop: the global route passes, and the detailed route has no way up from
    # the pins
    set inst [lindex $new_flops 0]
    set box [$inst getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts "Metal2 blockage over [$inst getName]"
  }
  dull_clock {
    # the routed layout as it is, judged against a clock slew limit under its own slews
    puts "the routed layout unchanged"
  }
}
file mkdir $build_dir/$input
write_db $build_dir/$input/$top.odb
