{
  "top": "romansh_pdp",
  "files": [
    "rtl/pdp_sram_512x32.sv",
    "rtl/pdp_clock_gate.sv",
    "rtl/pdp_sync.sv",
    "rtl/pdp_reset_sync.sv",
    "rtl/pdp_ingress.sv",
    "rtl/pdp_nozzle_comp.sv",
    "rtl/pdp_skew_fifo.sv",
    "rtl/pdp_ht_lane.sv",
    "rtl/pdp_err_store.sv",
    "rtl/pdp_stitch.sv",
    "rtl/pdp_corner_turn.sv",
    "rtl/pdp_ring.sv",
    "rtl/pdp_fire_seq.sv",
    "rtl/pdp_ahb_regs.sv",
    "rtl/pdp_cfg_cdc.sv",
    "rtl/romansh_pdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "prst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "romansh_pdp_tb",
    "files": [
      "model/pdp_model.sv",
      "tb/pdp_tb_if.sv",
      "tb/pdp_tb_pkg.sv",
      "tb/romansh_pdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=tone_ramp",
      "+test=gaps",
      "+test=reset_print",
      "+test=reset_fabric",
      "+test=overrun",
      "+test=job_rules",
      "+test=workload",
      "+test=batch_rate",
      "+test=registers",
      "+test=backpressure",
      "+test=config_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pdp_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/romansh_pdp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
