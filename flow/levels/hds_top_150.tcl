# hds_top_150: the 4:1 strip of releases 1.4 and 1.5
set build_dir build/hds_top

# floorplan
set aspect_ratio 4.0

# core outline in um, fixed at RTL freeze from the synthesized area at 52% starting utilization; it never grows
set frozen_core {3851.04 963.90}
set channel_width 40.0
set end_channel_width 20.0
set table_channel_min 70.0

# south row, west to east, pins facing north
set south_row {
  u_ch0.u_prof    RM_IHPSG13_2P_512x32_c2_bm_bist
  u_ch1.u_prof    RM_IHPSG13_2P_512x32_c2_bm_bist
  u_group.u_store RM_IHPSG13_2P_512x32_c2_bm_bist
  u_ch2.u_prof    RM_IHPSG13_2P_512x32_c2_bm_bist
  u_ch3.u_prof    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set south_orient MX

# north row, west to east, pins facing south
set north_row {
  u_obj0.u_rec    RM_IHPSG13_2P_256x32_c2_bm_bist
  u_obj1.u_rec    RM_IHPSG13_2P_256x32_c2_bm_bist
  u_class.u_tbl   RM_IHPSG13_1P_512x32_c2_bm_bist
  u_obj2.u_rec    RM_IHPSG13_2P_256x32_c2_bm_bist
  u_obj3.u_rec    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set north_orient R0
set table_macro u_class.u_tbl

# pins: edge, the two macros around the channel, ports in order
set channel_pins {
  south {u_ch0.u_prof u_ch1.u_prof}       {smp_ch0* smp_ch1*}
  south {u_ch1.u_prof u_group.u_store}    {smp_angle*}
  south {u_group.u_store u_ch2.u_prof}    {smp_valid smp_track clk_core}
  south {u_ch2.u_prof u_ch3.u_prof}       {smp_ch2* smp_ch3*}
  north {u_obj1.u_rec u_class.u_tbl}      {dfct_valid dfct_ready dfct_data*}
  north {u_class.u_tbl u_obj2.u_rec}      {haze_valid haze_ready haze_data*}
}

# spare clusters: rows across the band as fractions of its height, each with the offset of its first cluster in
# pitches
set spare_clusters_per_row 20
set spare_rows {0.25 0.25 0.75 0.75}

# skew schedule
set schedule_table flow/skew_schedule.tsv
set schedule_record runs/skew_schedule.tsv

# the level's pages and pictures in doc/ and runs/
set pin_table_doc doc/pins.rst
set spare_table_doc doc/spares.rst
set congestion_picture runs/congestion.png
set layout_picture runs/layout.png
