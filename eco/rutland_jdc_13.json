{
  "top": "rutland_jdc",
  "files": [
    "build/rutland_jdc_13/source/rtl/*.v"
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
      "build/rutland_jdc_13/source/tb/rutland_jdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rutland_jdc_13/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/rutland_jdc_13/source/tests/cases",
      "+test=collision +cases=build/rutland_jdc_13/source/tests/cases",
      "+test=channels +cases=build/rutland_jdc_13/source/tests/cases",
      "+test=saturation +cases=build/rutland_jdc_13/source/tests/cases",
      "+test=framing +cases=build/rutland_jdc_13/source/tests/cases",
      "+test=registers +axil_gaps +cases=build/rutland_jdc_13/source/tests/cases",
      "+test=interval4_steps +cases=build/rutland_jdc_13/source/tests/cases",
      "+test=review +cases=build/rutland_jdc_13/source/tests/cases",
      "+test=resets +cases=build/rutland_jdc_13/source/tests/cases",
      "+test=host +axil_gaps +cases=build/rutland_jdc_13/source/tests/cases",
      "+test=reset_timing",
      "+test=hold +cases=build/rutland_jdc_13/source/tests/cases"
    ]
  },
  "spec": "build/rutland_jdc_13/source/doc/interface.rst",
  "model": "build/rutland_jdc_13/source/model/jdc_model.py",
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
