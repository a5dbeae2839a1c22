source flow/settings.tcl
source flow/load.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
source eco/eco2/settings.tcl

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/views/$corner
file mkdir $out_dir

# The board's driving cell would be counted into every arc of the view, so it stays out of these constraints.
proc copy_without_drivers {from to} {
  set file [open $from]
  set lines [split [read $file] \n]
  close $file
  set file [open $to w]
  foreach line $lines {
    if {[string match "set_driving_cell *" [string trim $line]]} {
      continue
    }
    regsub {source constraints/environment.sdc} $line "source $::out_dir/environment.sdc" line
    puts $file $line
  }
  close $file
}
copy_without_drivers constraints/environment.sdc $out_dir/environment.sdc
copy_without_drivers $func_sdc $out_dir/func.sdc

set ::clock_tree_built 1
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/finish/$top.odb
read_spef $build_dir/finish/$corner.spef
read_sdc $out_dir/func.sdc
write_timing_model -library_name ${top}_$corner -cell_name $top $build_dir/views/${top}_$corner.lib
