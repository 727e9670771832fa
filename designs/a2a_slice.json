{
  "top": "a2a_slice",
  "files": [
    "rtl/a2a_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "a2a_tb",
    "files": [
      "rtl/spine/*.sv",
      "rtl/a2a_top.sv",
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
    "instance": "dut.u_slice1",
    "plusargs": [
      "+test=workload",
      "+test=bist +sram_stuck=0,4,9,13,18,22,27,31,33 +sram_stuck_later=1-3,5-8,10-12,14-17,19-21,23-26,28-30,32 +sram_stuck_reads=5 +expect_fail=0,4,9,13,18,22,27,31,33 +expect_fail_later=1-3,5-8,10-12,14-17,19-21,23-26,28-30,32",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=operations",
      "+test=credits",
      "+test=rx_errors",
      "+test=backpressure",
      "+test=apb_regs",
      "+test=staging"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/a2a_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/a2a_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kbeat",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
