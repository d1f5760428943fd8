{
  "top": "barasat_flc",
  "files": [
    "build/eco1/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fl",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_fl_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_lk_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "barasat_flc_tb",
    "files": [
      "build/eco1/model/flc_reference_pkg.sv",
      "build/eco1/tb/flc_bench_pkg.sv",
      "build/eco1/tb/flc_switch_model.sv",
      "build/eco1/tb/flc_device_model.sv",
      "build/eco1/tb/barasat_flc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +seed=1",
      "+test=latency +seed=2",
      "+test=half_errors +seed=1",
      "+test=half_errors +seed=2",
      "+test=link_errors +seed=1",
      "+test=link_errors +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=registers +seed=1",
      "+test=clock_offset +seed=1",
      "+test=clock_offset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/model/flc_reference_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Flexible Readout Board for HEP Experiments"
    ]
  }
}
