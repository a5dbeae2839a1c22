# The ECO's stages read the release's settings and then move the build folder to the ECO's own (ECO2_BUILD can
# name another, for trials). The ECO starts from the finished layout of release 1.2.
set release_dir $build_dir
set build_dir [expr {[info exists ::env(ECO2_BUILD)] ? $::env(ECO2_BUILD) : "build/hds_top_eco2"}]
set start_db $release_dir/finish/$top.odb
set start_chains $release_dir/scan_stitch/chains.txt

# Liberty's fanout limit, which clock leaves, scan enable and reset nets keep too
set fanout_max 8

# the new flip-flop joins a clk_core chain of this length, so that the chains stay within one flip-flop
set chain_length 1273

# registers of the RTL that the change reads or writes
set class_valid_in u_class.c5_valid
set class_valid_out u_class.c6_valid
set class_word_bit {u_class.word[27]}
set status_register {u_cdc.hold[11]}
set status_write_data {u_cdc.xfer_wdata[11]}
set status_flag {u_cdc.sticky[6]}
set sweep_net u_runb.ev_sweep_start
set new_register u_cdc.discarded

# Hold before routing, at the fast corner in both modes: a new path with less than this takes a reserved delay.
set eco_hold_margin 0.05

# New nets ask for these layers. Long ones still climb to Metal5 where the router bridges an antenna with metal,
# because a metal-only change has no diode to add.
set eco_layers Metal2-Metal4
