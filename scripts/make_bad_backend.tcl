source flow/settings.tcl
source flow/backend_settings.tcl

set out_dir $build_dir/check_selftest_backend
file mkdir $out_dir
set layout $build_dir/finish/$top.def
set parasitics $build_dir/finish/slow.spef

# Each broken input comes with a pattern of the FAIL line that it must cause. A check that could not run, or that
# failed for another reason, writes no such line.
proc expect_failure {name pattern} {
  set file [open $::out_dir/$name.expect w]
  puts $file $pattern
  close $file
}
proc literal {text} {
  regsub -all {[][\\.*+?^$(){}|]} $text {\\&}
}

# every capacitance thirty times larger: the tree arrives far too late
set file [open $parasitics]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1(\.\d+)? PF} $text {*C_UNIT 30 PF} text]} {
  error "no capacitance unit in $parasitics"
}
set file [open $out_dir/slow_tree.spef w]
puts -nonewline $file $text
close $file
unset text
expect_failure slow_tree {^FAIL: clk_core insertion delay and skew: median insertion delay [0-9.]+ ns over}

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

# two delay cells between a clk_core leaf net of the tree and its registers, eight at most: those registers a good
# 1 ns late
set block [load_layout]
set leaf ""
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [string match clknet*clk_core [[$clock getNet] getName]]} {
    set leaf [$clock getNet]
    break
  }
}
if {$leaf eq ""} {
  error "no leaf net of the clock tree"
}
set loads [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set net $leaf
lassign [[$clock getInst] getLocation] x y
foreach index {1 2} {
  set delay [odb::dbInst_create $block $master selftest_delay$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block selftest_delay$index]
  [$delay findITerm X] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
write_def $out_dir/late_leaf.def

# the median stays, so skew must be the first and only reason
expect_failure late_leaf {^FAIL: clk_core insertion delay and skew: skew [0-9.]+ ns over}

# the BIST clock pin of the first south macro's port A left on that leaf net, where the tree builder would
# have hung it at the median
set leaf_name [$leaf getName]
set block [load_layout]
set path [lindex $south_row 0]
set bist_clock ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
    set bist_clock [$inst findITerm A_BIST_CLK]
    set bist_macro [$inst getName]
  }
}
if {$bist_clock eq "" || $bist_clock eq "NULL"} {
  error "no A_BIST_CLK pin under $path"
}
$bist_clock disconnect
$bist_clock connect [$block findNet $leaf_name]
write_def $out_dir/bist_leaf.def
expect_failure bist_leaf "^FAIL: skew schedule: (.*; )?[literal $bist_macro/A_BIST_CLK] of .* misses its plan"

# hold cells of a tenth of the standard-cell area, unplaced
set block [load_layout]
set area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock] && ![$cell isFiller]} {
    set area [expr {$area + [$cell getWidth] * [$cell getHeight]}]
  }
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set added 0.0
for {set index 0} {$added < 0.1 * $area} {incr index} {
  odb::dbInst_create $block $master hold_selftest$index
  set added [expr {$added + [$master getWidth] * [$master getHeight]}]
}
write_def $out_dir/hold_area.def
expect_failure hold_area {^FAIL: hold buffer area: hold cells take [0-9.]+% }

# a plan that the layout misses: the first group planned 0.3 ns later than it was built
set file [open $schedule_table]
set lines [split [string trimright [read $file] \n] \n]
close $file
set file [open $out_dir/off_plan.tsv w]
set moved 0
foreach line $lines {
  set fields [split $line \t]
  if {!$moved && [string is double -strict [lindex $fields 2]]} {
    lset fields 2 [expr {[lindex $fields 2] + 0.3}]
    set moved 1
    set group [lindex $fields 0]
    set planned [lindex $fields 2]
  }
  puts $file [join $fields \t]
}
close $file

# the group as a whole, not only a macro clock pin in it
expect_failure off_plan "^FAIL: skew schedule: (.*; )?[literal $group] at \[-+0-9.\]+ ns misses its plan of [literal $planned] ns"
