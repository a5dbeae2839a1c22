source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source flow/schedule_procs.tcl
source eco/eco1/settings.tcl
source eco/eco1/procs.tcl

set ::clock_tree_built 1
load_corners $build_dir/place/$top.odb {slow}
stage_settings
set block [ord::get_db_block]
set out_dir $build_dir/clock
file mkdir $out_dir

set start [read_start_cells]
set new [lindex [compare_start $start] 0]
set new_clocks [clock_iterms $new]
if {![llength $new_clocks]} {
  error "clock: no new flop"
}

# The new flops join no group of the skew schedule, whose trees stay as they are.
foreach group [read_schedule] {
  lassign $group name query
  foreach iterm $new_clocks {
    foreach pattern $query {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        error "clock: new flop [[$iterm getInst] getName] falls in schedule group $name"
      }
    }
  }
}

# Each new flop comes off the net that the netlist gave it and keeps the root of that net's tree: a clock port
# or a clock gate.
set by_root [dict create]
foreach iterm $new_clocks {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock: new flop [[$iterm getInst] getName] has no clock"
  }
  lassign [tree_root $net] root polarity
  if {$polarity} {
    error "clock: new flop [[$iterm getInst] getName] hangs behind an odd number of inverters"
  }
  dict lappend by_root $root $iterm
  $iterm disconnect
}
estimate_parasitics -placement

# Leaves of a tree: nets driven by a buffer of the tree that clock flops alone. The schedule's cells and the
# delay cells of the tree's split drive no leaf, and the nets above clock gates are no leaves either.
set tree_skip {sched*}
proc is_leaf_driver {inst} {
  expr {[is_repeater $inst] && ![string match sched* [$inst getName]] && ![string match tree_delay* [$inst getName]]}
}
proc pin_arrival {iterm} {
  set pin [sta_pin $iterm]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock: no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc is_flop_clock {iterm} {
  set inst [$iterm getInst]
  expr {![is_repeater $inst] && ![string match *lgcp* [[$inst getMaster] getName]]
    && [get_property [sta_pin $iterm] is_register_clock]}
}

# Each leaf with the mean arrival of its flops, and only the leaves within the window of the tree's median,
# so that a new flop lands where the unscheduled flops are clocked.
proc leaves_of {root} {
  set found {}
  set arrivals {}
  foreach {net polarity} [tree_nets_from $root $::tree_skip] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $polarity || ![is_leaf_driver [$driver getInst]] || ![llength [loads $net]]} {
      continue
    }
    set values {}
    foreach iterm [loads $net] {
      if {![is_flop_clock $iterm]} {
        set values {}
        break
      }
      lappend values [pin_arrival $iterm]
    }
    if {[llength $values]} {
      lappend found [list $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      lappend arrivals {*}$values
    }
  }
  if {![llength $found]} {
    error "clock: the tree of [$root getName] has no leaf"
  }
  set middle [median $arrivals]
  set leaves {}
  foreach entry $found {
    if {abs([lindex $entry 1] - $middle) <= $::leaf_window} {
      lappend leaves [lindex $entry 0]
    }
  }
  return $leaves
}

# nets of the tree that can drive one more leaf buffer: not a leaf's own net, not behind a delay cell of the split
proc feeds_of {root} {
  set feeds {}
  foreach {net polarity} [tree_nets_from $root $::tree_skip] {
    if {$polarity || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [string match sched* [[$driver getInst] getName]]} {
      continue
    }
    if {[[[$driver getInst] getMaster] getName] in [lrange $::tree_delay_cells 0 end-1]} {
      continue
    }
    lappend feeds $net
  }
  return $feeds
}

proc room {net} {
  expr {$::fanout_max - [llength [loads $net]]}
}

# The reset tree's way of splitting, on flops: halves across the longer side until a part holds eight at most and
# spans no more than a leaf may.
proc halves {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}
proc span {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]}]
}
proc parts {items} {
  if {[llength $items] == 1 || ([llength $items] <= $::fanout_max && [span $items] <= $::leaf_span)} {
    return [list $items]
  }
  lassign [halves $items] first second
  list {*}[parts $first] {*}[parts $second]
}

