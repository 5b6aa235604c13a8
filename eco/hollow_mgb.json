{
  "top": "hollow_mgb",
  "files": [
    "build/eco/tree/rtl/common/mgb_pkg.sv",
    "build/eco/tree/rtl/common/mgb_clock_gate.sv",
    "build/eco/tree/rtl/common/mgb_sram_256x64.sv",
    "build/eco/tree/rtl/common/mgb_sram_256x128.sv",
    "build/eco/tree/rtl/common/mgb_sram_64x256.sv",
    "build/eco/tree/rtl/common/mgb_sync.sv",
    "build/eco/tree/rtl/common/mgb_sram_256x256.sv",
    "build/eco/tree/rtl/slice/*.sv",
    "build/eco/tree/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hollow_mgb_tb",
    "files": [
      "build/eco/tree/tb/mgb_model.sv",
      "build/eco/tree/tb/mgb_stimulus.sv",
      "build/eco/tree/tb/hollow_mgb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=line_rate+latency +seed=1",
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=table_traffic +seed=1",
      "+test=table_update +seed=1",
      "+test=long_chain +seed=1",
      "+test=mixed +seed=1",
      "+test=reset_traffic +seed=1",
      "+test=reset_min+reset_handshake +seed=1",
      "+test=drain +seed=1",
      "+test=discard +seed=1",
      "+test=discard_reset +seed=1"
    ],
    "seconds": 15
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tree/tb/mgb_model.sv",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": [
        "build/eco/tree/rtl/macro_models/fakeram7_256x256.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "build/eco/tree/rtl/macro_models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "build/eco/tree/rtl/macro_models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "build/eco/tree/rtl/macro_models/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "mgb_slice"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hollow_mgb.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
