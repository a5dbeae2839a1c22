[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top hds_grouper RM_IHPSG13_2P_512x32_c2_bm_bist.sv hds_pkg.sv hds_first_set.sv hds_clock_gate.sv clock_gate_cell.sv hds_sram_2p_512x32.sv hds_bist_collar.sv hds_grouper.sv grouper_boundary.sv
prep -top hds_grouper

[files]
tests/formal/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
rtl/hds_pkg.sv
rtl/hds_first_set.sv
rtl/hds_clock_gate.sv
tests/formal/clock_gate_cell.sv
rtl/hds_sram_2p_512x32.sv
rtl/hds_bist_collar.sv
rtl/hds_grouper.sv
tests/formal/grouper_boundary.sv
