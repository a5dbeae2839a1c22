# under --no-guess the run ends by the checks named here, so placement must end legal, on a connected grid and
# with every register clocked and timed
set script $::env(FLOW_SCRIPT)
set final_checks {
  place {placement power_grid clocked timed}
}
set name [file rootname [file tail $script]]
if {[dict exists $final_checks $name]} {
  check_run [dict get $final_checks $name]
} else {
  check_run {}
}
# settings and checks of the stages after placement
source tools/backend_hooks.tcl
source $script
