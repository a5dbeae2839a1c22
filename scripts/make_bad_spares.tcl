# scratch copies of the finished DEF, each with its spare cells broken in one way
source flow/settings.tcl

set out_dir $build_dir/check_selftest_spares
file mkdir $out_dir
set layout $build_dir/finish/$top.def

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

# cluster spare10, in the middle of the south row, taken out with its tie nets
set block [load_layout]
foreach inst [$block getInsts] {
  if {[string match spare10_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare10_* [$net getName]]} {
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
