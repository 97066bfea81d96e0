{
  "top": "dtu",
  "files": [
    "build/revb/src/rtl/dtu_pkg.sv",
    "build/revb/src/rtl/dtu_coef_pkg.sv",
    "build/revb/src/rtl/dtu_clock_gate.sv",
    "build/revb/src/rtl/dtu_tie.sv",
    "build/revb/src/rtl/dtu_sync.sv",
    "build/revb/src/rtl/dtu_reset_sync.sv",
    "build/revb/src/rtl/dtu_sram.sv",
    "build/revb/src/rtl/dtu_ahb.sv",
    "build/revb/src/rtl/dtu_cdc.sv",
    "build/revb/src/rtl/dtu_timebase.sv",
    "build/revb/src/rtl/dtu_model.sv",
    "build/revb/src/rtl/dtu_lanes.sv",
    "build/revb/src/rtl/dtu_write.sv",
    "build/revb/src/rtl/dtu_addr.sv",
    "build/revb/src/rtl/dtu_bank.sv",
    "build/revb/src/rtl/dtu_align.sv",
    "build/revb/src/rtl/dtu_fir_lane.sv",
    "build/revb/src/rtl/dtu_sincos.sv",
    "build/revb/src/rtl/dtu_rot_lane.sv",
    "build/revb/src/rtl/dtu_out.sv",
    "build/revb/src/rtl/dtu_sram_2k.sv",
    "build/revb/src/rtl/dtu_bank_2k.sv",
    "build/revb/src/rtl/dtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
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
      "build/revb/src/model/dtu_ref_pkg.sv",
      "build/revb/src/tb/dtu_tb.sv"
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
  "model": "build/revb/src/model/dtu_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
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
  },
  "defines": [
    "DTU_SRAM_2K"
  ]
}
