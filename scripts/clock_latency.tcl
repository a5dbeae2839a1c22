# CORNER names the corner, slow by default. A session loads one corner, since with several loaded an arrival is
# the worst of them and would mix the slow and fast views.
# OpenROAD cannot read the router's database, so the finish stage's DEF of the same layout is read.
source scripts/routed_timing.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$build_dir/finish/$corner.spef"}]
set view_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$build_dir/views/${top}_func.sdc"}]

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the register pin that the written constraints count a clock's port budgets from
proc budget_reference {text clock} {
  set template {-clock \[get_clocks \{CLOCK\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]}
  set pattern [string map [list CLOCK $clock] $template]
  if {[regexp -- $pattern $text -> pin]} {
    return $pin
  }
  return ""
}

if {[catch {
  if {![dict exists $corner_libs $corner]} {
    error "no corner $corner"
  }
  foreach file [list $layout $corner_parasitics $view_sdc $table] {
    if {![file isfile $file]} {
      error "no file $file"
    }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $layout
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_spef $corner_parasitics
  read_sdc $view_sdc
  set file [open $view_sdc]
  set sdc_text [read $file]
  close $file

  # clk_core registers outside the schedule, as the clock tree check counts them
  set scheduled [dict create]
  foreach group [schedule_groups] {
    foreach pin [group_clock_pins [lindex $group 1]] {
      dict set scheduled [get_full_name $pin] 1
    }
  }
  puts "corner $corner"
  foreach clock {clk_core clk_apb} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![dict exists $scheduled [get_full_name $pin]]} {
        lappend arrivals [arrival $pin]
      }
    }
    if {![llength $arrivals]} {
      error "no $clock register"
    }
    puts "$clock registers [llength $arrivals]"
    puts "$clock median_insertion_delay_ns [format %.3f [median_of $arrivals]]"
    puts "$clock mean_insertion_delay_ns [format %.3f [mean_of $arrivals]]"
    set earliest [format %.3f [tcl::mathfunc::min {*}$arrivals]]
    set latest [format %.3f [tcl::mathfunc::max {*}$arrivals]]
    puts "$clock range_ns $earliest to $latest"
    set pin [budget_reference $sdc_text $clock]
    if {$pin eq ""} {
      puts "$clock reference_pin none"
    } else {
      puts "$clock reference_pin $pin arrival_ns [format %.3f [arrival [get_pins $pin]]]"
    }
  }
} message]} {
  puts "FAIL: clock latency at the $corner corner could not run: $message"
  exit 1
}
