{
  "top": "neuquen_tdp",
  "files": [
    "rtl/tdp_pkg.sv",
    "rtl/tdp_clock_gate.sv",
    "rtl/tdp_clock_mux.sv",
    "rtl/tdp_sync.sv",
    "rtl/tdp_reset_sync.sv",
    "rtl/tdp_sram_256x48.sv",
    "rtl/tdp_pixel_in.sv",
    "rtl/tdp_line_store.sv",
    "rtl/tdp_halo.sv",
    "rtl/tdp_window.sv",
    "rtl/tdp_add.sv",
    "rtl/tdp_motion.sv",
    "rtl/tdp_gradient.sv",
    "rtl/tdp_dispatch.sv",
    "rtl/tdp_mac.sv",
    "rtl/tdp_lane.sv",
    "rtl/tdp_output.sv",
    "rtl/tdp_ring.sv",
    "rtl/tdp_config.sv",
    "rtl/neuquen_tdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdp_tb",
    "files": [
      "tb/tdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=7",
      "+test=config_midframe",
      "+test=halo_delay +seed=11",
      "+test=edges +seed=13",
      "+test=saturated",
      "+test=frames",
      "+test=ahead",
      "+test=start_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tdp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
