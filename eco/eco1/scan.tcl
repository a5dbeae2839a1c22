source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl
source eco/eco1/settings.tcl
source eco/eco1/procs.tcl

set ::clock_tree_built 1
load_corners $build_dir/clock/$top.odb {slow}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/scan
file mkdir $out_dir

set scan_masters [dict values $scan_twins]
set start [read_start_cells]
set new [lindex [compare_start $start] 0]
set new_flops {}
foreach iterm [clock_iterms $new] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ni $scan_masters} {
    error "scan: new flop [$inst getName] is no scan flop ([[$inst getMaster] getName])"
  }
  lappend new_flops $inst
}

# the clock port behind a pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

proc is_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The pins that a net reaches through buffers and inverters: scan data pins of scan flops, and the input of the
# buffer before a scan_out port.
proc scan_reach {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [[$inst getMaster] getName] in $::scan_masters} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        set output [output_net $inst]
        if {$output eq "NULL"} {
          continue
        }
        if {[lsearch -glob [lmap bterm [$output getBTerms] { $bterm getName }] {scan_out*}] >= 0} {
          lappend found $iterm
        } else {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# Each chain from its scan_in port: the flops in order, and for each flop the pin where the chain goes on (the
# next flop's SCD, or the input of the scan_out buffer).
proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan: scan_in\[$chain\] drives no net"
    }
    set flops {}
    set onward {}
    set net [$port getNet]
    while {1} {
      set reached [scan_reach $net]
      if {[llength $reached] != 1} {
        error "scan: chain $chain forks or breaks after [llength $flops] flops ([llength $reached] pins reached)"
      }
      set pin [lindex $reached 0]
      lappend onward $pin
      if {[[$pin getMTerm] getName] ne "SCD"} {
        break
      }
      set flop [$pin getInst]
      if {$flop in $flops} {
        error "scan: chain $chain runs in a loop at [$flop getName]"
      }
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        error "scan: chain $chain ends at [$flop getName], whose Q drives nothing"
      }
    }
    dict set chains $chain [list $flops $onward]
  }
  return $chains
}

set before [trace_chains]
set lengths_before [dict create]
dict for {chain entry} $before {
  dict set lengths_before $chain [llength [lindex $entry 0]]
}

# The clock port of each chain, from its flops.
set chain_port [dict create]
dict for {chain entry} $before {
  set ports [lsort -unique [lmap flop [lindex $entry 0] { clock_port [$flop findITerm CLK] }]]
  if {[llength $ports] != 1} {
    error "scan: chain $chain holds flops of the clocks $ports"
  }
  dict set chain_port $chain [lindex $ports 0]
}

# A new flop joins the chain of its clock at the nearest flop of that chain. A synchronizer's first stage is
# never the flop before it, so no first stage loses the follower that scan gives it.
set anchors {}
dict for {chain entry} $before {
  set flops [lindex $entry 0]
  set onward [lindex $entry 1]
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    if {![is_first_stage $flop]} {
      set next [lindex $onward [expr {$i + 1}]]
      lappend anchors [list $chain $flop $next [dict get $chain_port $chain] {*}[$flop getLocation]]
    }
  }
}
set groups [dict create]
foreach inst $new_flops {
  set port [clock_port [$inst findITerm CLK]]
  set place [$inst getLocation]
  set best ""
  foreach anchor $anchors {
    lassign $anchor chain flop onward anchor_port x y
    if {$anchor_port ne $port} {
      continue
    }
    set length [distance $place [list $x $y]]
    if {$best eq "" || $length < $best_length} {
      set best $anchor
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "scan: no chain of $port for [$inst getName]"
  }
  dict lappend groups [lrange $best 0 2] $inst
}

# Within a group the flops follow one another by place, each the nearest to the last, from the anchor flop on.
set inserted {}
dict for {key flops} $groups {
  lassign $key chain anchor onward
  set place [$anchor getLocation]
  set ordered {}
  while {[llength $flops]} {
    set by_distance [lmap inst $flops { list [distance $place [$inst getLocation]] $inst }]
    set nearest [lindex [lsort -real -index 0 $by_distance] 0 1]
    lappend ordered $nearest
    set flops [lsearch -all -inline -not -exact $flops $nearest]
    set place [$nearest getLocation]
  }
  set net [$onward getNet]
  foreach inst $ordered {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm Q] connect $net
    }
  }
  $onward disconnect
  $onward connect $net
  lappend inserted [list $chain [$anchor getName] [llength $ordered]]
}

