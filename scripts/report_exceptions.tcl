# SDC names the constraints file (the func mode's by default), MODE its mode where the file name does not,
# OUT_DIR the folder for the timer's listing, BACKED the table of same-clock exceptions and the assertions behind them
source scripts/routed_timing.tcl

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $func_sdc}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/exceptions"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $sdc]]}]
set path_count 1000000
set backed_file [expr {[info exists ::env(BACKED)] ? $::env(BACKED) : "tests/exceptions.tsv"}]

# Every row must name assertions that stand, with their labels, in the file it gives, whatever the mode. A data
# check's row may give - for none, and then names the constraints file that holds the check's reason.
proc read_backed {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set rows {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "$file:$number: expected 6 fields separated by tabs, found [llength $fields]"
    }
    lassign $fields mode exception clock endpoints assertions source
    # a data check cuts no path, so its row may stand without assertions
    if {$assertions eq "-"} {
      if {![string match set_data_check* $exception]} {
        error "$file:$number: only a data check may stand without assertions"
      }
      set assertions {}
    }
    if {![file exists $source]} {
      error "$file:$number: no file $source"
    }
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach label $assertions {
      if {![regexp -line "(^|\\s)[string map {. \\.} $label]\\s*:\\s*assert\\M" $text]} {
        error "$file:$number: $source holds no assertion labelled $label"
      }
    }
    lappend rows [dict create line $number mode $mode exception $exception clock $clock endpoints $endpoints \
      assertions $assertions source $source]
  }
  return $rows
}

# the row whose exception, clock and endpoint patterns take every path of the pair, or nothing
proc backing_row {exception clock paths} {
  foreach row $::backed_rows {
    if {[dict get $row mode] ne $::mode || [dict get $row clock] ne $clock
        || ![string match [dict get $row exception] [describe $exception]]} {
      continue
    }
    foreach found $paths {
      set endpoint [get_full_name [lindex $found 3]]
      set inside 0
      foreach pattern [dict get $row endpoints] {
        if {[string match $pattern $endpoint]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        puts "  $::backed_file:[dict get $row line] does not take $endpoint"
        set row {}
        break
      }
    }
    if {[llength $row]} {
      return $row
    }
  }
  return {}
}

# The listing is evaluated in a safe interpreter whose get_* commands hand out tokens, so that every
# exception comes back with the objects the timer resolved, however the SDC wrote them.
proc read_listing {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set listing [interp create -safe]
  $listing eval {
    set objects {}
    set records {}
    proc unknown {args} {}
    foreach kind {clock port pin cell net} {
      proc get_${kind}s {args} [string map [list KIND $kind] {
        set tokens {}
        foreach name [lindex $args end] {
          lappend ::objects [list KIND $name]
          lappend tokens @object[expr {[llength $::objects] - 1}]@
        }
        return $tokens
      }]
    }
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
        set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
        set_input_delay set_output_delay set_data_check} {
      proc $command {args} "lappend ::records \[list $command \$args\]; return"
    }
  }
  $listing eval $text
  set result [list [$listing eval {set objects}] [$listing eval {set records}]]
  interp delete $listing
  return $result
}

proc tokens {value} {
  regexp -all -inline {@object[0-9]+@} $value
}

proc listed {token} {
  lindex $::listed_objects [string range $token 7 end-1]
}

proc resolve {token} {
  lassign [listed $token] kind name
  set found [get_${kind}s -quiet $name]
  if {![llength $found]} {
    error "the listing names $kind $name, which the design does not hold"
  }
  return $found
}

proc object_name {object} {
  if {$object eq "NULL" || $object eq ""} {
    return none
  }
  get_full_name $object
}

proc token_names {tokens} {
  join [lmap token $tokens { lindex [listed $token] 1 }]
}

proc with_names {arguments} {
  join [lmap word $arguments { expr {[llength [tokens $word]] ? [token_names [tokens $word]] : $word} }]
}

# one path exception as a dict: command, flags, from, through (a list of lists), to, value
proc parse_exception {command arguments} {
  set exception [dict create command $command flags {} from {} through {} to {} value {}]
  set position 0
  while {$position < [llength $arguments]} {
    set word [lindex $arguments $position]
    switch -- $word {
      -setup - -hold - -rise - -fall - -start - -end - -ignore_clock_latency - -reset_path {
        dict lappend exception flags $word
      }
      -from - -rise_from - -fall_from {
        dict set exception from [tokens [lindex $arguments [incr position]]]
      }
      -to - -rise_to - -fall_to {
        dict set exception to [tokens [lindex $arguments [incr position]]]
      }
      -through - -rise_through - -fall_through {
        dict lappend exception through [tokens [lindex $arguments [incr position]]]
      }
      -comment {
        incr position
      }
      default {
        if {$position != [llength $arguments] - 1 || ([string match -* $word] && ![string is double -strict $word])} {
          error "cannot read $command $arguments"
        }
        dict set exception value $word
      }
    }
    incr position
  }
  return $exception
}

