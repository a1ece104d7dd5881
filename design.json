{
  "top": "dre",
  "files": [
    "rtl/dre_pkg.sv",
    "rtl/dre_clock_gate.sv",
    "rtl/dre_sync.sv",
    "rtl/dre_reset_sync.sv",
    "rtl/dre_trst_sync.sv",
    "rtl/dre_sram.sv",
    "rtl/dre_input.sv",
    "rtl/dre_hash.sv",
    "rtl/dre_config.sv",
    "rtl/dre_candidate.sv",
    "rtl/dre_context.sv",
    "rtl/dre_verify.sv",
    "rtl/dre_event.sv",
    "rtl/dre_mbist.sv",
    "rtl/dre_tap.sv",
    "rtl/dre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dre_tb",
    "files": [
      "tb/dre_model.sv",
      "tb/dre_bench_pkg.sv",
      "tb/dre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bank +seed=2",
      "+test=chain +seed=3",
      "+test=config +seed=4",
      "+test=backpressure +seed=5",
      "+test=reset +seed=6",
      "+test=tap +seed=7",
      "+test=mbist +seed=8 +sram_fault=u_cand_w2 +sram_fault_until_ns=8000",
      "+test=mbist_fault +seed=9 +sram_fault=u_cand_w2 +sram_fault_from_ns=5000",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=queue_cut +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dre_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc",
      "constraints/dre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
