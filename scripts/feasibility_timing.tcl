source scripts/routed_timing.tcl
source flow/backend_load.tcl

# session inputs
foreach name {MODE CORNER DEF SPEF SDC SCHEDULE PERIOD DIR} {
  if {![info exists ::env(FEASIBILITY_$name)] || $::env(FEASIBILITY_$name) eq ""} {
    error "feasibility: FEASIBILITY_$name is not set"
  }
}
set mode $::env(FEASIBILITY_MODE)
set corner $::env(FEASIBILITY_CORNER)
set period $::env(FEASIBILITY_PERIOD)
set out_dir $::env(FEASIBILITY_DIR)
foreach file [list $::env(FEASIBILITY_DEF) $::env(FEASIBILITY_SPEF) $::env(FEASIBILITY_SDC) $::env(FEASIBILITY_SCHEDULE)] {
  if {![file exists $file]} {
    error "feasibility: no file $file"
  }
}
if {$mode ni {func shift} || ![dict exists $corner_libs $corner]} {
  error "feasibility: no mode $mode or corner $corner"
}
file mkdir $out_dir

# Endpoint classes, the first row that matches wins. A row matches when the launch and capture clocks match its
# clock pattern (launch>capture) and the start pin and the end pin each match one of its patterns. Registers start
# at their output pin and macros at their data output, and ports are bare names. Scan hops end at SCD and go to
# other whatever their registers.
set class_rows {
  crossings          *clk_apb>*clk_core  *                           *
  crossings          *clk_core>*clk_apb  *                           *
  resets             *                   {rst_core_n apb_presetn}    *
  resets             *                   *                           {*/RESET_B}
  {ports in}         *                   {smp_* dfct_ready haze_ready apb_p* scan_in*}  *
  {ports out}        *                   *                           {dfct_valid dfct_data* haze_valid haze_data* apb_prdata* apb_pready apb_pslverr scan_out*}
  other              *                   *                           {*/SCD}
  {macro inputs}     *                   *                           {*.u_mem/*}
  {512-word reads}   *                   *                           {u_ch?.cap\\[* u_group.store_word\\[* u_class.word\\[*}
  {256-word reads}   *                   *                           {u_obj?.cap_rec\\[*}
  {channel flag}     *                   *                           {u_ch?.flag$* u_ch?.above$* u_ch?.pres\\[* u_runb.flag4\\[* u_runb.pres4\\[*}
  {filter stage}     *                   *                           {u_ch?.filt_est\\[* u_ch?.filt_mad\\[* u_ch?.dev_prev\\[*}
  {filter stage}     *                   {u_ch?.filt_est\\[* u_ch?.filt_mad\\[*}  *
  {forward sums}     *                   *                           {u_obj?.fwd_rec\\[*}
  {forward sums}     *                   {u_obj?.fwd_rec\\[*}         *
  grouper            *                   *                           {u_group.*}
  grouper            *                   {u_group.*}                 *
  classifier         *                   *                           {u_class.*}
  classifier         *                   {u_class.*}                 *
  other              *                   *                           *
}
set classes {crossings resets {ports in} {ports out} {macro inputs} {512-word reads} {256-word reads} {channel flag}
  {filter stage} {forward sums} grouper classifier other}

proc register_base {name} {
  regsub {(\[[0-9]+\])?(\$[^/]*)?(/[^/]*)?$} $name {} base
  return $base
}

proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

proc match_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc classify {clocks from to} {
  foreach {class clock_pattern from_patterns to_patterns} $::class_rows {
    if {[string match $clock_pattern $clocks] && [match_any $from_patterns $from] && [match_any $to_patterns $to]} {
      return $class
    }
  }
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}

proc fmt {value} {
  expr {$value eq "" ? "-" : [format %.3f $value]}
}

proc write_tsv {name header rows} {
  set file [open $::out_dir/$name w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

# The flow's fast and typical corners take the kit's standard-cell Liberty, a later revision than the flow
# platform's, which sign-off reads at every corner. Each cell library is taken from the platform here, so that
# the figures compare with sign-off's.
set cell_libs [lmap lib [dict get $corner_libs $corner] {
  set platform_lib $platform_dir/lib/[file tail $lib]
  expr {[string match sg13g2_stdcell_* [file tail $lib]] && [file exists $platform_lib] ? $platform_lib : $lib}
}]
foreach lib $cell_libs {
  puts "liberty $lib"
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(FEASIBILITY_DEF)
read_spef $::env(FEASIBILITY_SPEF)

# The SDC asks for clock arrivals, after which the timer keeps each net's reduced model, so the parasitics are read
# again after it, as sign-off does.
set clock_tree_built 1
read_sdc $::env(FEASIBILITY_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(FEASIBILITY_SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm

# the constraints as read must carry the new period
set expected [expr {$mode eq "func" ? [list clk_core $period clk_apb 25.0] : [list scan_clk_core 40.0 scan_clk_apb 40.0]}]
dict for {name value} $expected {
  set clock [get_clocks -quiet $name]
  if {$clock eq "" || abs([get_property $clock period] - $value) > 1e-6} {
    error "feasibility: clock $name has no period of $value ns in $::env(FEASIBILITY_SDC)"
  }
}
write_sdc -no_timestamp -digits 4 $out_dir/effective.sdc
set file [open $out_dir/effective.sdc]
set lines [split [string map [list \\\n " "] [read $file]] \n]
close $file
set bounds [lsort -unique [lmap line [lsearch -all -inline -glob $lines {set_max_delay *}] {
  format %.3f [lindex [split [string trim $line]] end]
}]]
if {$bounds ne [list [format %.3f $period]]} {
  error "feasibility: the set_max_delay bounds read are {$bounds}, not $period ns"
}
if {$mode eq "func"} {
  set quarters [lsort -unique [lmap line [lsearch -all -inline -regexp $lines {^set_(in|out)put_delay \S+ -clock \S+ \{clk_core\}\] -max .*scan_}] {
    format %.4f [lindex [split $line] 1]
  }]]
  if {$quarters ne [list [format %.4f [expr {$period / 4}]]]} {
    error "feasibility: the clk_core scan ports have budgets of {$quarters} ns, not a quarter of $period ns"
  }
}

# every net with a load must have its parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}
set missing 0
foreach net [[ord::get_db_block] getNets] {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin $pins {
    if {[dict exists $unannotated [string map {\\ {}} [$pin getName]]]} {
      incr missing
      break
    }
  }
}
if {$missing} {
  error "feasibility: $missing nets with loads have no parasitics in $::env(FEASIBILITY_SPEF)"
}

# the rising edge at the clock pin that launched a start pin, or nothing for a port
proc launch_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set name [bare $pin]
  set port [lindex [split [file tail $name] _] 0]
  set found {}
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      lappend found $other
    }
  }
  foreach other $found {
    if {[string match ${port}_* [get_property $other name]]} {
      return $other
    }
  }
  lindex $found 0
}

# The points of a path, read before any arrival is asked for, since that frees the paths found.
proc path_points {end} {
  set points [lmap point [get_property $end points] { list [get_property $point pin] [get_property $point arrival] }]
  set capture ""
  if {![catch { get_property $end endpoint_clock_pin } pin] && $pin ni {"" NULL}} {
    set capture $pin
  }
  list [get_property $end slack] $points $capture
}

# Delays of a path by kind: clock at the start, the start cell (clock to output, or the input delay), the other
# cells, the wires, and the clock at the end. Wire delays are the steps into input pins and ports.
proc path_parts {found side} {
  lassign $found slack points capture_pin
  lassign [lindex $points 0] start_pin previous
  set start_clock [launch_clock_pin $start_pin]
  set launch [expr {$start_clock eq "" ? 0.0 : [get_property $start_clock arrival_${side}_rise]}]
  set start_delay [expr {$previous - $launch}]
  set cells 0.0
  set wires 0.0
  set count 0
  foreach point [lrange $points 1 end] {
    lassign $point pin arrival
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "input"} {
      set wires [expr {$wires + $arrival - $previous}]
    } else {
      set cells [expr {$cells + $arrival - $previous}]
      incr count
    }
    set previous $arrival
  }
  set required [expr {$side eq "max" ? $previous + $slack : $previous - $slack}]
  set capture [expr {$capture_pin eq "" ? "" :
    [get_property $capture_pin arrival_[expr {$side eq "max" ? "min" : "max"}]_rise]}]
  list [expr {$start_clock eq "" ? "" : $launch}] $start_delay $count $cells $wires $previous $capture $required $slack
}

# every endpoint, classed by its worst path
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set failing_rows {}
set class_rows_out {}
set worst_end [dict create]
set base_slack [dict create]
foreach side $checks {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set count [dict create]
  set failing [dict create]
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set to [bare [$end pin]]
    set from [bare [get_property $end startpoint]]
    set clocks "[clock_name [get_property $end startpoint_clock]]>[clock_name [$end target_clk]]"
    set class [classify $clocks $from $to]
    dict incr count $class
    if {$slack < 0} {
      dict incr failing $class
      lappend failing_rows [list $mode $corner $check $class [fmt $slack] $to $from [$end check_role]]
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $to $from $end]
    }
    set base [register_base $to]
    if {$side eq "max" && (![dict exists $base_slack $class $base] || $slack < [dict get $base_slack $class $base])} {
      dict set base_slack $class $base $slack
    }
  }
  foreach class $classes {
    if {![dict exists $count $class]} {
      lappend class_rows_out [list $mode $corner $check $class 0 0 - - -]
      continue
    }
    lassign [dict get $worst $class] slack to from end
    set fails [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    lappend class_rows_out [list $mode $corner $check $class [dict get $count $class] $fails [fmt $slack] $to $from]
    dict set worst_end $check $class [list [get_property $end startpoint] [$end pin] [path_points $end]]
  }
  dict for {class worsts} [dict get $worst_end $check] {
    dict set worst_end $check $class [lreplace $worsts 2 2 [path_parts [lindex $worsts 2] $side]]
  }
}
write_tsv endpoints.tsv {mode corner check class slack_ns endpoint startpoint role} \
  [lsort -real -index 4 $failing_rows]
write_tsv classes.tsv {mode corner check class endpoints failing worst_ns worst_endpoint worst_startpoint} $class_rows_out

# the worst path of each class, in full and by kind of delay
set part_rows {}
dict for {check worsts} $worst_end {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set report $out_dir/${check}_paths.rpt
  file delete $report
  foreach class $classes {
    if {![dict exists $worsts $class]} {
      continue
    }
    lassign [dict get $worsts $class] start end parts
    lappend part_rows [concat [list $mode $corner $check $class [bare $end] [bare $start]] [lmap value $parts { fmt $value }]]
    set from_option [expr {[$start is_top_level_port] ? "-from" : "-through"}]
    set file [open $report a]
    puts $file "class: $class\n"
    close $file
    report_checks -path_delay $side $from_option $start -to $end -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $report
  }
}
write_tsv paths.tsv {mode corner check class endpoint startpoint launch_clock_ns start_cell_ns cells cell_ns wire_ns
  arrival_ns capture_clock_ns required_ns slack_ns} $part_rows

# Register groups: those of the skew schedule, and the six worst of each class with registers, by the setup slack
# of their end registers. A func session at the fast corner takes the groups of the slow one, so that both weigh the same.
if {$mode ne "func"} {
  puts "feasibility: $mode $corner done"
  exit 0
}
set ::table $::env(FEASIBILITY_SCHEDULE)
set schedule [schedule_groups]
set median [median_of [lmap pin [unscheduled_pins $schedule] { arrival $pin }]]

set register_cells [all_registers -cells]
set bases [dict create]
foreach cell $register_cells {
  dict lappend bases [register_base [bare $cell]] $cell
}

set group_list $out_dir/groups.txt
if {[info exists ::env(FEASIBILITY_GROUPS)] && $::env(FEASIBILITY_GROUPS) ne ""} {
  set group_list $::env(FEASIBILITY_GROUPS)
  set file [open $group_list]
  set groups [split [string trim [read $file]] \n]
  close $file
} else {
  set groups {}
  foreach group $schedule {
    lassign $group name query offset
    lappend groups [list $name schedule patterns $query $offset]
  }
  set seen [dict create]
  dict for {class slacks} $base_slack {
    if {$class in {crossings resets {ports in} {ports out} {macro inputs}}} {
      continue
    }
    set ranked [lsort -real -stride 2 -index 1 $slacks]
    set taken 0
    foreach {base slack} $ranked {
      if {$taken == 6} {
        break
      }
      if {![dict exists $seen $base] && [dict exists $bases $base]} {
        dict set seen $base 1
        lappend groups [list $base $class base $base -]
        incr taken
      }
    }
  }
  set file [open $group_list w]
  puts $file [join $groups \n]
  close $file
}

proc group_cells {kind query} {
  if {$kind eq "base"} {
    return [dict get $::bases $query]
  }
  set found {}
  foreach cell $::register_cells {
    if {[match_any $query [bare $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Worst data path with its ends inside or outside the group as asked. Scan hops are timed at the functional clock
# in func but shift at the scan clock, so they are left out of setup.
proc worst_path {paths members start_inside end_inside} {
  foreach path $paths {
    if {[$path check_role] in {recovery removal}
        || [$path check_role] eq "setup" && [string match */SCD [bare [$path pin]]]} {
      continue
    }
    set start [get_property $path startpoint]
    set end [$path pin]
    set start_in [expr {![$start is_top_level_port] && [bare [$start instance]] in $members}]
    set end_in [expr {![$end is_top_level_port] && [bare [$end instance]] in $members}]
    if {$start_in == $start_inside && $end_in == $end_inside} {
      return [list [get_property $path slack] [bare $start] [bare $end]]
    }
  }
  return {"" - -}
}

