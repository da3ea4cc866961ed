{
  "top": "raja_das",
  "files": [
    "rtl/raja_pkg.sv",
    "rtl/common/*.sv",
    "rtl/cor/*.sv",
    "rtl/pkr/*.sv",
    "rtl/top/*.sv",
    "rtl/raja_das.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "power_window_tb",
    "files": [
      "tb/link_driver.sv",
      "tb/power_window_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/raja_model",
  "macros": [
    "cor",
    "pkr",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/raja_das_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reading_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
