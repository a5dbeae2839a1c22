source flow/settings.tcl
source flow/load.tcl

read_db $build_dir/global_place/$top.odb
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# the clock port behind a pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$inst findITerm A]
    }
    if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} {
      break
    }
    set net [$clock_input getNet]
  }
  error "scan stitch: no clock port behind [[$iterm getInst] getName]"
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $q connect $net
  }
  return [$q getNet]
}

# scan flops by clock; a synchronizer's first stage travels with the flop it feeds, so no chain ends on it
set domain {}
set follower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  dict set domain $inst [clock_port [$inst findITerm CLK]]
  foreach pattern $sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      set readers {}
      foreach iterm [[q_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend readers [$iterm getInst]
        }
      }
      if {[llength $readers] != 1 || [[[lindex $readers 0] getMaster] getName] ni $scan_masters} {
        error "scan stitch: [$inst getName] does not feed exactly one flop"
      }
      dict set follower $inst [lindex $readers 0]
    }
  }
}
set followed [dict values $follower]
set units {core {} apb {}}
dict for {inst port} $domain {
  if {$inst in $followed} {
    continue
  }
  switch $port {
    clk_core { set group core }
    clk_apb { set group apb }
    default { error "scan stitch: [$inst getName] is clocked from $port" }
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lassign [$inst getLocation] x y
  dict lappend units $group [list [microns $x] [microns $y] $members]
}

# out along the lower half and back along the upper half of a slice, in columns that alternate in direction,
# so both ends of a chain lie at the west side of its slice. Where a macro in the band has flops of the slice
# below and above it in a column, the halves meet at its lower edge there, not at the middle, so that no link
# crosses the macro: each such link has to go round one of its ends, and the links of every column under the
# run store of hds_top_3mm met at its corners and overfilled the routes there.
set column_width 20.0
set band_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend band_macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
proc order_slice {units} {
  set ys [lsort -real [lmap unit $units { lindex $unit 1 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  # each column's split: the lower edge of a macro with flops below and above it in that column, else the middle
  set by_column [dict create]
  foreach unit $units {
    dict lappend by_column [expr {int(floor([lindex $unit 0] / $::column_width))}] [lindex $unit 1]
  }
  set split [dict create]
  dict for {column column_ys} $by_column {
    set lowest [tcl::mathfunc::min {*}$column_ys]
    set highest [tcl::mathfunc::max {*}$column_ys]
    set from [expr {$column * $::column_width}]
    set to [expr {$from + $::column_width}]
    set at $middle
    set nearest ""
    foreach macro $::band_macros {
      lassign $macro lx ly ux uy
      if {$ux <= $from || $lx >= $to || $lowest >= $ly || $highest <= $uy} {
        continue
      }
      if {$nearest eq "" || abs($ly - $middle) < $nearest} {
        set nearest [expr {abs($ly - $middle)}]
        set at $ly
      }
    }
    dict set split $column $at
  }
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {int(floor($x / $::column_width))}]
    if {$y < [dict get $split $column]} {
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list 0 $column $along $unit]
    } else {
      set along [expr {$column % 2 ? $y : -$y}]
      lappend keyed [list 1 [expr {-$column}] $along $unit]
    }
  }
  set ordered [lsort -real -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered { lindex $item 3 }]
}
# core flops in slices west to east of equal size; clk_apb flops on their own chain
set core_chains [expr {$scan_chain_count - 1}]
set core_units [lsort -real -index 0 [dict get $units core]]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 2]]
}
set chains {}
set slice {}
set count 0
set chain 0
foreach unit $core_units {
  lappend slice $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= ($chain + 1) * $core_flops / double($core_chains) && $chain < $core_chains - 1} {
    dict set chains $chain [order_slice $slice]
    set slice {}
    incr chain
  }
}
dict set chains $chain [order_slice $slice]
if {$chain != $core_chains - 1 || $scan_apb_chain != $core_chains} {
  error "scan stitch: chains do not match the settings"
}
dict set chains $scan_apb_chain [order_slice [dict get $units apb]]

# scan_in -> SCD ... Q -> SCD ... Q -> the output buffer of scan_out
file mkdir $build_dir/scan_stitch
set listing [open $build_dir/scan_stitch/chains.txt w]
dict for {chain members} $chains {
  set flops [concat {*}[lmap unit $members { lindex $unit 2 }]]
  set port [$block findBTerm scan_in\[$chain\]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $port connect $net
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
    puts $listing "$chain [$inst getName]"
  }
  set driver [[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "scan stitch: scan_out\[$chain\] has no output buffer"
  }
  [[$driver getInst] findITerm A] connect $net
  puts "chain $chain: [llength $flops] flops"
}
close $listing
save_stage scan_stitch
