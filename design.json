{
  "top": "peridot_mlse",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_acs.sv",
    "rtl/mlse_apb_bridge.sv",
    "rtl/mlse_bank_pair.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_cmac.sv",
    "rtl/mlse_engine.sv",
    "rtl/mlse_input_buffer.sv",
    "rtl/mlse_read_bus.sv",
    "rtl/mlse_reciprocal.sv",
    "rtl/mlse_regs.sv",
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_scheduler.sv",
    "rtl/mlse_sram_256x32.sv",
    "rtl/mlse_sram_256x48.sv",
    "rtl/mlse_sram_512x32_2p.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_traceback.sv",
    "rtl/peridot_mlse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "peridot_mlse_tb",
    "files": [
      "tb/peridot_mlse_tb.sv",
      "tb/peridot_mlse_tb_apb_check.sv",
      "tb/peridot_mlse_tb_port_check.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=multipath",
      "+test=noisy",
      "+test=one_burst",
      "+test=two_bursts",
      "+test=backpressure",
      "+test=known",
      "+test=same_tag",
      "+test=sequence",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/peridot_mlse_func.sdc",
      "constraints/peridot_mlse_crossings.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
