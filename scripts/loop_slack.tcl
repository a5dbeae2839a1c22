# paths that meet a scheduled macro count with that macro's planned offset. moving a group's clock later by d
# gives its inputs d more setup slack and its outputs d less, so (out - in) / 2 balances the two
source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl

load_corners $build_dir/place/$top.odb {slow fast}
estimate_parasitics -placement
set out_dir $build_dir/loop_slack
file mkdir $out_dir

proc inst_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}
}

# planned offsets of the macro groups, and the register groups to weigh
set offset_of {}
set register_groups {}
foreach group [read_schedule] {
  lassign $group name query offset
  set insts [match_insts $query]
  if {![llength $insts]} {
    error "loop slack: group $name matches no instance"
  }
  if {[[[lindex $insts 0] getMaster] isBlock]} {
    foreach inst $insts {
      dict set offset_of [string map {\\ {}} [$inst getName]] $offset
    }
  } else {
    lappend register_groups [list $name [lmap inst $insts { string map {\\ {}} [$inst getName] }]]
  }
}

proc offset {inst} {
  expr {[dict exists $::offset_of $inst] ? [dict get $::offset_of $inst] : 0.0}
}

# worst slack over the paths, each moved by the planned offsets at its two ends; members count at offset 0
proc worst {paths kind members keep} {
  set worst ""
  set worst_path ""
  foreach path $paths {
    set from [inst_of [get_property $path startpoint]]
    set to [inst_of [get_property $path endpoint]]
    set inside [expr {($keep eq "in" ? $from : $to) in $members}]
    if {$keep ne "loop" && $inside} {
      continue
    }
    if {$keep eq "loop" && !($from in $members && $to in $members)} {
      continue
    }
    set shift [expr {[offset $to] - [offset $from]}]
    set slack [expr {[get_property $path slack] + ($kind eq "max" ? $shift : -$shift)}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path "$from -> $to"
    }
  }
  list $worst $worst_path
}

set report [open $out_dir/loop_slack.txt w]
set columns {group setup_in setup_out setup_loop hold_in_slow hold_out_slow hold_in_fast hold_out_fast
  setup_balance hold_low hold_high offset}
puts $report [join $columns \t]
puts [join $columns \t]
foreach group $register_groups {
  lassign $group name members
  set member_cells [get_cells $members]
  set outside [concat [all_inputs] [lmap cell [all_registers -cells] {
    expr {[get_full_name $cell] in $members ? [continue] : $cell}
  }]]
  set figures {}
  foreach {corner kind} {slow max slow min fast min} {
    set into [find_timing_paths -path_delay $kind -scene $corner -from $outside -to $member_cells \
      -group_path_count 500 -endpoint_path_count 4 -sort_by_slack]
    set from [find_timing_paths -path_delay $kind -scene $corner -from $member_cells \
      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    set suffix [expr {$kind eq "max" ? "" : "_$corner"}]
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    dict set figures ${check}_in$suffix [lindex [worst $into $kind $members in] 0]
    dict set figures ${check}_out$suffix [lindex [worst $from $kind $members out] 0]
    if {$kind eq "max"} {
      set loop [lindex [worst $from $kind $members loop] 0]
      dict set figures setup_loop [expr {$loop eq "" ? "-" : $loop}]
    }
  }

  # A later clock by d adds d to the setup slack into the group and to the hold slack out of it. The offset
  # balances setup, kept within the range where hold on both sides and at both corners holds its margin;
  # where that range is empty, it balances hold instead.
  dict with figures {
    set setup_balance [expr {($setup_out - $setup_in) / 2}]
    set hold_low [expr {$hold_margin - min($hold_out_slow, $hold_out_fast)}]
    set hold_high [expr {min($hold_in_slow, $hold_in_fast) - $hold_margin}]
  }
  if {$hold_low <= $hold_high} {
    set offset [expr {min(max($setup_balance, $hold_low), $hold_high)}]
  } else {
    set offset [expr {($hold_low + $hold_high) / 2}]
  }
  set offset [expr {max(-$schedule_offset_max, min($schedule_offset_max, $offset))}]
  set line [list $name]
  foreach key [lrange $columns 1 7] {
    set value [dict get $figures $key]
    lappend line [expr {$value eq "-" ? "-" : [format %.3f $value]}]
  }
  foreach value [list $setup_balance $hold_low $hold_high $offset] {
    lappend line [format %.3f $value]
  }
  puts $report [join $line \t]
  puts [join $line \t]
}
close $report
