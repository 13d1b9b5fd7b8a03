{
  "top": "ran_tile",
  "files": [
    "rtl/ran_clock_gate.sv",
    "rtl/ran_sync.sv",
    "rtl/ran_range_match.sv",
    "rtl/ran_elastic_buffer.sv",
    "rtl/ran_mid_router.sv",
    "rtl/ran_root_router.sv",
    "rtl/ran_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ran_tile_tb",
    "files": [
      "model/ran_model_pkg.sv",
      "tb/ran_leaf_model.sv",
      "tb/ran_tile_tester.sv",
      "tb/ran_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=config",
      "+test=throughput",
      "+test=latency",
      "+test=workload",
      "+test=reset",
      "+test=credits",
      "+test=broadcast",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ran_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/ran_tile/config.mk", "sdc": ["constraints/ran_tile_func.sdc"]},
  "goal": {"figure": "bench_rsp_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
