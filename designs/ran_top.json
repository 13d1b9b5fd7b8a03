{
  "top": "ran_top",
  "files": [
    "rtl/ran_async_fifo.sv",
    "rtl/ran_cfg.sv",
    "rtl/ran_clock_gate.sv",
    "rtl/ran_elastic_buffer.sv",
    "rtl/ran_find_first.sv",
    "rtl/ran_host_if.sv",
    "rtl/ran_hub.sv",
    "rtl/ran_issue.sv",
    "rtl/ran_mbist.sv",
    "rtl/ran_mid_router.sv",
    "rtl/ran_range_match.sv",
    "rtl/ran_reset_handshake.sv",
    "rtl/ran_rob.sv",
    "rtl/ran_root_router.sv",
    "rtl/ran_rsp_merge.sv",
    "rtl/ran_sram_128x64.sv",
    "rtl/ran_sram_256x32.sv",
    "rtl/ran_sram_256x64.sv",
    "rtl/ran_sync.sv",
    "rtl/ran_tag_table.sv",
    "rtl/ran_tile.sv",
    "rtl/ran_top.sv",
    "rtl/ran_wcb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "host_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ran_top_tb",
    "files": [
      "model/ran_model_pkg.sv",
      "tb/ran_top_host_driver.sv",
      "tb/ran_top_leaf_responder.sv",
      "tb/ran_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/model_*.txt"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=combine",
      "+test=order",
      "+test=config",
      "+test=broadcast",
      "+test=core_reset",
      "+test=host_reset",
      "+test=bist",
      "+test=workload",
      "+test=errors",
      "+test=random +seed=1",
      "+test=cases",
      "+test=reset_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ran_model_pkg.sv",
  "macros": [
    {"name": "fakeram7_128x64", "model": "sim/fakeram7_128x64.sv", "instances": ["u_wcb_data0", "u_wcb_data1", "u_wcb_tag"]},
    {"name": "fakeram7_256x32", "model": "sim/fakeram7_256x32.sv", "instances": ["u_tag_table"]},
    {"name": "fakeram_256x64", "model": "sim/fakeram_256x64.sv", "instances": ["u_rob"]},
    {"name": "ran_tile", "model": null, "instances": ["u_tile0", "u_tile1", "u_tile2", "u_tile3", "u_tile4", "u_tile5", "u_tile6", "u_tile7"]}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/ran_top/config.mk", "sdc": ["constraints/ran_top_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
