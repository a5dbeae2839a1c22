# laypnr entry of the ECO 2 stage scripts: the checks by which each run ends under --no-guess, then the
# released hooks and the script
set script $::env(FLOW_SCRIPT)
set name eco2_[file rootname [file tail $script]]
set eco2_checks {
  eco2_edit {placement clocked}
  eco2_route {placement clocked routed}
  eco2_routed_paths {}
}

# The messages that the released stages allow, for the same reasons (tools/backend_hooks.tcl). Before routing,
# the placement estimates leave out a net that a mode holds constant (the scan enable net in func), which
# STA-3366 reports; such a net has no timing to lose.
if {$name eq "eco2_edit"} {
  check_run -allow {STA-9764 STA-1556 DRT-9890 STA-3366} [dict get $eco2_checks $name]
} elseif {[dict exists $eco2_checks $name]} {
  check_run -allow {STA-9764 STA-1556 DRT-9890} [dict get $eco2_checks $name]
} elseif {$name eq "eco2_timing_view"} {
  check_run -allow LPN-0006 {}
} else {
  check_run {}
}

proc hook_wiring_faults {} {
  check_wiring
}

source tools/backend_hooks.tcl
source $script
