{
  "top": "vvp",
  "files": [
    "rtl/vvp_config.sv",
    "rtl/sram_compare.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/vvp_ring_node.sv",
    "rtl/vvp_ring_core.sv",
    "rtl/vvp_ring.sv",
    "rtl/vvp_seq.sv",
    "rtl/vvp_lane.sv",
    "rtl/vvp_proj_merge.sv",
    "rtl/vvp_proj_window.sv",
    "rtl/vvp_proj.sv",
    "rtl/vvp_pack.sv",
    "rtl/vvp_mbist.sv",
    "rtl/vvp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vvp_tb",
    "files": [
      "rtl/vvp_config.sv",
      "model/vvp_model.sv",
      "tb/vvp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=raster",
      "+test=window",
      "+test=dma",
      "+test=dump",
      "+test=registers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=slots",
      "+test=law_valid"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vvp_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "turnaround_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
