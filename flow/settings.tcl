# kit views: the standard cells' technology LEF, LEF and Liberty are those of the flow platform, which sign-off
# reads too, so the layout is judged with the vias and layers it was made with; the SRAM views are the kit's own
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set macro_lefs {}
set macro_slow_libs {}
foreach master $macro_masters {
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
  lappend macro_slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set wire_rc_file $platform_dir/setRC.tcl
set site CoreSite
set thread_count 8

# synthesis, shared by both levels
set top hds_top
set synth_dir build/hds_top/synth
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# scan flops are swapped in after the floorplan and clock gates come only from the wrapper, so synthesis picks neither
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_slgcp_1
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dlygate*
}

# floorplan
set core_utilization 0.52

# The tree, the repairs, the ties and the spares took release 1.4 from 52.8% of the frozen outline at the floorplan
# to 57.9% placed, so a netlist that starts above 57% would leave the placed layout too close to its 65% ceiling.
set frozen_utilization_max 0.57
set die_margin_x 9.6
set die_margin_y 7.56
set macro_halo 10.0

# the platform's tracks miss the cells' grid; these put the vertical layers on the site pitch and the horizontal
# ones on the rows' 0.42 um subdivision
set track_pitch_x 0.48
set track_pitch_y 0.42
set placed_utilization_max 0.65

# west edge pins, in order, on both levels
set west_pins {
  rst_core_n apb_presetn clk_apb
  apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr
  scan_en scan_in* scan_out*
}
set pin_pitch 0.96
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3
set signal_layers Metal2-Metal5

# power grid
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 37.8
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set supply_pin_layer TopMetal1

# placement
# 0.55, not 0.60: with the grouper's read-ahead queue and second number search the global route of 0.60 stayed
# one to three tracks over in a few gcells of the band on both levels
set place_density 0.55
# the band macros of hds_top_3mm and the unit regions were sized from the units' areas at the density of 0.60,
# and the floorplan keeps those places
set region_density 0.60

# Memory self-test: the registers of each macro's collar lie within this depth of its pin edge, and those of the
# sequencer in the centre column, the logic band between the run store and the response table.
set collar_suffix _bist
set collar_depth 80.0
set collar_margin 10.0
set sequencer u_bist
set centre_macros {u_group.u_store u_class.u_tbl}

# Tie cells whose loads legalization took over 40 um away are moved or split at the end of the place, tree repair
# and ECO stages, so that the finished layout keeps every tied pin within the check's 50 um of its tie cell. The
# rows along a collar's box edge, which the moved self-test registers fill, are where legalization takes them.
set tie_reach_placed 40.0

# units of the centre column, and the long paths whose lengths the first placement records: name, from, to
set centre_units {u_runb u_group u_class u_bist}
set long_paths {
  "residual transport" {u_ch0.* u_ch1.* u_ch2.* u_ch3.*} {u_runb.*}
  "run store inputs" {u_group.* u_bist.*} {u_group.u_store.u_mem}
  "run store read" {u_group.u_store.u_mem} {u_group.*}
  "table inputs" {u_class.* u_bist.* u_cdc.*} {u_class.u_tbl.u_mem}
  "table read" {u_class.u_tbl.u_mem} {u_class.* u_cdc.*}
  "slice broadcast" {u_group.*} {u_obj0.* u_obj1.* u_obj2.* u_obj3.*}
  "slices to classifier" {u_obj0.* u_obj1.* u_obj2.* u_obj3.*} {u_class.*}
  "defect records" {u_class.*} port:dfct_*
  "haze records" {u_haze.*} port:haze_*
  "south inputs" port:smp_* {u_ch0.* u_ch1.* u_ch2.* u_ch3.* u_runb.*}
  "self-test stream" {u_bist.* u_ch0.b* u_ch1.b* u_ch2.b* u_ch3.b*} {*_bist.*}
}

# scan
set scan_chain_count 8
set scan_apb_chain 7
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set sync_first_stages {*.meta *.meta$*}
set clock_gate_cell sg13g2_slgcp_1

# the level's outline, macro places, pins and spare rows; LEVEL selects it, the strip by default
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "hds_top_150"}]
source flow/levels/$level.tcl
