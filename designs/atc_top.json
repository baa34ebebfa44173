{
  "top": "atc_top",
  "files": [
    "rtl/common/atc_clock_gate.sv",
    "rtl/common/atc_sram_256x128.sv",
    "rtl/common/atc_regfile_32x46.sv",
    "rtl/bank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "atc_tb",
    "files": [
      "model/atc_reference.sv",
      "tb/atc_bench_pkg.sv",
      "tb/atc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=races",
      "+test=queue",
      "+test=misstable",
      "+test=registers",
      "+test=pages",
      "+test=upgrade",
      "+test=stream",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atc_reference.sv",
  "macros": [
    "atc_bank",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/atc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
