{
  "top": "rutland_jdc",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axil_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rutland_jdc_tb",
    "files": [
      "tb/rutland_jdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collision",
      "+test=channels",
      "+test=saturation",
      "+test=framing",
      "+test=registers +axil_gaps",
      "+test=interval4",
      "+test=steps",
      "+test=review",
      "+test=resets",
      "+test=host +axil_gaps",
      "+test=reset_timing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jdc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rutland_jdc/config.mk",
    "sdc": [
      "constraints/rutland_jdc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
