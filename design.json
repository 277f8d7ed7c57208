{
  "top": "tnr",
  "files": [
    "rtl/tnr_pkg.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_reset_sync.sv",
    "rtl/tnr_sram_64x256.sv",
    "rtl/tnr_port_frame.sv",
    "rtl/tnr_port_in.sv",
    "rtl/tnr_buffers.sv",
    "rtl/tnr_rows.sv",
    "rtl/tnr_seq.sv",
    "rtl/tnr_select.sv",
    "rtl/tnr_sad.sv",
    "rtl/tnr_alpha.sv",
    "rtl/tnr_chroma.sv",
    "rtl/tnr_blend.sv",
    "rtl/tnr_out_pack.sv",
    "rtl/tnr_axil.sv",
    "rtl/tnr_regs.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "model/tnr_model_pkg.sv",
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors,history",
      "+test=backpressure",
      "+test=commit",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_cross",
      "+test=registers",
      "+test=release",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tnr_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
