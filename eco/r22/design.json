{
  "top": "bfw",
  "files": [
    "build/r22/src/rtl/bfw_pkg.sv",
    "build/r22/src/rtl/sync_2ff.sv",
    "build/r22/src/rtl/rst_sync.sv",
    "build/r22/src/rtl/clk_gate.sv",
    "build/r22/src/rtl/clk_mux2.sv",
    "build/r22/src/rtl/sram_2p_256x32.sv",
    "build/r22/src/rtl/sram_1p_256x64.sv",
    "build/r22/src/rtl/mbist_collar.sv",
    "build/r22/src/rtl/mbist.sv",
    "build/r22/src/rtl/cdc_bundle.sv",
    "build/r22/src/rtl/cdc_cfg.sv",
    "build/r22/src/rtl/cdc_stat.sv",
    "build/r22/src/rtl/apb_regs.sv",
    "build/r22/src/rtl/seq.sv",
    "build/r22/src/rtl/chan_if.sv",
    "build/r22/src/rtl/mac_array.sv",
    "build/r22/src/rtl/cov_acc.sv",
    "build/r22/src/rtl/cov_store.sv",
    "build/r22/src/rtl/rsqrt.sv",
    "build/r22/src/rtl/pi_engine.sv",
    "build/r22/src/rtl/wgt_store.sv",
    "build/r22/src/rtl/txs_pipe.sv",
    "build/r22/src/rtl/bfw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfw_tb",
    "files": [
      "build/r22/src/tb/bfw_tb.sv"
    ],
    "inc": [
      "build/r22/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_sweep",
      "+test=zone_end",
      "+test=bist",
      "+test=bist_iterate",
      "+test=test_mode",
      "+test=reset_sweep +seed=2",
      "+test=zone_end +seed=3",
      "+test=wgt_count"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfw_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bfw_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
