# views of the other corners: the standard cells' Liberty of the flow platform, which sign-off reads at every
# corner (the kit's own files are a later revision, which gave the fast corner 0.03 ns less hold on scan hops),
# and the kit's SRAM views
set corner_libs [dict create slow [concat [list $slow_lib] $macro_slow_libs]]
foreach {corner cells macros} {
  fast fast_1p32V_m40C fast_1p32V_m55C
  typ typ_1p20V_25C typ_1p20V_25C
} {
  set libs [list $platform_dir/lib/sg13g2_stdcell_$cells.lib]
  foreach master $macro_masters {
    lappend libs $kit_dir/sg13g2_sram/lib/${master}_$macros.lib
  }
  dict set corner_libs $corner $libs
}
set cell_gds $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters { string cat $kit_dir/sg13g2_sram/gds/$master.gds }]
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# The kit's extraction rules are nominal. Sign-off scales their capacitance by these factors at each corner.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.25
set tree_split_nets 6
set tree_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_buf_8}
set insertion_delay_max 3.0
set skew_max 0.6

# skew schedule
set schedule_tolerance 0.05
set schedule_driver sg13g2_buf_4
set schedule_leaf_buffer sg13g2_buf_4
set schedule_repeater sg13g2_buf_8
set schedule_repeater_span 500.0
# trim cells with their delay at the slow corner, light load
set schedule_trim_cells {
  sg13g2_buf_1 0.08
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_dlygate4sd2_1 0.35
  sg13g2_dlygate4sd3_1 0.65
}
set schedule_rounds 20
set schedule_offset_max 1.2
set schedule_routed_tolerance 0.1

# timing repair; delay cells are free again for hold
set repair_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_slgcp_1
  sg13g2_lgcp_1
  sg13g2_sighold
}
# Routing and extraction took up to 0.18 ns from the placement estimates of release 1.2, so repair before
# routing keeps a margin beyond that.
set setup_margin 0.2
set hold_margin 0.03
set hold_share_max 0.08
# SRAM inputs need about 0.1 ns of hold in hand: the constraints' 0.05 ns of uncertainty at the macro clock pins
# grows by the difference in the repair sessions
set macro_hold_uncertainty 0.12
set eco_rounds 3

# routing; the clock nets above the leaf buffers keep to the two upper layers, at twice the spacing
set route_setup_floor -0.1
set clock_trunk_layers Metal4-Metal5
set clock_trunk_spacing *2
# Metal5 keeps 0.05 of its tracks back, not 0.15. The self-test's stream and replies cross the channel tiles west
# of the centre column on it, and where a TopMetal1 strap's vias already take its tracks, three or four gcell edges
# there stayed one track over with 0.15.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.05}
if {[info exists level_layer_adjustments]} {
  set layer_adjustments [dict merge $layer_adjustments $level_layer_adjustments]
}
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
