# VIEW_SDC names the written constraints, and VIEW_NETLIST and VIEW_CORNER can name another netlist or corner
source flow/settings.tcl
source flow/backend_settings.tcl

set sdc_commands {
  all_clocks all_inputs all_outputs all_registers current_design current_instance
  create_clock create_generated_clock create_voltage_area
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports group_path
  set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_input_transition set_level_shifter_strategy
  set_level_shifter_threshold set_load set_logic_dc set_logic_one set_logic_zero set_max_area
  set_max_capacitance set_max_delay set_max_dynamic_power set_max_fanout set_max_leakage_power
  set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units set_voltage
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
# Tcl commands that SDC itself allows
set tcl_commands {set list expr}

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc read_text {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# the file's commands with their first line, continuation lines joined
proc split_commands {text} {
  set commands {}
  set pending ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$pending eq ""} {
      set start $number
    }
    append pending $line \n
    if {[regexp {(^|[^\\])(\\\\)*\\$} $line] || ![info complete $pending]} {
      continue
    }
    if {[string trim $pending] ne ""} {
      lappend commands [list $start $pending]
    }
    set pending ""
  }
  if {[string trim $pending] ne ""} {
    error "the command from line $start never ends"
  }
  return $commands
}

# paths of this machine, and references to its environment
proc path_findings {text} {
  set literal {}
  foreach name {PDK_ROOT FLOW_HOME HOME} {
    if {[info exists ::env($name)]} {
      lappend literal $::env($name)
    }
  }
  lappend literal [pwd] [file normalize $::build_dir]
  # a folder of one level (/root) could be part of a pin name
  set literal [lsearch -all -inline -regexp $literal {^/[^/]+/[^/]+}]
  set findings {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set found ""
    if {[regexp {(?:^|[\s\{"'=:(\[,])(/[A-Za-z_.~][^\s\}\]"';,]*)} $line -> path]} {
      set found $path
    } elseif {[regexp {(?:^|[\s\{"'=:(\[,])(~/\S*)} $line -> path]} {
      set found $path
    } elseif {[regexp {\$\{?(?:::)?(env\(\w*\)?|PDK_ROOT|FLOW_HOME|HOME)} $line -> reference]} {
      set found "\$$reference"
    } else {
      foreach path $literal {
        if {[string first $path $line] >= 0} {
          set found $path
          break
        }
      }
    }
    if {$found ne ""} {
      lappend findings "line $number names a path of this machine ($found)"
    }
  }
  return $findings
}

proc note_command {name args} {
  dict incr ::command_counts $name
  if {$name in {set_input_delay set_output_delay} && "-reference_pin" in $args} {
    incr ::referenced_delays
  }
  return ""
}

proc commands_below {judge namespace} {
  set pattern [expr {$namespace eq "::" ? "::*" : "${namespace}::*"}]
  set found [$judge eval [list info commands $pattern]]
  foreach child [$judge eval [list namespace children $namespace]] {
    lappend found {*}[commands_below $judge $child]
  }
  return $found
}

# Every command word is run in an interpreter that holds the SDC commands alone, so a word outside SDC (source, a
# helper's procedure) fails however deeply it is nested.
proc judge_interpreter {} {
  set judge [interp create]
  set everything [commands_below $judge ::]
  foreach command $everything {
    set name [string range $command 2 end]
    if {[string first :: $name] < 0} {
      if {$name ni $::tcl_commands} {
        $judge hide $name
      }
    } elseif {![string match tcl::mathfunc::* $name] && ![string match tcl::mathop::* $name]} {
      # dropping a class can take others with it
      if {[catch {$judge invokehidden rename $command {}} message] && ![string match "*doesn't exist*" $message]} {
        error "the command judge cannot drop $command: $message"
      }
    }
  }
  foreach name $::sdc_commands {
    $judge alias $name note_command $name
  }
  return $judge
}

proc command_findings {text} {
  set judge [judge_interpreter]
  set findings {}
  foreach command [split_commands $text] {
    lassign $command line body
    if {[catch {$judge eval $body} message]} {
      if {[regexp {invalid command name "([^"]*)"} $message -> word]} {
        lappend findings "line $line calls $word, which is no SDC command"
      } else {
        lappend findings "line $line does not run alone: $message"
      }
    }
  }
  interp delete $judge
  return $findings
}

# warnings and errors of one command, which the logger prints
proc quiet_step {name command} {
  set output ""
  set findings {}
  if {[catch {tee -quiet -variable output $command} message]} {
    lappend findings "$name stops: $message"
  }
  foreach line [split $output \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      lappend findings "$name: [string trim $line]"
    }
  }
  return $findings
}

set sdc [setting VIEW_SDC ""]
set netlist [setting VIEW_NETLIST $build_dir/views/$top.v]
set corner [setting VIEW_CORNER slow]
set failures {}
set ::command_counts {}
set ::referenced_delays 0

if {[catch {
  if {$sdc eq ""} {
    error "VIEW_SDC names no file"
  }
  foreach name $sdc_commands {
    if {[info commands ::$name] eq ""} {
      error "this session lacks the SDC command $name"
    }
  }
  set text [read_text $sdc]
  set failures [concat [path_findings $text] [command_findings $text]]

  # read back against the routed netlist
  if {![dict exists $corner_libs $corner]} {
    error "no corner $corner"
  }
  if {![file isfile $netlist]} {
    error "no netlist $netlist"
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  lappend failures {*}[quiet_step "netlist" [list read_verilog $netlist]]
  lappend failures {*}[quiet_step "link" [list link_design $top]]
  lappend failures {*}[quiet_step "read-back" [list read_sdc $sdc]]
  if {![llength [all_clocks]]} {
    lappend failures "read-back: no clock is defined"
  }
} message]} {
  puts "FAIL: $sdc: the check could not run: $message"
  exit 1
}

foreach failure $failures {
  puts "FAIL: $sdc: $failure"
}
if {[llength $failures]} {
  exit 1
}
set delays 0
foreach name {set_input_delay set_output_delay} {
  if {[dict exists $::command_counts $name]} {
    incr delays [dict get $::command_counts $name]
  }
}
puts "commands [tcl::mathop::+ 0 {*}[dict values $::command_counts]] clocks [llength [all_clocks]]\
  port_delays $delays with_reference_pin $::referenced_delays"
puts "PASS: $sdc reads back at the $corner corner with no machine path and SDC commands alone"