proc describe {exception} {
  set text [join [concat [dict get $exception command] [dict get $exception value] [dict get $exception flags]]]
  if {[llength [dict get $exception from]]} {
    append text " -from [token_names [dict get $exception from]]"
  }
  foreach through [dict get $exception through] {
    append text " -through [token_names $through]"
  }
  if {[llength [dict get $exception to]]} {
    append text " -to [token_names [dict get $exception to]]"
  }
  return $text
}

proc path_delay {exception} {
  set flags [dict get $exception flags]
  switch [dict get $exception command] {
    set_max_delay { return max }
    set_min_delay { return min }
    set_data_check { return [expr {"-hold" in $flags ? "min" : "max"}] }
  }
  if {"-setup" in $flags && "-hold" ni $flags} {
    return max
  }
  if {"-hold" in $flags && "-setup" ni $flags} {
    return min
  }
  return min_max
}

# Endpoints that the exception's -from, -through and -to match, by launch and capture clock. Each
# startpoint is asked for alone and gives one path per endpoint, which is exact because every
# register and port carries one clock at most (checked below).
proc covered_ends {exception} {
  if {[dict get $exception command] eq "set_data_check"} {
    return [checked_ends $exception]
  }
  if {[llength [dict get $exception from]]} {
    set starts [concat {*}[lmap token [dict get $exception from] { resolve $token }]]
  } else {
    set starts [all_clocks]
  }
  set query {}
  foreach through [dict get $exception through] {
    lappend query -through [concat {*}[lmap token $through { resolve $token }]]
  }
  if {[llength [dict get $exception to]]} {
    lappend query -to [concat {*}[lmap token [dict get $exception to] { resolve $token }]]
  }
  set ends [dict create]
  foreach start $starts {
    set path_ends [find_timing_paths -from $start {*}$query -path_delay [path_delay $exception] -unconstrained \
      -group_path_count $::path_count -endpoint_path_count 1]
    foreach path_end $path_ends {
      set endpoint [get_property $path_end endpoint]
      set launch [object_name [get_property $path_end startpoint_clock]]
      set capture [object_name [get_property $path_end endpoint_clock]]
      dict set ends [get_full_name $endpoint] [list $launch $capture [get_property $path_end startpoint] $endpoint]
    }
  }
  if {[dict size $ends] >= $::path_count} {
    error "[describe $exception] reaches the path count limit of $::path_count"
  }
  return $ends
}

# A data check adds a check and cuts none. Its -from pin is the clock or signal checked against, so its paths are
# those that end at its -to pins, by their launch clock and the clock at the -from pin.
proc checked_ends {exception} {
  set ends [dict create]
  foreach token [dict get $exception to] {
    foreach pin [resolve $token] {
      set path_ends [find_timing_paths -to $pin -path_delay [path_delay $exception] -group_path_count $::path_count \
        -endpoint_path_count 1]
      foreach path_end $path_ends {
        set endpoint [get_property $path_end endpoint]
        set launch [object_name [get_property $path_end startpoint_clock]]
        set capture [object_name [get_property $path_end endpoint_clock]]
        dict set ends [get_full_name $endpoint] [list $launch $capture [get_property $path_end startpoint] $endpoint]
      }
    }
  }
  return $ends
}