# Scan enable and reset pins of the new flops go to the nearest net with room of their own tree, with the
# polarity that they had.
proc hang_on_tree {iterms kind} {
  set moves 0
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: $kind [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
    }
  }
  set by_root [dict create]
  foreach iterm $iterms {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [tree_root $net] root polarity
    dict lappend by_root [list $root $polarity] $iterm
    $iterm disconnect
  }
  set pin_name [expr {$kind eq "scan enable" ? "SCE" : "RESET_B"}]
  dict for {key pins} $by_root {
    lassign $key root polarity
    set leaves {}
    foreach {net net_polarity} [tree_nets_from $root] {
      if {$net_polarity != $polarity} {
        continue
      }
      foreach load [loads $net] {
        if {[[$load getMTerm] getName] eq $pin_name} {
          lappend leaves $net
          break
        }
      }
    }
    foreach iterm $pins {
      set place [iterm_place $iterm]
      set best ""
      foreach net $leaves {
        if {[llength [loads $net]] >= $::fanout_max} {
          continue
        }
        set length [distance $place [net_place $net]]
        if {$best eq "" || $length < $best_length} {
          set best $net
          set best_length $length
        }
      }
      if {$best eq ""} {
        error "scan: no $kind net of the tree of [$root getName] has room"
      }
      $iterm connect $best
      incr moves
    }
  }
  return $moves
}
set enables [hang_on_tree [lmap inst $new_flops { $inst findITerm SCE }] "scan enable"]
set resets [hang_on_tree [lmap inst $new_flops { $inst findITerm RESET_B }] "reset"]

# every scan flop on exactly one chain, and no chain ending on a first stage
set after [trace_chains]
set on_chain [dict create]
set file [open $out_dir/chains.txt w]
dict for {chain entry} $after {
  set flops [lindex $entry 0]
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} {
      error "scan: [$flop getName] lies on two chains"
    }
    dict set on_chain $flop $chain
    puts $file "$chain [$flop getName]"
  }
  if {[is_first_stage [lindex $flops end]]} {
    error "scan: chain $chain ends on the first stage [[lindex $flops end] getName]"
  }
}
close $file
set off_chain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $on_chain $inst]} {
    lappend off_chain [$inst getName]
  }
}
if {[llength $off_chain]} {
  error "scan: [llength $off_chain] scan flops on no chain, first [lindex $off_chain 0]"
}

set file [open $out_dir/chain_lengths.tsv w]
puts $file [join {chain clock flops_before flops_after} \t]
dict for {chain entry} $after {
  set row [list $chain [dict get $chain_port $chain] [dict get $lengths_before $chain] [llength [lindex $entry 0]]]
  puts $file [join $row \t]
}
close $file
set file [open $out_dir/insertions.tsv w]
puts $file [join {chain after_flop new_flops} \t]
foreach entry $inserted {
  puts $file [join $entry \t]
}
close $file

set file [open $out_dir/summary.txt w]
puts $file "new_scan_flops [llength $new_flops]"
puts $file "insertion_points [llength $inserted]"
dict for {chain entry} $after {
  puts $file "chain${chain}_flops [dict get $lengths_before $chain] [llength [lindex $entry 0]]"
}
puts $file "scan_enable_pins_hung $enables"
puts $file "reset_pins_hung $resets"
close $file
check_placement
check_start_places $start scan
save_stage scan
