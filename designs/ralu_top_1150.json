{
  "top": "ralu_top",
  "files": [
    "rtl/common/ralu_pkg.sv",
    "rtl/common/ralu_clock_gate.sv",
    "rtl/common/ralu_regfile_128x64.sv",
    "rtl/common/ralu_ram_64x28.sv",
    "rtl/common/ralu_reset_sync.sv",
    "rtl/common/ralu_sync.sv",
    "rtl/slicer/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ralu_tb",
    "files": [
      "tb/ralu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    "ralu_slicer",
    "ralu_lane",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ralu_top.mk",
    "sdc": [
      "constraints/ralu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_elements_per_cycle",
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
