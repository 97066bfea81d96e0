{
  "top": "dtu",
  "files": [
    "rtl/dtu_pkg.sv",
    "rtl/dtu_coef_pkg.sv",
    "rtl/dtu_clock_gate.sv",
    "rtl/dtu_tie.sv",
    "rtl/dtu_sync.sv",
    "rtl/dtu_reset_sync.sv",
    "rtl/dtu_sram.sv",
    "rtl/dtu_ahb.sv",
    "rtl/dtu_cdc.sv",
    "rtl/dtu_timebase.sv",
    "rtl/dtu_model.sv",
    "rtl/dtu_lanes.sv",
    "rtl/dtu_write.sv",
    "rtl/dtu_addr.sv",
    "rtl/dtu_bank.sv",
    "rtl/dtu_align.sv",
    "rtl/dtu_fir_lane.sv",
    "rtl/dtu_sincos.sv",
    "rtl/dtu_rot_lane.sv",
    "rtl/dtu_out.sv",
    "rtl/dtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtu_tb",
    "files": [
      "model/dtu_ref_pkg.sv",
      "tb/dtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=guard",
      "+test=wrap",
      "+test=model",
      "+test=reset_sample",
      "+test=reset_fabric",
      "+test=delay_steps",
      "+test=segment",
      "+test=ahb",
      "+test=epoch",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dtu_ref_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dtu_func.sdc"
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
