{
  "top": "cor",
  "files": [
    "rtl/raja_pkg.sv",
    "rtl/common/cal_ram.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/line_ram.sv",
    "rtl/cor/*.sv"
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
    "top": "raja_das_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/row_ram.sv",
      "rtl/common/sync_bit.sv",
      "rtl/pkr/*.sv",
      "rtl/top/*.sv",
      "rtl/raja_das.sv",
      "tb/link_driver.sv",
      "tb/raja_das_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_cor0",
    "plusargs": [
      "+test=workload",
      "+test=slowlinks",
      "+test=badpackets +seed=1",
      "+test=deadlink",
      "+test=strobes",
      "+test=badpixels +seed=2",
      "+test=latecrc",
      "+test=regs +seed=3",
      "+test=uplink_stall",
      "+test=core_reset +seed=4",
      "+test=cfg_reset +seed=5",
      "+test=both_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/raja_model",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/cor_flow.sdc"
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
