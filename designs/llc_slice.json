{
  "top": "llc_slice",
  "files": [
    "rtl/common/llc_pkg.sv",
    "rtl/common/llc_[!p]*.sv",
    "rtl/bank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "llc_slice_tb",
    "files": [
      "tb/llc_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=errors",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=reset",
      "+test=workload",
      "+test=latency",
      "+test=stream",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/llc_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "llc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_slice/config.mk",
    "sdc": [
      "constraints/llc_slice_flow.sdc"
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
