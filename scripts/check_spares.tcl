# the layout is the DEF named by LAYOUT, else the finished one
# SPARES_USED names the spare cells that a change has connected. Each must drive a load, and the rules of ties,
# open outputs, clock nets and chains hold for the other spares alone.
source flow/settings.tcl

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/finish/$top.def"}]
if {![file exists $layout]} {
  error "no layout $layout"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $macro_slow_libs {
  read_liberty $lib
}
read_def $layout
set block [ord::get_db_block]

# spare_rows holds a fraction and an offset for each row
set cluster_count [expr {$spare_clusters_per_row * [llength $spare_rows] / 2}]
set contents {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_mux2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_4 1
}
set flops_per_cluster 2
set ties_per_cluster 4
set tie_fanout_max 8
set tie_reach 50.0
set flop_reach 200.0
set share_max_pct 2.0
set scan_masters [dict values $scan_twins]
set failed 0

proc report {rule failures} {
  if {[llength $failures]} {
    foreach text [lrange $failures 0 9] {
      puts "FAIL: $rule: $text"
    }
    if {[llength $failures] > 10} {
      puts "FAIL: $rule: [expr {[llength $failures] - 10}] more"
    }
    set ::failed 1
  } else {
    puts "PASS: $rule"
  }
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# spare cells by cluster
set clusters [dict create]
set failures {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare\d+)_} [$inst getName] -> name]} {
    dict lappend clusters $name $inst
  } elseif {[string match spare* [$inst getName]]} {
    lappend failures "[$inst getName] belongs to no cluster"
  }
}
report "names" $failures

# spare cells in use
set used [dict create]
set used_names [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : {}}]
if {[llength $used_names]} {
  set failures {}
  foreach name $used_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare\d+_} $name] || [is_tie $inst]} {
      lappend failures "$name is no spare gate or flop of the layout"
      continue
    }
    dict set used $inst 1
    set loaded 0
    foreach iterm [signal_iterms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend failures "$name is listed as used but drives nothing"
    }
  }
  set spare_count 0
  dict for {name insts} $clusters {
    foreach inst $insts {
      if {![is_tie $inst]} {
        incr spare_count
      }
    }
  }
  puts "spares used [dict size $used] of $spare_count, [expr {$spare_count - [dict size $used]}] free"
  report "used spares drive a load" $failures
}

# count and contents
set failures {}
if {[dict size $clusters] != $cluster_count} {
  lappend failures "[dict size $clusters] clusters, not $cluster_count"
}
dict for {name insts} $clusters {
  set found [dict create]
  set flops 0
  set ties 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
      incr flops
    } elseif {[is_tie $inst]} {
      incr ties
    } else {
      dict incr found $master
    }
  }
  if {$flops != $flops_per_cluster} {
    lappend failures "$name holds $flops scan flops, not $flops_per_cluster"
  }
  if {$ties != $ties_per_cluster} {
    lappend failures "$name holds $ties ties, not $ties_per_cluster"
  }
  dict for {master count} $contents {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $count} {
      lappend failures "$name holds $have $master, not $count"
    }
    dict unset found $master
  }
  dict for {master count} $found {
    lappend failures "$name holds $count $master, which a cluster does not"
  }
}
report "clusters and contents" $failures

