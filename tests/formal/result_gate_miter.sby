[tasks]
crossing prove
apb prove
crossing_pdr crossing search
apb_pdr apb search
crossing_reach crossing reach
apb_reach apb reach

[options]
prove: mode prove
prove: depth 4
search: mode prove
reach: mode cover
reach: depth 40
multiclock on

[engines]
prove: smtbmc yices
reach: smtbmc yices
# A counterexample deeper than the induction leaves k-induction undecided, while pdr returns its trace.
search: abc pdr

[script]
read_verilog -formal initial_step.v
crossing: read_slang --top result_gate_miter hds_pkg.sv hds_sync.sv hds_clock_gate.sv clock_gate_cell.sv hds_cdc.sv hds_cdc_mutant.sv result_gate_miter.sv
apb: read_slang --top result_gate_apb_miter hds_pkg.sv hds_sync.sv hds_clock_gate.sv clock_gate_cell.sv hds_apb_regs.sv hds_cdc.sv hds_cdc_mutant.sv result_gate_miter.sv
prep
flatten
# Each clock gate becomes a load enable on its own clock, clk_apb or clk_core. A gate the pass does not
# recognize leaves a gated clock or a latch and stops the proof here.
formalff -declockgate
opt_clean
# the search for a counterexample keeps the output comparisons alone, so that its trace ends at an output
search: select -assert-min 1 c:relation_*
search: chformal -remove c:relation_*
search: select -assert-none c:relation_*
select -assert-none t:* %x:+[CLK] w:* %i w:clk_apb w:clk_core %u %d
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$_DLATCH_*

[files]
tests/formal/initial_step.v
rtl/hds_pkg.sv
rtl/hds_sync.sv
rtl/hds_clock_gate.sv
tests/formal/clock_gate_cell.sv
rtl/hds_apb_regs.sv
rtl/hds_cdc.sv
hds_cdc_mutant.sv $RESULT_GATE_COPY
tests/formal/result_gate_miter.sv
