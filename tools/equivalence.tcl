# Two jobs: the RTL against the synthesized netlist, guided by the synthesis stages, then that netlist against
# the placed one, scan_en held at 0. One job from the RTL to the placed netlist left a product's compare open after
# timing repair. eqcheck refuses paths through a link and inputs in its own folder, so each job runs in the real
# build folder with its inputs one folder below.
lassign $argv synth_netlist placed_netlist stages
set rtl_files [lrange $argv 3 end]
source flow/settings.tcl

set work [exec realpath -m $build_dir]/equivalence
file delete -force $work
file mkdir $work/rtl/in $work/layout/in
set libs [concat [list $slow_lib] $macro_slow_libs]

# the RTL as reference, without the scan outputs that it ties low
set lib_words {}
foreach lib $libs {
  lappend lib_words --lib $lib
}
exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out --findings $work/rtl/in/findings.txt \
  -o $work/rtl/in/reference.v {*}$rtl_files >@ stdout 2>@ stderr

# a netlist without the scan outputs
proc copy_netlist {from to} {
  set file [open $from]
  set text [read $file]
  close $file
  regsub {,\s*scan_out\s*\)} $text ")" text
  regsub {,\s*scan_out\s*,} $text "," text
  regsub {output\s+\[7:0\]\s+scan_out;} $text {wire [7:0] scan_out;} text
  set file [open $to w]
  puts -nonewline $file $text
  close $file
}
copy_netlist $synth_netlist $work/rtl/in/synthesized.v
copy_netlist $synth_netlist $work/layout/in/synthesized.v
copy_netlist $placed_netlist $work/layout/in/placed.v
file copy $stages $work/rtl/in/stages
file copy $work/rtl/in/reference.v.boxes $work/layout/in/boxes.v

# an x in the RTL lets either value pass, as the reference's findings ask
set golden_x free
set file [open $work/rtl/in/findings.txt]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $file

proc write_job {folder golden candidate boxes keys} {
  set job [open $folder/job.yaml w]
  puts $job "input_paths:"
  puts $job "  - \['in/$golden', 'in/$boxes'\]"
  puts $job "  - \['in/$candidate', 'in/$boxes'\]"
  puts $job "verilog_design1_top: '$::top'"
  puts $job "verilog_design2_top: '$::top'"
  puts $job "liberty_files: \[[join [lmap lib $::libs { string cat ' $lib ' }] {, }]\]"
  puts $job "mode: replace"
  puts $job "clock: \['clk_core', 'clk_apb'\]"
  puts $job "control_rule: off"
  puts $job "constants: {scan_en: 0}"
  puts $job "threads: $::thread_count"
  puts $job "budget_wall_s: 900"
  puts $job "report_json: report.json"
  puts $job "log_file: eqcheck.log"
  foreach {key value} $keys {
    puts $job "$key: $value"
  }
  close $job
}
write_job $work/rtl reference.v synthesized.v reference.v.boxes \
  [list golden_x $golden_x coarse_cells true hints {['in/stages']}]
write_job $work/layout synthesized.v placed.v boxes.v {}

foreach step {rtl layout} {
  cd $work/$step
  exec eqcheck --config job.yaml >@ stdout 2>@ stderr
}
