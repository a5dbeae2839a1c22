source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl

load_modes $build_dir/spare_cells/$top.odb {slow fast}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/cts
file mkdir $out_dir

# The tree builder must see registers only. The macro clock pins and the loop groups of the skew schedule come
# off the clock nets here, and the schedule step hangs them on the built tree at their planned offsets.
set detached {}
foreach group [read_schedule] {
  lassign $group name query
  set iterms [clock_iterms [match_insts $query]]
  if {![llength $iterms]} {
    error "cts: schedule group $name has no clock pin"
  }
  foreach iterm $iterms {
    $iterm disconnect
    lappend detached "$name\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set file [open $out_dir/detached.txt w]
puts $file [join $detached \n]
close $file

# every macro clock pin belongs to a group of the schedule
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [clock_iterms [list $inst]] {
      if {[$iterm getNet] ne "NULL"} {
        error "cts: [$inst getName]/[[$iterm getMTerm] getName] is in no group of $schedule_table"
      }
    }
  }
}

# IHP's fanout limit of 8 holds on clock nets too, so no cluster may be larger
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none

# nets of the clk_core tree by depth from the port, through buffers and inverters
set levels {}
set level [list [[$block findBTerm clk_core] getNet]]
while {[llength $level]} {
  lappend levels $level
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set level $next
}

# The macros are clocked 0.8 ns before the median register, and the tree as built reaches its registers too
# soon for that (1.5 ns). A delay below the first level that spans the strip holds back every register, well
# within the 3.0 ns limit, while the schedule takes the macros' clocks from that level's nets, which the delay
# leaves nearly free of loads.
set split ""
foreach level $levels {
  if {[llength $level] >= $tree_split_nets} {
    set split $level
    break
  }
}
if {$split eq ""} {
  error "cts: no level of the clk_core tree has $tree_split_nets nets"
}
set index 0
foreach net $split {
  foreach cell $tree_delay_cells {
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name tree_delay$index -net_name tree_delay$index
    incr index
  }
}

# The builder may hang a clock gate above that level to make up for the tree behind it, and the gate's registers
# would then miss the delay. Each load above the level takes the same delay cells in front of it.
set early {}
foreach level [lrange $levels 0 [expr {[lsearch -exact $levels $split] - 1}]] {
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
        lappend early $iterm
      }
    }
  }
}
foreach iterm $early {
  set load [sta_pin $iterm]
  foreach cell $tree_delay_cells {
    set delay [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name tree_delay$index -net_name tree_delay$index]
    set load [get_pins [get_full_name $delay]/A]
    incr index
  }
}
puts "cts: [llength $early] loads above the delayed level take the delay, such as [lmap iterm [lrange $early 0 2] { [$iterm getInst] getName }]"

detailed_placement
check_placement

set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
estimate_parasitics -placement
report_clock_skew > $out_dir/clock_skew.txt
report_clock_latency > $out_dir/clock_latency.txt
set file [open $out_dir/summary.txt w]
puts $file "tree_levels [llength $levels]"
puts $file "delayed_nets [llength $split]"
puts $file "delayed_loads [llength $early]"
timing_summary $file $scenes
close $file
save_stage cts
