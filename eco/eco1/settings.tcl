# The ECO's stages read the release's settings and procedures and then move the build folder to the ECO's own
# (ECO1_BUILD can name another, for trials). The ECO starts from the finished layout of 1.0.
set release_dir $build_dir
set build_dir [expr {[info exists ::env(ECO1_BUILD)] ? $::env(ECO1_BUILD) : "build/hds_top_eco1"}]
set start_def $release_dir/finish/$top.def
set netlist_db $build_dir/netlist/$top.odb

# Liberty's fanout limit, which clock leaves, scan enable and reset nets keep too
set fanout_max 8

# clock leaves: a new flop hangs on a leaf within this reach, else on a new leaf buffer
set leaf_reach 60.0
# leaves whose flops are clocked within this window of the tree's median serve the new flops
set leaf_window 0.1
# a new leaf buffer drives flops within this half perimeter, so that its clock edge stays as sharp as the tree's
set leaf_span 150.0
# a new leaf buffer shares the input net of a leaf buffer within this reach, else a copy of that leaf's driver
set feed_reach 300.0
# the arrival of a new clk_core flop, from the median of the unscheduled ones, at the slow corner on estimates
set new_arrival_window 0.2

# sign-off's limit of the clock slew at register clock pins, at the typical corner (ECO1_CLOCK_SLEW_MAX can set
# a lower one, for trials)
set clock_slew_max [expr {[info exists ::env(ECO1_CLOCK_SLEW_MAX)] ? $::env(ECO1_CLOCK_SLEW_MAX) : 0.150}]
