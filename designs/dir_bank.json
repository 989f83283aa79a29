{
  "top": "dir_bank",
  "files": [
    "rtl/lenok_pkg.sv",
    "rtl/lib/lenok_clock_gate.sv",
    "rtl/lib/lenok_sram_dir.sv",
    "rtl/lib/lenok_sram_merge.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "lenok_tb",
    "files": [
      "rtl/lib/lenok_clock_mux.sv",
      "rtl/lib/lenok_reset_sync.sv",
      "rtl/lib/lenok_sync.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_bank/config.mk",
    "sdc": [
      "constraints/dir_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}