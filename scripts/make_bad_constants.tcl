source flow/settings.tcl

# broken copies of the layout that LAYOUT names, else the finished one, in BAD_DIR
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/finish/$top.def"}]
set out_dir $::env(BAD_DIR)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

proc load_layout {} {
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $::layout
  return [ord::get_db_block]
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# tie cells with their output pin and its loads
proc ties {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        lappend found [list $inst $iterm $loads]
      }
    }
  }
  return $found
}

proc distance {from to} {
  lassign [$from getAvgXY] ok fx fy
  lassign [$to getAvgXY] ok tx ty
  um [expr {abs($fx - $tx) + abs($fy - $ty)}]
}

# a buffer between a tie cell of macro pins alone and its loads
set block [load_layout]
set inst ""
foreach tie [ties $block] {
  lassign $tie inst output loads
  set macro_pins 0
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  if {[llength $loads] && $macro_pins == [llength $loads]} {
    break
  }
  set inst ""
}
if {$inst eq ""} {
  error "no tie cell drives macro pins alone"
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] selftest_tie_buffer]
$buffer setLocation {*}[$inst getLocation]
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block selftest_tie_buffer_out]
foreach load $loads {
  $load disconnect
  $load connect $net
}
[$buffer findITerm A] connect [$output getNet]
[$buffer findITerm X] connect $net
puts "tie_buffer: selftest_tie_buffer between [$inst getName] and its [llength $loads] pins"
write_def $out_dir/tie_buffer.def

# a ninth pin on a full tie cell, taken from a tie of the same kind within 40 um
set block [load_layout]
set ties [ties $block]
set moved ""
foreach tie $ties {
  lassign $tie inst output loads
  if {[llength $loads] != 8} {
    continue
  }
  foreach other $ties {
    lassign $other other_inst other_output other_loads
    if {$other_inst eq $inst || [[$other_inst getMaster] getName] ne [[$inst getMaster] getName]} {
      continue
    }
    foreach load $other_loads {
      if {[distance $output $load] < 40.0} {
        set moved $load
        break
      }
    }
    if {$moved ne ""} {
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no pin of another tie cell lies within 40 um of a full one"
}
$moved disconnect
$moved connect [$output getNet]
puts "nine_pins: [[$moved getInst] getName]/[[$moved getMTerm] getName] moved onto [$inst getName]"
write_def $out_dir/nine_pins.def

# a flip-flop tied through its reset pin moved 60 um further from its tie cell
set block [load_layout]
set core [$block getDieArea]
set shift [ord::microns_to_dbu 60.0]
set flop ""
foreach tie [ties $block] {
  lassign $tie inst output loads
  foreach load $loads {
    if {[[$load getMTerm] getName] ne "RESET_B"} {
      continue
    }
    lassign [$load getAvgXY] ok x y
    lassign [$output getAvgXY] ok tie_x tie_y
    set step [expr {$x >= $tie_x ? $shift : -$shift}]
    lassign [[$load getInst] getLocation] inst_x inst_y
    if {$inst_x + $step > [$core xMin] + $shift && $inst_x + $step < [$core xMax] - $shift} {
      set flop [$load getInst]
      break
    }
  }
  if {$flop ne ""} {
    break
  }
}
if {$flop eq ""} {
  error "no flip-flop tied through its reset pin"
}
$flop setLocation [expr {$inst_x + $step}] $inst_y
puts "far_pin: [$flop getName] moved [expr {$step > 0 ? "east" : "west"}] by 60 um, now\
  [format %.1f [distance $output $load]] um from [$inst getName]"
write_def $out_dir/far_pin.def

# the self-test enable of one macro port held low by a tie cell beside it
set block [load_layout]
set pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_BIST_EN]
    break
  }
}
if {$pin eq "" || $pin eq "NULL"} {
  error "no macro with an A_BIST_EN pin"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] selftest_bist_tie]
lassign [$pin getAvgXY] ok x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
[$tie findITerm VDD] connect [$block findNet VDD]
[$tie findITerm VSS] connect [$block findNet VSS]
set net [odb::dbNet_create $block selftest_bist_tie]
[$tie findITerm L_LO] connect $net
$pin disconnect
$pin connect $net
puts "tied_enable: [[$pin getInst] getName]/A_BIST_EN held low by selftest_bist_tie"
write_def $out_dir/tied_enable.def
