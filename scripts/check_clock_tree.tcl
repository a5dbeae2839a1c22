source scripts/routed_timing.tcl

run_check "clk_core insertion delay and skew" {
  load_routed 1
  set arrivals [lmap pin [unscheduled_pins [schedule_groups]] { arrival $pin }]
  if {[llength $arrivals] < 100} {
    error "only [llength $arrivals] unscheduled clk_core registers"
  }
  set median [median_of $arrivals]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts "registers [llength $arrivals]"
  puts "median_insertion_delay_ns [format %.3f $median] (at most $insertion_delay_max)"
  puts "skew_ns [format %.3f $skew] (at most $skew_max)"
  set failed {}
  if {$median > $insertion_delay_max} {
    lappend failed "median insertion delay [format %.3f $median] ns over $insertion_delay_max"
  }
  if {$skew > $skew_max} {
    lappend failed "skew [format %.3f $skew] ns over $skew_max"
  }
  join $failed {; }
}
