lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
source flow/settings.tcl

set_thread_count $thread_count
read_liberty $slow_lib
foreach lib $macro_slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lefs
set_dont_use -quiet $dont_use_cells

read_rtl -top $top {*}$rtl_files

# registers pair by name with the RTL, so equivalence and sign-off's RTL check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $func_sdc
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt

# cell count and area, with buffers and macros counted apart
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $cells"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
close $summary

write_netlist $out_dir/$top.v
