{
  "top": "caf",
  "files": [
    "rtl/caf_sync.sv",
    "rtl/caf_reset_sync.sv",
    "rtl/caf_clock_gate.sv",
    "rtl/caf_sram_256x64.sv",
    "rtl/caf_stream_buffer.sv",
    "rtl/caf_window_rf.sv",
    "rtl/caf_lane.sv",
    "rtl/caf_ingress.sv",
    "rtl/caf_pfb.sv",
    "rtl/caf_fft8.sv",
    "rtl/caf_ring_writer.sv",
    "rtl/caf_replay.sv",
    "rtl/caf_search_ctrl.sv",
    "rtl/caf_cfar.sv",
    "rtl/caf_det_list.sv",
    "rtl/caf_regs.sv",
    "rtl/caf_ring_node.sv",
    "rtl/caf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "caf_tb",
    "files": [
      "tb/caf_tb_pkg.sv",
      "tb/caf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=chan +seed=1",
      "+test=chan_coef +seed=2",
      "+test=dwell +seed=3",
      "+test=workload +seed=4",
      "+test=delays +seed=5",
      "+test=scale0 +seed=6",
      "+test=frac +seed=7",
      "+test=resets +seed=8",
      "+test=regreset +seed=9",
      "+test=replay +seed=10",
      "+test=arbiter +seed=11",
      "+test=sat +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/caf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/caf_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