# every input on a tie of its own cluster, each tie within reach of its pins and not over its fanout
set failures {}
dict for {name insts} $clusters {
  foreach inst $insts {
    if {[is_tie $inst]} {
      set output [lindex [signal_iterms $inst OUTPUT] 0]
      set net [$output getNet]
      if {$net eq "NULL"} {
        lappend failures "[$inst getName] drives nothing"
        continue
      }
      set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
      if {[llength $loads] > $tie_fanout_max} {
        lappend failures "[$inst getName] drives [llength $loads] pins, over $tie_fanout_max"
      }
      if {[llength [$net getBTerms]]} {
        lappend failures "[$inst getName] drives a port"
      }
      lassign [centre $inst] tx ty
      foreach iterm $loads {
        lassign [centre [$iterm getInst]] px py
        set distance [expr {hypot($px - $tx, $py - $ty)}]
        if {$distance > $tie_reach} {
          lappend failures "[$inst getName] lies [format %.1f $distance] um from [[$iterm getInst] getName], over $tie_reach"
        }
      }
      continue
    }
    if {[dict exists $used $inst]} {
      continue
    }
    foreach iterm [signal_iterms $inst INPUT] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![is_tie [$driver getInst]] || [lsearch -exact $insts [$driver getInst]] < 0} {
        lappend failures "$pin is not on a tie of $name"
      }
    }
  }
}
report "inputs on four ties a cluster, at most $tie_fanout_max pins each, within $tie_reach um" $failures

# outputs open
set failures {}
dict for {name insts} $clusters {
  foreach inst $insts {
    if {[is_tie $inst] || [dict exists $used $inst]} {
      continue
    }
    foreach iterm [signal_iterms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is connected to [$net getName]"
      }
    }
  }
}
report "outputs open" $failures

# The clock nets are the cone of the clock ports up to the edge-triggered registers, through buffers, clock
# gates and all other logic.
set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no instance of the register [get_full_name $cell]"
  }
  if {![[$inst getMaster] isBlock]} {
    dict set registers $inst 1
  }
}
set clock_nets [dict create]
set queue {}
foreach port {clk_core clk_apb} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $registers $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [signal_iterms $inst OUTPUT] {
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# spare flops off the clock nets and the scan chains
set failures {}
dict for {name insts} $clusters {
  foreach inst $insts {
    if {[dict exists $used $inst]} {
      continue
    }
    foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
      if {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [$iterm getNet]]} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on the clock net [[$iterm getNet] getName]"
      }
    }
    if {[[$inst getMaster] getName] in $scan_masters} {
      foreach pin {SCD SCE} {
        set net [[$inst findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
          lappend failures "[$inst getName]/$pin is not tied, so the flop may be on a chain"
        }
      }
    }
  }
}
report "spares off the clock nets and the scan chains" $failures

# every register within reach of a cluster
set centres {}
dict for {name insts} $clusters {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  lappend centres [list $name [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set failures {}
set worst 0.0
set worst_name ""
set count 0
dict for {inst flag} $registers {
  if {[string match spare* [$inst getName]] && ![dict exists $used $inst]} {
    continue
  }
  incr count
  lassign [centre $inst] fx fy
  set nearest Inf
  foreach centre $centres {
    lassign $centre name x y
    set nearest [expr {min($nearest, hypot($fx - $x, $fy - $y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
  if {$nearest > $flop_reach} {
    lappend failures "[$inst getName] lies [format %.1f $nearest] um from the nearest cluster, over $flop_reach"
  }
}
if {$count == 0} {
  lappend failures "no register found"
}
puts "registers $count, worst distance to a cluster [format %.1f $worst] um ($worst_name)"
report "every register within $flop_reach um of a cluster" $failures

# area by Liberty, fill and blocks aside
set spare_area 0.0
set cell_area 0.0
set failures {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq ""} {
    lappend failures "no Liberty cell for [$master getName]"
    continue
  }
  set area [get_property [lindex $cell 0] area]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
puts "spare area [format %.1f $spare_area] um2 of [format %.1f $cell_area] um2, [format %.2f $share]%"
if {$spare_area == 0} {
  lappend failures "no spare area"
}
if {$share > $share_max_pct} {
  lappend failures "spares take [format %.2f $share]% of the standard-cell area, over $share_max_pct%"
}
report "spare area share" $failures

if {$failed} {
  puts "check of $layout: spare cells fail"
  exit 1
}
puts "check of $layout: [dict size $clusters] spare clusters as set[expr {[dict size $used] ? ", [dict size $used] spare cells in use" : ""}]"