# prints the clock pairs of an exception and returns its failures
proc judge {exception ends} {
  set pairs [dict create]
  foreach found [dict values $ends] {
    lassign $found launch capture
    dict lappend pairs "$launch -> $capture" $found
  }
  puts "$::mode: [describe $exception]"
  set failures {}
  if {![dict size $ends]} {
    lappend failures "[describe $exception] matches no path in $::mode, so its clocks cannot be judged"
  }
  dict for {pair paths} $pairs {
    lassign [lindex $paths 0] launch capture startpoint endpoint
    set example "[get_full_name $startpoint] to [get_full_name $endpoint]"
    puts "  $pair: [llength $paths] endpoints, e.g. $example"
    set data_check [expr {[dict get $exception command] eq "set_data_check"}]
    if {$data_check || ($launch eq $capture && $launch ne "none")} {
      set row [backing_row $exception $launch $paths]
      if {[llength $row]} {
        dict incr ::backed_uses [dict get $row line]
        if {[llength [dict get $row assertions]]} {
          puts "  backed: [llength $paths] endpoints on $launch by [join [dict get $row assertions] {, }] in [dict get $row source]"
        } else {
          puts "  listed: [llength $paths] endpoints on $launch in [dict get $row source]"
        }
        continue
      }
      if {$data_check} {
        set failure "[describe $exception] checks [llength $paths] endpoints launched by $launch against $capture, e.g. $example, and no row of $::backed_file lists them"
      } else {
        set failure "[describe $exception] covers [llength $paths] endpoints launched and captured by $launch, e.g. $example"
      }
      puts "FAIL: $::mode: $failure"
      lappend failures $failure
      report_checks -from $startpoint -to $endpoint -path_delay [path_delay $exception] -unconstrained -format full
    }
  }
  set ::excepted_endpoints [expr {$::excepted_endpoints + [dict size $ends]}]
  return $failures
}

run_check "same-clock timing exceptions, $mode" {
  set ::backed_rows [read_backed $::backed_file]
  set ::backed_uses [dict create]
  load_routed 0
  foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $parasitics

  # the timer's own listing of the constraints as read
  file mkdir $out_dir
  set listing_file $out_dir/${mode}_listing.sdc
  write_sdc $listing_file
  lassign [read_listing $listing_file] ::listed_objects records
  set exceptions {}
  set others {}
  set port_clocks [dict create]
  foreach record $records {
    lassign $record command arguments
    switch $command {
      set_false_path - set_multicycle_path - set_max_delay - set_min_delay - set_data_check {
        lappend exceptions [parse_exception $command $arguments]
      }
      set_input_delay - set_output_delay {
        set clock [token_names [tokens [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]]]
        foreach port [token_names [tokens [lindex $arguments end]]] {
          dict set port_clocks $port $clock 1
        }
      }
      default {
        lappend others "$command [with_names $arguments]"
      }
    }
  }
  puts "$mode: [llength $exceptions] path exceptions, [llength $others] other constraints that cut or fix timing"
  foreach other $others {
    puts "$mode: $other (no path exception, not judged)"
  }

  # one path per endpoint shows every clock pair only while no register or port has two clocks
  dict for {port clocks} $port_clocks {
    if {[dict size $clocks] > 1} {
      error "port $port is timed against [join [dict keys $clocks] {, }], so one path per endpoint can hide a pair"
    }
  }
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 1} {
      error "[get_full_name $pin] carries [join [lmap clock $clocks { get_name $clock }] {, }], so one path per endpoint can hide a pair"
    }
  }

  # A false path removes its paths from the search, so false paths are counted after they are unset;
  # the other exceptions are counted as they stand, where they also end paths at dead ends.
  set ::excepted_endpoints 0
  set failures {}
  set false_paths {}
  foreach exception $exceptions {
    if {[dict get $exception command] eq "set_false_path"} {
      lappend false_paths $exception
      continue
    }
    lappend failures {*}[judge $exception [covered_ends $exception]]
  }
  foreach exception $false_paths {
    set options [lsearch -all -inline -regexp [dict get $exception flags] {^-(setup|hold)$}]
    if {[llength [dict get $exception from]]} {
      lappend options -from [concat {*}[lmap token [dict get $exception from] { resolve $token }]]
    }
    foreach through [dict get $exception through] {
      lappend options -through [concat {*}[lmap token $through { resolve $token }]]
    }
    if {[llength [dict get $exception to]]} {
      lappend options -to [concat {*}[lmap token [dict get $exception to] { resolve $token }]]
    }
    unset_path_exceptions {*}$options
  }
  if {[llength $false_paths]} {
    write_sdc $out_dir/${mode}_unset.sdc
    set channel [open $out_dir/${mode}_unset.sdc]
    set remaining [regexp -all -line {^set_false_path} [read $channel]]
    close $channel
    if {$remaining} {
      error "$remaining false paths are still set after unset_path_exceptions"
    }
  }
  foreach exception $false_paths {
    lappend failures {*}[judge $exception [covered_ends $exception]]
  }

  puts "$mode: excepted endpoints, summed over the path exceptions: $::excepted_endpoints"
  foreach row $::backed_rows {
    if {[dict get $row mode] eq $mode && ![dict exists $::backed_uses [dict get $row line]]} {
      puts "$mode: $::backed_file:[dict get $row line] backs no clock pair of this layout"
    }
  }
  expr {[llength $failures] ? "[llength $failures] excepted clock pairs launch and capture on one clock" : ""}
}
