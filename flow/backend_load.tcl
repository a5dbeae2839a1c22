# a saved stage with the libraries of the named corners; the first corner is the one of reports
proc load_corners {db corners {sdc ""}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db
  read_sdc [expr {$sdc eq "" ? $::func_sdc : $sdc}]
  source $::wire_rc_file
  set ::scenes $corners
}

# A saved stage timed in both modes: the functional constraints at the named corners, and the shift
# constraints in scenes of their own (shift_slow and so on). The shift scenes are made before their
# constraints are read, because the port budgets are taken from the mean clock arrival in that mode.
proc load_modes {db corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db
  read_sdc -mode func $::func_sdc
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner]
  }
  read_sdc -mode shift $::shift_sdc
  set_mode func
  source $::wire_rc_file
  set ::scenes [concat $corners [lmap corner $corners { string cat shift_ $corner }]]
}

# The stage stops where a mode misses. Setup may miss by the floor given, where a later stage repairs.
proc check_modes {stage {setup_floor 0.0}} {
  foreach scene $::scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    if {$setup < $setup_floor || $hold < 0} {
      error "$stage: $scene misses, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
    }
  }
}

# steps that belong to one tool alone, defined by the run's own setup where the tool has them
proc run_hook {name args} {
  if {[info procs ::hook_$name] ne ""} {
    return [::hook_$name {*}$args]
  }
}

proc stage_settings {} {
  set_thread_count $::thread_count
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
  set_dont_use [get_lib_cells -quiet $::repair_dont_use]
  run_hook settings
}

# more hold uncertainty at the macro clock pins while hold is repaired, and the constraints' own after it
proc macro_hold_margin {on} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [clock_iterms [list $inst]] {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {$on} {
          set_clock_uncertainty -hold $::macro_hold_uncertainty $pin
        } else {
          unset_clock_uncertainty -hold $pin
        }
      }
    }
  }
}

# instances whose names match any of the patterns
proc match_insts {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Clock pins of sequential instances, by their Liberty. A macro's BIST clock pins time only its BIST inputs and
# drive no output, so the timer does not count them as register clocks: every clock pin of a macro is taken.
proc clock_iterms {insts} {
  set found {}
  foreach inst $insts {
    set macro [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && ([get_property $pin is_register_clock] || ($macro && [get_property $pin is_clock]))} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

# the planned schedule: group, instance patterns, offset in ns, reason
proc read_schedule {} {
  set file [open $::schedule_table]
  set groups {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      error "schedule: a line of $::schedule_table does not hold four fields: $line"
    }
    lassign $fields name query offset reason
    if {$name eq "group"} {
      continue
    }
    if {![string is double -strict $offset]} {
      error "schedule: group $name has no planned offset"
    }
    lappend groups [list $name $query $offset $reason]
  }
  close $file
  return $groups
}

# late and early arrival of the rising clock edge at a pin, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r ([-0-9.eE]+):([-0-9.eE]+)} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2}
}

# markers of a router report
proc markers {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type*" [string tolower [string trim $line]]]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

proc stage_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# worst setup and hold slack and TNS of each scene
proc timing_summary {file scenes} {
  foreach scene $scenes {
    puts $file "setup_wns_${scene}_ns [format %.3f [worst_slack -max -scene $scene]]"
    puts $file "setup_tns_${scene}_ns [format %.3f [total_negative_slack -max -scene $scene]]"
    puts $file "hold_wns_${scene}_ns [format %.3f [worst_slack -min -scene $scene]]"
    puts $file "hold_tns_${scene}_ns [format %.3f [total_negative_slack -min -scene $scene]]"
  }
}

# Extracted parasitics of the routed design, one SPEF for each corner with the capacitance scaled as sign-off
# scales it. Extraction drops the router's patches, so the stage is saved before this.
proc routed_parasitics {dir corners} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $dir/nominal.spef
  set file [open $dir/nominal.spef]
  set text [read $file]
  close $file
  file delete $dir/nominal.spef
  foreach corner $corners {
    set scale [dict get $::corner_capacitance $corner]
    set file [open $dir/$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $dir/$corner.spef
    if {"shift_$corner" in $::scenes} {
      read_spef -corner shift_$corner $dir/$corner.spef
    }
  }
}
