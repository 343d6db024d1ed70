{
  "top": "ralu_lane",
  "files": [
    "rtl/common/ralu_pkg.sv",
    "rtl/common/ralu_clock_gate.sv",
    "rtl/common/ralu_regfile_128x64.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ralu_tb",
    "files": [
      "rtl/common/ralu_ram_64x28.sv",
      "rtl/common/ralu_reset_sync.sv",
      "rtl/common/ralu_sync.sv",
      "rtl/slicer/*.sv",
      "rtl/top/*.sv",
      "tb/ralu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=formats",
      "+test=workload",
      "+test=same_row",
      "+test=format_change",
      "+test=drops",
      "+test=backpressure",
      "+test=jobs64",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=credits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ralu_numeric.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ralu_lane.mk",
    "sdc": [
      "constraints/ralu_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ADF-2 Production Readiness Review",
      "Serial Command Link Distribution Card for the ADF system"
    ]
  }
}
