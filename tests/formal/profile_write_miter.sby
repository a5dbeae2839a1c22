[tasks]
proof prove
outputs search
reach_above search
reach_rewrite search

[options]
prove: mode prove
prove: depth 4
search: mode bmc
search: depth 600

[engines]
prove: smtbmc yices
# No set is taken before the clear sweep ends, 516 cycles after the reset, so each search starts checking there
# and only unrolls the frames before.
search: abc bmc3 -S 515

[script]
read_verilog -formal initial_step.v
read_slang --top profile_write_miter RM_IHPSG13_2P_512x32_one_word.sv hds_pkg.sv hds_sync.sv hds_reset_sync.sv hds_clock_gate.sv clock_gate_cell.sv hds_sram_2p_512x32.sv hds_bist_collar.sv hds_run_builder.sv hds_channel.sv hds_channel_mutant.sv profile_write_miter.sv
# free values get their cells here, before prep can fold an undriven wire
setundef -undriven -anyseq
prep -top profile_write_miter
# The sequencer's clock gates become load enables on clk, so the miter keeps one clock and a step per cycle. A gate
# the pass does not recognize leaves a gated clock or a latch and stops the proof here.
formalff -declockgate
opt_clean
select -assert-none t:* %x:+[CLK] w:* %i w:clk %d
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$_DLATCH_*
# The solvers cannot show two 8 x 16 multipliers equal by bit-blasting, so the proof and the search of the
# outputs cut each channel's residual limit into a free value, which the miter holds equal for equal operands.
prove: select -assert-count 2 t:$mul
prove: cutpoint t:$mul
outputs: select -assert-count 2 t:$mul
outputs: cutpoint t:$mul
# each search keeps its own assertions alone
prove: chformal -remove c:reach_* c:search_*
outputs: chformal -remove c:relation_* c:reach_*
reach_above: chformal -remove c:relation_* c:same_* c:reach_rewrite
reach_rewrite: chformal -remove c:relation_* c:same_* c:reach_above

[files]
tests/formal/initial_step.v
tests/formal/RM_IHPSG13_2P_512x32_one_word.sv
rtl/hds_pkg.sv
rtl/hds_sync.sv
rtl/hds_reset_sync.sv
rtl/hds_clock_gate.sv
tests/formal/clock_gate_cell.sv
rtl/hds_sram_2p_512x32.sv
rtl/hds_bist_collar.sv
hds_run_builder.sv $PROFILE_WRITE_SEQUENCER
rtl/hds_channel.sv
hds_channel_mutant.sv $PROFILE_WRITE_COPY
tests/formal/profile_write_miter.sv
