{
  "top": "skarn_trg",
  "files": [
    "rtl/skarn_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/scan_mux.sv",
    "rtl/log_ram.sv",
    "rtl/rst_ctrl.sv",
    "rtl/in_port.sv",
    "rtl/cdc_fifo.sv",
    "rtl/deskew.sv",
    "rtl/edge_unit.sv",
    "rtl/sh_unit.sv",
    "rtl/word_rec.sv",
    "rtl/sequencer.sv",
    "rtl/trg_out.sv",
    "rtl/edge_log.sv",
    "rtl/mbist.sv",
    "rtl/ring_if.sv",
    "rtl/cfg_regs.sv",
    "rtl/trg_core.sv",
    "rtl/skarn_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "din_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
  "bench": {
    "top": "skarn_tb",
    "files": [
      "model/skarn_model_pkg.sv",
      "tb/skarn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=latency",
      "+test=setup_hold",
      "+test=recognizer",
      "+test=sequencer",
      "+test=deskew_glitch",
      "+test=resets",
      "+test=overflow",
      "+test=ring",
      "+test=log_bist",
      "+test=force"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/skarn_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
