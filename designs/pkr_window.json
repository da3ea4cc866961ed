{
  "top": "pkr",
  "files": [
    "rtl/raja_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/row_ram.sv",
    "rtl/pkr/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "power_window_tb",
    "files": [
      "rtl/common/cal_ram.sv",
      "rtl/common/line_ram.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_bit.sv",
      "rtl/cor/*.sv",
      "rtl/top/*.sv",
      "rtl/raja_das.sv",
      "tb/link_driver.sv",
      "tb/power_window_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pkr",
    "plusargs": [
      "+test=window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/raja_model",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/pkr_flow.sdc"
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
