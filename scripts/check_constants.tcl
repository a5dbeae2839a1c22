# the layout is the DEF named by LAYOUT, else the finished one
# TIE_LOADS_OUT names a table to write of each tie cell's pin count, and TIE_LOADS_BEFORE such a table of an
# earlier layout, against which the ties that lost pins are listed
source flow/settings.tcl

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/finish/$top.def"}]
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set tie_fanout_max 8
set tie_reach_max 50.0

# The memory self-test drives these macro pins from its collars and the clock, so none may be constant, and the
# write mask of the port that it writes must be held at one.
set bist_driven {
  RM_IHPSG13_2P_512x32_c2_bm_bist {A_BIST_CLK A_BIST_EN A_BIST_MEN A_BIST_REN A_BIST_ADDR*
    B_BIST_CLK B_BIST_EN B_BIST_MEN B_BIST_WEN B_BIST_ADDR* B_BIST_DIN*}
  RM_IHPSG13_2P_256x32_c2_bm_bist {A_BIST_CLK A_BIST_EN A_BIST_MEN A_BIST_REN A_BIST_ADDR*
    B_BIST_CLK B_BIST_EN B_BIST_MEN B_BIST_WEN B_BIST_ADDR* B_BIST_DIN*}
  RM_IHPSG13_1P_512x32_c2_bm_bist {A_BIST_CLK A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR* A_BIST_DIN*}
}
set bist_ones {
  RM_IHPSG13_2P_512x32_c2_bm_bist {B_BIST_BM*}
  RM_IHPSG13_2P_256x32_c2_bm_bist {B_BIST_BM*}
  RM_IHPSG13_1P_512x32_c2_bm_bist {A_BIST_BM*}
}

# Spare cells bring tie cells of their own, held to the same fanout and reach. Their buffers and inverters alone
# may sit on a constant net.
proc is_spare {inst} {
  string match spare* [$inst getName]
}