# a clock buffer centred on a place, its output on a net of its own
proc new_clock_buffer {master name net_name input centre} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round([lindex $centre 0] - [$master getWidth] / 2)}] \
    [expr {round([lindex $centre 1] - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend ::new_clock_cells $inst
  return $inst
}

# A net at the depth of the given one with room for a load: a copy of its driver beside the place, fed from the
# driver's own input net, or from a copy of that net in turn where it is full.
set branch_index 0
proc copy_branch {net centre} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] || ![is_leaf_driver [$driver getInst]]} {
    error "clock: the tree has no room above [$net getName]"
  }
  set driver [$driver getInst]
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getBTerms]]} {
    error "clock: the tree has no room above [$net getName]"
  }
  if {[room $input] <= 0} {
    set input [copy_branch $input $centre]
  }
  set index $::branch_index
  incr ::branch_index
  output_net [new_clock_buffer [$driver getMaster] eco1_clkbuf_branch$index eco1_clknet_branch$index $input $centre]
}

# A new flop takes the nearest leaf within reach that has room; the rest are split by place into groups of
# eight at most, and each group gets a leaf buffer of its own.
set leaf_index 0
set new_clock_cells {}
set hung {}
set new_leaves {}
dict for {root iterms} $by_root {
  set leaves [leaves_of $root]
  set pairs {}
  foreach iterm $iterms {
    set place [iterm_place $iterm]
    foreach leaf $leaves {
      set length [microns [distance $place [net_place $leaf]]]
      if {$length <= $leaf_reach} {
        lappend pairs [list $length $iterm $leaf]
      }
    }
  }
  set placed [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair length iterm leaf
    if {[dict exists $placed $iterm] || [room $leaf] <= 0} {
      continue
    }
    $iterm connect $leaf
    dict set placed $iterm 1
    lappend hung [list [$leaf getName] [[$iterm getInst] getName] existing]
  }
  set rest [lmap iterm $iterms { expr {[dict exists $placed $iterm] ? [continue] : $iterm} }]
  if {![llength $rest]} {
    continue
  }

  set items [lmap iterm $rest { list $iterm {*}[iterm_place $iterm] }]
  set leaf_drivers [lmap leaf $leaves { [$leaf getFirstOutput] getInst }]
  set feeds [feeds_of $root]
  foreach part [parts $items] {
    set xs [lmap item $part { lindex $item 1 }]
    set ys [lmap item $part { lindex $item 2 }]
    set centre [list [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]]

    # A leaf buffer within reach whose input net has room lends its master and that net. Where none has, the
    # nearest one's driver gets a copy beside the group, on its own input net or on a copy above it.
    set nearby [lsort -real -index 0 [lmap inst $leaf_drivers {
      list [distance $centre [centre [list [$inst findITerm A]]]] $inst
    }]]
    set sibling [lindex $nearby 0 1]
    set feed ""
    foreach entry $nearby {
      if {[microns [lindex $entry 0]] > $feed_reach} {
        break
      }
      set net [[[lindex $entry 1] findITerm A] getNet]
      if {$net ne "NULL" && [room $net] > 0 && $net in $feeds} {
        set sibling [lindex $entry 1]
        set feed $net
        break
      }
    }
    if {$feed eq ""} {
      set feed [copy_branch [[$sibling findITerm A] getNet] $centre]
      lappend feeds $feed
    }
    set master [$sibling getMaster]
    set name eco1_clkbuf_leaf$leaf_index
    set leaf [new_clock_buffer $master $name eco1_clknet_leaf$leaf_index $feed $centre]
    incr leaf_index
    set net [output_net $leaf]
    foreach item $part {
      [lindex $item 0] connect $net
      lappend hung [list [$net getName] [[[lindex $item 0] getInst] getName] new]
    }
    lappend leaf_drivers $leaf
    lappend new_leaves [list $name [$master getName] [$feed getName] [$sibling getName] [llength $part] \
      [format %.1f [microns [lindex $centre 0]]] [format %.1f [microns [lindex $centre 1]]]]
  }
}

set branches [lsearch -all -inline -glob [lmap inst $new_clock_cells { $inst getName }] eco1_clkbuf_branch*]
legalize_new [concat $new $new_clock_cells]
check_placement
check_start_places $start clock

# no net of the trees over the fanout limit, and a clock at every new flop
set overfull {}
dict for {root iterms} $by_root {
  foreach {net polarity} [tree_nets_from $root $tree_skip] {
    if {[room $net] < 0} {
      lappend overfull [$net getName]
    }
  }
}
if {[llength $overfull]} {
  error "clock: [llength $overfull] clock nets over $fanout_max loads, first [lindex $overfull 0]"
}

