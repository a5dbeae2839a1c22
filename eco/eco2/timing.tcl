# a copy of a SPEF without the nets named, so that those keep the estimates that they have
proc filter_spef {from to nets} {
  set names [dict create]
  foreach net $nets {
    dict set names [string map {\\ ""} [$net getName]] 1
  }
  set drop [dict create]
  set in_map 0
  set skip 0
  set input [open $from]
  set output [open $to w]
  while {[gets $input line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
      set in_map 0
      if {[dict exists $drop $index] || [dict exists $names [string map {\\ ""} $index]]} {
        set skip 1
        continue
      }
    } elseif {$in_map && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name]} {
      if {[dict exists $names [string map {\\ ""} $name]]} {
        dict set drop $index 1
      }
    }
    puts $output $line
  }
  close $input
  close $output
  puts "eco: [dict size $drop] of [dict size $names] changed nets left out of $from"
}

# worst slack at a pin in one scene, or "" where no path is timed to it
proc pin_slack {pin scene kind} {
  with_output_to_variable text {
    report_checks -to $pin -path_delay $kind -scene $scene -format end -digits 4
  }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9]+\.[0-9]+)\s*\((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# the end pins of the new paths and of the leaf's other sinks, with what they are
proc new_paths {} {
  array set flag_choice $::flag_choice
  set block [ord::get_db_block]
  set flag [$block findInst [lindex [lsearch -inline -index 3 -all $::used $::new_register] 0 1]]
  set paths [list \
    [list "$::new_register next" [$flag getName]/D] \
    [list "scan hop into $::new_register" [$flag getName]/SCD] \
    [list "scan hop out of $::new_register" $flag_choice(next)/SCD] \
    [list "$::class_valid_out next" [[register $::class_valid_out] getName]/D] \
    [list "$::status_register next" [[register $::status_register] getName]/D]]
  foreach iterm [loads [$block findNet $flag_choice(leaf)]] {
    set inst [$iterm getInst]
    if {$inst eq $flag} {
      continue
    }
    foreach pin {D SCD} {
      lappend paths [list "sink of $flag_choice(leaf)" [$inst getName]/$pin]
    }
  }
  return $paths
}

# one line a pin: setup at the slow corner, hold at both, each mode; returns the worst of each scene
proc write_path_slacks {file paths} {
  set checks {slow max shift_slow max fast min shift_fast min slow min shift_slow min}
  puts $file "path\tpin\t[join [lmap {scene kind} $checks { string cat $scene _ [expr {$kind eq "max" ? "setup" : "hold"}] }] \t]"
  set worst [dict create]
  foreach entry $paths {
    lassign $entry label pin
    set row [list $label $pin]
    foreach {scene kind} $checks {
      set slack [pin_slack [get_pins $pin] $scene $kind]
      lappend row [expr {$slack eq "" ? "-" : $slack}]
      set key ${scene}_[expr {$kind eq "max" ? "setup" : "hold"}]
      if {$slack ne "" && (![dict exists $worst $key] || $slack < [dict get $worst $key])} {
        dict set worst $key $slack
      }
    }
    puts $file [join $row \t]
  }
  return $worst
}

# A scan hop short of hold at the fast corner takes an inverter pair of spares in front of its SCD pin.
proc reserve_delays {paths} {
  set edits {}
  foreach entry $paths {
    lassign $entry label pin
    if {![string match "scan hop*" $label]} {
      continue
    }
    set worst ""
    foreach scene {fast shift_fast} {
      set slack [pin_slack [get_pins $pin] $scene min]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq "" || $worst >= $::eco_hold_margin} {
      continue
    }
    lassign [split $pin /] inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    set from [net_of $inst $pin_name]
    set cluster [nearest_cluster [xy $inst] {inv 2}]
    set first [take_spare $cluster inv "hold delay of $label"]
    set second [take_spare $cluster inv "hold delay of $label"]
    set tag eco2_delay_[llength $edits]
    lappend edits [list connect $first A $from] [list connect $first Y ${tag}_n] \
      [list connect $second A ${tag}_n] [list connect $second Y $tag] \
      [list disconnect $inst $pin_name] [list connect $inst $pin_name $tag]
  }
  return $edits
}

# Placement estimates of every net, written and read back, then the release's extracted parasitics of every net
# that kept its pins. The estimates are read as a file too, since a SPEF read drops estimates made in the session.
proc eco_parasitics {dir changed} {
  estimate_parasitics -placement -spef_file $dir/estimate.spef
  foreach corner {slow fast} {
    filter_spef $::release_dir/finish/$corner.spef $dir/$corner.spef $changed
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $dir/estimate_$scene.spef
      read_spef -corner $scene $dir/$corner.spef
    }
  }
}