proc is_tie {inst} {
  expr {[[$inst getMaster] getName] in $::tie_masters}
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc location {object} {
  if {[$object getObjectType] eq "dbBTerm"} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [$object getAvgXY] ok x y
  if {!$ok} {
    error "[[$object getInst] getName]/[[$object getMTerm] getName] has no placed shape"
  }
  list [um $x] [um $y]
}

proc object_name {object} {
  if {[$object getObjectType] eq "dbBTerm"} {
    return "port [$object getName]"
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc check {} {
  if {![file exists $::layout]} {
    error "no layout $::layout"
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_liberty $::slow_lib
  foreach lib $::macro_slow_libs {
    read_liberty $lib
  }
  read_def $::layout
  set block [ord::get_db_block]
  set failures {}

  # constant nets from every tie cell, through buffers and inverters
  set constant [dict create]
  set queue {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[is_tie $inst]} {
      lappend ties $inst
      set net [output_net $inst]
      if {$net ne "NULL"} {
        lappend queue [list $net [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi"}]]
      }
    }
  }
  if {![llength $ties]} {
    error "no tie cell in $::layout"
  }
  set repeaters 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net value
    set queue [lrange $queue 1 end]
    if {[dict exists $constant [$net getName]]} {
      continue
    }
    dict set constant [$net getName] $value
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      if {![is_spare $inst]} {
        lappend failures "[$inst getName] ([[$inst getMaster] getName]) has the constant net [$net getName] at its input"
        incr repeaters
      }
      set output [output_net $inst]
      if {$output ne "NULL"} {
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        lappend queue [list $output [expr {[get_property $cell is_inverter] ? !$value : $value}]]
      }
    }
  }

  # the self-test's macro pins
  set bist_pins 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::bist_driven $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set value [expr {$net ne "NULL" && [dict exists $constant [$net getName]] ? [dict get $constant [$net getName]] : ""}]
      foreach pattern [dict get $::bist_driven $master] {
        if {[string match $pattern $pin]} {
          incr bist_pins
          if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
            lappend failures "the self-test pin [object_name $iterm] is not driven"
          } elseif {$value ne ""} {
            lappend failures "the self-test pin [object_name $iterm] is held at $value"
          }
        }
      }
      foreach pattern [dict get $::bist_ones $master] {
        if {[string match $pattern $pin]} {
          incr bist_pins
          if {$value ne "1"} {
            lappend failures "the write mask pin [object_name $iterm] is not held at 1"
          }
        }
      }
    }
  }

  # each tie cell: its pins and how far they lie
  set pins 0
  set crowded 0
  set far 0
  set fanout_max 0
  set reach_max 0.0
  set ::tie_loads [dict create]
  foreach inst $ties {
    set net [output_net $inst]
    dict set ::tie_loads [$inst getName] 0
    if {$net eq "NULL"} {
      continue
    }
    set loads [concat [$net getBTerms] [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]]
    set fanout [llength $loads]
    dict set ::tie_loads [$inst getName] $fanout
    incr pins $fanout
    set fanout_max [expr {max($fanout_max, $fanout)}]
    if {$fanout > $::tie_fanout_max} {
      lappend failures "tie cell [$inst getName] drives $fanout pins, over $::tie_fanout_max"
      incr crowded
    }
    lassign [location [output_iterm $inst]] tx ty
    foreach load $loads {
      lassign [location $load] x y
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      set reach_max [expr {max($reach_max, $distance)}]
      if {$distance > $::tie_reach_max} {
        lappend failures "[object_name $load] lies [format %.1f $distance] um from its tie cell [$inst getName],\
          over $::tie_reach_max"
        incr far
      }
    }
  }

  # a constant reset pin hangs on a tie cell itself
  set tied_resets 0
  set untied_resets 0
  foreach pin [all_registers -async_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      lappend failures "the reset pin [object_name $iterm] is not driven"
      incr untied_resets
      continue
    }
    if {![dict exists $constant [$net getName]]} {
      continue
    }
    if {[is_tie [[$net getFirstOutput] getInst]]} {
      incr tied_resets
    } else {
      lappend failures "the constant reset pin [object_name $iterm] is driven by\
        [[[$net getFirstOutput] getInst] getName], no tie cell"
      incr untied_resets
    }
  }

  puts "tie_cells [llength $ties]"
  puts "self_test_macro_pins $bist_pins"
  puts "constant_nets [dict size $constant]"
  puts "tied_pins $pins"
  puts "tied_reset_pins $tied_resets"
  puts "repeaters_on_constant_nets $repeaters"
  puts "reset_pins_not_on_a_tie $untied_resets"
  puts "tie_fanout_max $fanout_max (at most $::tie_fanout_max)"
  puts "ties_over_fanout $crowded"
  puts "tie_reach_max_um [format %.1f $reach_max] (at most $::tie_reach_max)"
  puts "pins_out_of_reach $far"

  if {[info exists ::env(TIE_LOADS_OUT)]} {
    set file [open $::env(TIE_LOADS_OUT) w]
    puts $file "# Generated by scripts/check_constants.tcl from $::layout: pins of each tie cell."
    dict for {name count} $::tie_loads {
      puts $file "$name\t$count"
    }
    close $file
  }
  if {[info exists ::env(TIE_LOADS_BEFORE)]} {
    compare_tie_loads $::env(TIE_LOADS_BEFORE)
  }
  return $failures
}

# ties that lost or gained pins since the earlier layout, and ties that only one of them holds
proc compare_tie_loads {path} {
  set file [open $path]
  set before [dict create]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {![regexp {^(\S+)\t(\d+)$} $line -> name count]} {
      error "$path: cannot read the line: $line"
    }
    dict set before $name $count
  }
  close $file
  if {![dict size $before]} {
    error "$path holds no tie cell"
  }
  set freed {}
  set released 0
  set idle 0
  set gained 0
  set gone 0
  dict for {name count} $before {
    if {![dict exists $::tie_loads $name]} {
      incr gone
      continue
    }
    set now [dict get $::tie_loads $name]
    if {$now < $count} {
      lappend freed "$name $count -> $now"
      incr released [expr {$count - $now}]
      if {$now == 0} {
        incr idle
      }
    } elseif {$now > $count} {
      incr gained
    }
  }
  set added [llength [lmap name [dict keys $::tie_loads] { expr {[dict exists $before $name] ? [continue] : $name} }]]
  puts "ties_freed [llength $freed] ($released pins released, $idle ties left with no pin)"
  foreach entry $freed {
    puts "tie_freed $entry"
  }
  puts "ties_gaining_pins $gained"
  puts "ties_only_before $gone"
  puts "ties_only_now $added"
}

if {[catch check failures]} {
  puts "FAIL: the constants check of $layout could not run: $failures"
  exit 1
}
if {[llength $failures]} {
  foreach text [lrange $failures 0 19] {
    puts "FAIL: $text"
  }
  puts "FAIL: constants of $layout: [llength $failures] failures"
  exit 1
}
puts "PASS: constants of $layout: every constant pin on a tie cell of at most $tie_fanout_max pins within\
  $tie_reach_max um, no buffer or inverter on a constant net, every self-test pin of the macros driven and the\
  written ports' self-test masks held at 1"