set group_rows {}
foreach group $groups {
  lassign $group name class kind query planned
  set cells [group_cells $kind $query]
  if {![llength $cells]} {
    error "feasibility: group $name matches no register"
  }
  set members [lmap cell $cells { bare $cell }]
  set outside [concat [all_inputs] [lmap cell $register_cells { expr {[bare $cell] in $members ? [continue] : $cell} }]]
  set clock_pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  set achieved [expr {$sum / [llength $clock_pins] - $median}]
  foreach side $checks {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set into [find_timing_paths -path_delay $side -from $outside -to $cells -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack]
    lassign [worst_path $into $members 0 1] in_slack in_start in_end
    set from [find_timing_paths -path_delay $side -from $cells -group_path_count 20000 -endpoint_path_count 1 \
      -sort_by_slack]
    lassign [worst_path $from $members 1 0] out_slack out_start out_end
    lassign [worst_path $from $members 1 1] loop_slack
    set balance ""
    if {$in_slack ne "" && $out_slack ne "" && $check eq "setup"} {
      set balance [expr {$achieved + ($out_slack - $in_slack) / 2}]
    }
    lappend group_rows [list $name $class $corner $check [llength $cells] $planned [fmt $achieved] \
      [fmt $in_slack] [fmt $out_slack] [fmt $loop_slack] [fmt $balance] $in_start $in_end $out_start $out_end]
  }
}
write_tsv groups.tsv {group class corner check registers offset_1_3_ns achieved_ns in_ns out_ns loop_ns balance_ns
  in_startpoint in_endpoint out_startpoint out_endpoint} $group_rows

# capture registers of the macro reads, and their distance from the data output that they take
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set capture_rows {}
  foreach cell $register_cells {
    set name [bare $cell]
    if {![match_any {u_ch?.cap\\[* u_group.store_word\\[* u_class.word\\[* u_obj?.cap_rec\\[*} $name]} {
      continue
    }
    set data_pin [get_pins -of_objects $cell -filter "name == D"]
    set sources [lmap pin [get_fanin -to $data_pin -flat] {
      expr {[string match *.u_mem/*DOUT* [bare $pin]] ? $pin : [continue]}
    }]
    if {[llength $sources] != 1} {
      error "feasibility: $name takes [llength $sources] macro outputs, not one"
    }
    lassign [[sta::sta_to_db_pin [lindex $sources 0]] getAvgXY] found pin_x pin_y
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x)
      + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $unit}]
    lappend capture_rows [list $name [bare [lindex $sources 0]] [format %.1f $distance] [fmt [get_property $data_pin slack_max]]]
  }
  write_tsv captures.tsv {register macro_pin distance_um setup_ns} [lsort -real -index 3 $capture_rows]
}
puts "feasibility: $mode $corner done, median clock arrival [format %.3f $median] ns"
