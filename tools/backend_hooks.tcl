# laypnr's own settings and checks for the stages after placement. tools/stage.tcl sources this file before the
# flow script, whose run_hook calls the hook_* procedures.

# checks that end each stage under --no-guess
set backend_checks {
  cts {placement}
  schedule {placement clocked}
  cts_repair {placement clocked}
  global_route {placement clocked}
  detail_route {placement clocked routed}
  eco {placement clocked routed}
  finish {placement clocked routed}
}

# Once port delays take a reference pin, laypnr counts an input that drives nothing (apb_paddr[1:0]) as an
# unconstrained endpoint, which OpenSTA does not. The check timed is therefore left to the placement stage, whose
# constraints check catches real ones, and to sign-off. The checks themselves name no scene, which laypnr
# reports in a session with two corners.
# The router names the LEF rules that it leaves to others (DRT-9890): preferred via enclosure, which is no rule,
# metal density, which fill and the decks judge, and current density.
if {[dict exists $backend_checks $name]} {
  check_run -allow {STA-9764 STA-1556 DRT-9890} [dict get $backend_checks $name]
}

# A timing view leaves out the exceptions that end inside the block (the crossing and reset bounds), so it reads
# tighter than the block, which LPN-0006 tells.
if {$name eq "timing_view"} {
  check_run -allow LPN-0006 {}
}

# Crosstalk cures are off: no limit of the specification asks for them, and their buffers crowd the routes.
# Every input keeps the buffer behind its pin, which sign-off asks for; repairs would take out a lone one.
proc hook_settings {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}

# late paths by register, with the share of logic, wire and skew
proc hook_failing_paths {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}
