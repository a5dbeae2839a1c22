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
read_slang --top object_id_miter RM_IHPSG13_2P_256x32_c2_bm_bist.sv hds_pkg.sv hds_sram_2p_256x32.sv hds_obj_slice.sv hds_obj_slice_mutant.sv object_id_miter.sv
# free values get their cells here, before prep can fold an undriven wire
setundef -undriven -anyseq
# the outputs task looks for a difference at the outputs alone
outputs: chformal -assert -remove object_id_miter/relation_*
prep -top object_id_miter

[files]
tests/formal/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
rtl/hds_pkg.sv
rtl/hds_sram_2p_256x32.sv
rtl/hds_obj_slice.sv
hds_obj_slice_mutant.sv $OBJECT_ID_COPY
tests/formal/object_id_miter.sv