estimate_parasitics -placement
set new_pins [dict create]
foreach iterm $new_clocks {
  dict set new_pins [$iterm getInst] $iterm
}
set scheduled [dict create]
foreach group [read_schedule] {
  foreach iterm [clock_iterms [match_insts [lindex $group 1]]] {
    dict set scheduled [$iterm getInst] 1
  }
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# arrivals of the unscheduled registers of each clock, the start flops apart from the new ones
set file [open $out_dir/arrivals.tsv w]
puts $file [join {flop clock arrival_ns offset_from_median_ns} \t]
set figures {}
set late_flops {}
foreach clock {clk_core clk_apb} {
  set old {}
  set added {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[dict exists $scheduled $inst]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[dict exists $new_pins $inst]} {
      lappend added [list $inst [pin_arrival $iterm]]
    } else {
      lappend old [pin_arrival $iterm]
    }
  }
  if {![llength $added]} {
    continue
  }
  set all [concat $old [lmap item $added { lindex $item 1 }]]
  set median [median $all]
  set offsets {}
  foreach item $added {
    lassign $item inst value
    set offset [expr {$value - $median}]
    lappend offsets $offset
    puts $file [join [list [$inst getName] $clock [format %.3f $value] [format %+.3f $offset]] \t]
    if {$clock eq "clk_core" && abs($offset) > $new_arrival_window} {
      lappend late_flops [$inst getName]
    }
  }
  lappend figures "${clock}_median_arrival_ns [format %.3f $median]"
  lappend figures "${clock}_start_flops_spread_ns [format %.3f [spread $old]]"
  lappend figures "${clock}_all_flops_spread_ns [format %.3f [spread $all]]"
  lappend figures "${clock}_new_flop_offset_min_ns [format %.3f [tcl::mathfunc::min {*}$offsets]]"
  lappend figures "${clock}_new_flop_offset_max_ns [format %.3f [tcl::mathfunc::max {*}$offsets]]"
}
close $file

# no new flop gets a duller clock edge than the start's worst
set slews {}
set new_slew 0.0
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[dict exists $new_pins $inst]} {
    set new_slew [expr {max($new_slew, [pin_slew $pin slow])}]
  } else {
    lappend slews [pin_slew $pin slow]
  }
}
set start_slew [tcl::mathfunc::max {*}$slews]

# new flops by leaf net, and the leaf buffers added
set counts [dict create]
foreach entry $hung {
  lassign $entry leaf flop kind
  dict incr counts [list $leaf $kind]
}
set file [open $out_dir/leaf_nets.tsv w]
puts $file [join {leaf_net kind new_flops loads} \t]
dict for {key count} $counts {
  lassign $key leaf kind
  puts $file [join [list $leaf $kind $count [llength [loads [$block findNet $leaf]]]] \t]
}
close $file
set file [open $out_dir/leaf_buffers.tsv w]
puts $file [join {buffer master driven_from sibling new_flops x_um y_um} \t]
foreach leaf $new_leaves {
  puts $file [join $leaf \t]
}
close $file

set on_existing [llength [lsearch -all -index 2 $hung existing]]
set file [open $out_dir/summary.txt w]
puts $file "new_flops [llength $new_clocks]"
puts $file "flops_on_existing_leaves $on_existing"
puts $file "flops_on_new_leaves [expr {[llength $hung] - $on_existing}]"
puts $file "new_leaf_buffers [llength $new_leaves]"
puts $file "new_branch_buffers [llength $branches]"
puts $file [join $figures \n]
puts $file "new_flops_off_median [llength $late_flops]"
puts $file "clock_slew_start_max_ns [format %.3f $start_slew]"
puts $file "clock_slew_new_max_ns [format %.3f $new_slew]"
close $file
if {$new_slew > $start_slew} {
  error "clock: a new flop's clock slew of [format %.3f $new_slew] ns is over the start's worst, [format %.3f $start_slew] ns"
}
if {[llength $late_flops]} {
  error "clock: [llength $late_flops] new clk_core flops lie over $new_arrival_window ns from the median arrival,\
    first [lindex $late_flops 0]"
}
save_stage clock
