{
  "top": "hds_top",
  "files": [
    "rtl/hds_pkg.sv",
    "rtl/hds_sync.sv",
    "rtl/hds_reset_sync.sv",
    "rtl/hds_clock_gate.sv",
    "rtl/hds_sram_2p_512x32.sv",
    "rtl/hds_sram_2p_256x32.sv",
    "rtl/hds_sram_1p_512x32.sv",
    "rtl/hds_channel.sv",
    "rtl/hds_run_builder.sv",
    "rtl/hds_first_set.sv",
    "rtl/hds_grouper.sv",
    "rtl/hds_obj_slice.sv",
    "rtl/hds_classifier.sv",
    "rtl/hds_haze_out.sv",
    "rtl/hds_apb_regs.sv",
    "rtl/hds_cdc.sv",
    "rtl/hds_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_apb",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hds_tb",
    "files": [
      "model/hds_model.sv",
      "tb/hds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=seam",
      "+test=merges",
      "+test=ids",
      "+test=burst",
      "+test=backpressure",
      "+test=filter",
      "+test=config",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=table",
      "+test=minres"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hds_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
