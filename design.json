{
  "top": "a2a_top",
  "files": [
    "rtl/a2a_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/spine/*.sv",
    "rtl/a2a_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "a2a_tb",
    "files": [
      "model/a2a_ref_pkg.sv",
      "tb/a2a_tb_pkg.sv",
      "tb/a2a_apb_master.sv",
      "tb/a2a_dma_model.sv",
      "tb/a2a_mac_model.sv",
      "tb/a2a_port_checker.sv",
      "tb/a2a_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=operations",
      "+test=credits",
      "+test=rx_errors",
      "+test=backpressure",
      "+test=apb_regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/a2a_ref_pkg.sv",
  "macros": ["fakeram_256x64", "a2a_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/a2a_top/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_kbeat", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
