[tasks]
proof
outputs

[options]
proof: mode prove
proof: depth 2
outputs: mode bmc
outputs: depth 12

[engines]
smtbmc yices

[script]
read_slang --top object_id_miter RM_IHPSG13_2P_256x32_c2_bm_bist.sv hds_pkg.sv hds_sram_2p_256x32.sv hds_clock_gate.sv clock_gate_cell.sv hds_bist_collar.sv hds_obj_slice.sv hds_obj_slice_mutant.sv object_id_miter.sv
# free values get their cells here, before prep can fold an undriven wire
setundef -undriven -anyseq
# the outputs task looks for a difference at the outputs alone
outputs: chformal -assert -remove object_id_miter/relation_*
prep -top object_id_miter
# The fold record's clock gate becomes a load enable on clk, which keeps one clock and a step per cycle. With the
# gated clock as a clock of its own, every flip-flop and macro bit is stepped by half cycles and the induction
# takes over four times as long.
formalff -declockgate
opt_clean
# a gate the pass does not recognize leaves a second clock and stops the proof here
select -assert-none t:* %x:+[CLK] w:* %i w:clk %d

[files]
tests/formal/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
rtl/hds_pkg.sv
rtl/hds_sram_2p_256x32.sv
rtl/hds_clock_gate.sv
tests/formal/clock_gate_cell.sv
rtl/hds_bist_collar.sv
rtl/hds_obj_slice.sv
hds_obj_slice_mutant.sv $OBJECT_ID_COPY
tests/formal/object_id_miter.sv
