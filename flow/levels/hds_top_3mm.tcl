# hds_top_3mm: release 1.6, the design of release 1.5 in an outline for a 3.07 mm slot
set build_dir build/hds_top_3mm

# floorplan
# The core's width is that of the north row with its channels and ends, and its height whole rows at 52% starting
# utilization of the release 1.5 netlist. Fixed at the first floorplan of release 1.6; it never grows.
# cell area of the synthesized netlist of release 1.6 that set the frozen outline, against which the floorplan
# check holds the 52% start; a later netlist is held only to the frozen cap
set frozen_cell_area 839673.5
set frozen_core {3032.64 1307.88}
set core_width_max 3050.0

# south row, west to east, pins facing north; centred in the core with equal channels
set south_row {
  u_ch0.u_prof    RM_IHPSG13_2P_512x32_c2_bm_bist
  u_ch1.u_prof    RM_IHPSG13_2P_512x32_c2_bm_bist
  u_ch2.u_prof    RM_IHPSG13_2P_512x32_c2_bm_bist
  u_ch3.u_prof    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set south_orient MX
set channel_width 40.0

# north row, west to east, pins facing south; its gaps from the west edge to the east edge, in um, the two record
# channels 70 um wide for their 66 pins
set north_row {
  u_obj0.u_rec    RM_IHPSG13_2P_256x32_c2_bm_bist
  u_obj1.u_rec    RM_IHPSG13_2P_256x32_c2_bm_bist
  u_obj2.u_rec    RM_IHPSG13_2P_256x32_c2_bm_bist
  u_obj3.u_rec    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set north_orient R0
set north_gaps {20.0 40.0 70.0 70.0 20.0}
set record_channel_min 70.0

# Band macros: instance, master, orientation, the row macro that it is aligned with, and the unit whose tile lies
# between them. Each stands off its row's pin edge by that tile's placed area in release 1.5 spread over the row
# macro's width at the placement density, and by no less than band_clearance_min.
set band_macros {
  u_group.u_store RM_IHPSG13_2P_512x32_c2_bm_bist MX u_ch1.u_prof  u_ch1
  u_class.u_tbl   RM_IHPSG13_1P_512x32_c2_bm_bist R0 u_obj2.u_rec  u_obj2
}
set band_clearance_min 100.0

# Placed standard-cell area of each unit in release 1.5 (um2), from the placement stage of its layout: the cells
# named under the unit, scaled by 1.463 for the unnamed logic that synthesis flattens (1,053,951 um2 placed in all,
# 720,415 um2 of it named).
set unit_area_1_5 {
  u_ch0 62900 u_ch1 63100 u_ch2 63100 u_ch3 62900
  u_obj0 40100 u_obj1 40100 u_obj2 40100 u_obj3 40100
  u_runb 226600 u_group 176100 u_class 108700 u_bist 10700
}

# The clock trunk's lane runs north from the centre sample channel, between these two macros. No band macro may
# lie over it or over a record channel.
set trunk_lane {u_ch1.u_prof u_ch2.u_prof}
set band_clear_of {
  {u_obj1.u_rec u_obj2.u_rec}
  {u_obj2.u_rec u_obj3.u_rec}
}

# pins: edge, the two macros around the channel, ports in order; the order along each edge is the strip's
set pin_order_reference flow/levels/hds_top_150.tcl
set channel_pins {
  south {u_ch0.u_prof u_ch1.u_prof}       {smp_ch0* smp_ch1*}
  south {u_ch1.u_prof u_ch2.u_prof}       {smp_angle* smp_valid smp_track clk_core}
  south {u_ch2.u_prof u_ch3.u_prof}       {smp_ch2* smp_ch3*}
  north {u_obj1.u_rec u_obj2.u_rec}       {dfct_valid dfct_ready dfct_data*}
  north {u_obj2.u_rec u_obj3.u_rec}       {haze_valid haze_ready haze_data*}
}

# spare clusters: three staggered rows of 16 across the taller band
set spare_clusters_per_row 16
set spare_rows {0.1667 0.25 0.5 0.75 0.8333 0.25}

# Registers of the self-test moved into their boxes go 20 um inside, twice the margin that the floorplan check
# allows outside, over as many rows as in the strip, because repair and legalization in the crowded band under
# the table moved one 21 um.
set collar_inset 20.0

# Metal2 keeps 0.55 of its tracks back and Metal3 0.35, not 0.65 and 0.5. The run store stands in the band here,
# and no vertical signal layer crosses it, so every net between the channel tiles under it and the centre column
# above it goes round its east end, where the clock trunk's lane runs too. The global route stayed one track over
# on Metal2 and Metal4 at the store's corners and on Metal3 under its south-east corner, with Metal3 at 0.4; the
# table's pin edge, which once asked for 0.4, lies in the band as well.
set level_layer_adjustments {Metal2 0.55 Metal3 0.35}

# skew schedule
set schedule_table flow/skew_schedule_3mm.tsv
set schedule_record runs/skew_schedule_3mm.tsv

# the level's pages and pictures in doc/ and runs/
set pin_table_doc doc/pins_3mm.rst
set spare_table_doc doc/spares_3mm.rst
set congestion_picture runs/congestion_3mm.png
set layout_picture runs/layout_3mm.png
