# laypnr entry of the ECO's stage scripts: the checks by which each run ends under --no-guess, then the
# released hooks and the script
set script $::env(FLOW_SCRIPT)
set name eco1_[file rootname [file tail $script]]
set eco1_checks {
  eco1_place {placement clocked}
  eco1_clock {placement clocked}
  eco1_scan {placement clocked}
  eco1_repair {placement clocked}
  eco1_route {placement clocked routed}
  eco1_finish {placement clocked routed}
}

# the messages that the released stages allow, for the same reasons (tools/backend_hooks.tcl)
if {[dict exists $eco1_checks $name]} {
  check_run -allow {STA-9764 STA-1556 DRT-9890} [dict get $eco1_checks $name]
} elseif {$name eq "eco1_timing_view"} {
  check_run -allow LPN-0006 {}
} else {
  check_run {}
}

# laypnr's own steps that the ECO's scripts reach through run_hook: the repairs move no cell and place nothing
# again, so that the new cells alone are legalized after them
proc hook_repair_in_place {} {
  return {-skip_cell_moves -skip_placing_again}
}

proc hook_wiring_faults {} {
  check_wiring
}

proc hook_route_check {report} {
  detailed_route -check_only -output_drc $report
  return 1
}

source tools/backend_hooks.tcl
source $script
