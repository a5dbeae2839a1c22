# scratch copies of the finished DEF, or of the one that LAYOUT names, each with its spare cells broken in one
# way, in BAD_DIR if set
source flow/settings.tcl

set out_dir [expr {[info exists ::env(BAD_DIR)] ? $::env(BAD_DIR) : "$build_dir/check_selftest_spares"}]
file mkdir $out_dir
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/finish/$top.def"}]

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

proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no spare cell $name in $::layout"
  }
  return $inst
}

# The cluster whose loss leaves a register farthest from the rest is taken out, with its tie nets. A register
# is a scan flop here, and a cluster's place is the centre of its cells.
set block [load_layout]
set scan_masters [dict values $scan_twins]
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare\d+)_} [$inst getName] -> name]} {
    lassign [centre $inst] x y
    if {![dict exists $boxes $name]} {
      dict set boxes $name [list $x $y $x $y]
    }
    lassign [dict get $boxes $name] lx ly ux uy
    dict set boxes $name [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($ux, $x)}] [expr {max($uy, $y)}]]
  }
}
set centres [dict map {name box} $boxes {
  lassign $box lx ly ux uy
  list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
}]
set loss [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match spare* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] fx fy
  set first {Inf ""}
  set second Inf
  dict for {name centre} $centres {
    set distance [expr {hypot($fx - [lindex $centre 0], $fy - [lindex $centre 1])}]
    if {$distance < [lindex $first 0]} {
      set second [lindex $first 0]
      set first [list $distance $name]
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  set name [lindex $first 1]
  if {![dict exists $loss $name] || $second > [dict get $loss $name]} {
    dict set loss $name $second
  }
}
set removed [lindex [lsort -real -decreasing -stride 2 -index 1 $loss] 0]
puts "cluster_removed: $removed, a register then [format %.1f [expr {[dict get $loss $removed] / [$block getDbUnitsPerMicron]}]] um from the nearest cluster"
foreach inst [$block getInsts] {
  if {[string match ${removed}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match ${removed}_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
write_def $out_dir/cluster_removed.def

# a NAND gate of spare5 put to use, driving one of the inverters
set block [load_layout]
set net [odb::dbNet_create $block spare5_used]
[[cell spare5_nand2_0] findITerm Y] connect $net
[[cell spare5_inv_0] findITerm A] connect $net
write_def $out_dir/output_connected.def

# a pin of one tie of spare7 moved onto its neighbour, which then drives nine
set block [load_layout]
set first [[[cell spare7_tie1] findITerm L_LO] getNet]
set second [[[cell spare7_tie2] findITerm L_LO] getNet]
foreach iterm [$second getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $first
    break
  }
}
write_def $out_dir/tie_nine.def
