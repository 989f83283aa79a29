{
  "top": "lenok_dir",
  "files": [
    "rtl/lenok_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/bank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lenok_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=races +seed=1",
      "+test=races +seed=2",
      "+test=inflight",
      "+test=registers",
      "+test=ecc_sweep",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=recall_count,lane_turns,pull_rate,ecc_count"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "ref/lenok_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "core_pll",
    "dir_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lenok_dir/config.mk",
    "sdc": [
      "constraints/lenok_dir_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}