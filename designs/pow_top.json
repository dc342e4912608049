{
  "top": "pow_top",
  "files": [
    "rtl/common/pow_pkg.sv",
    "rtl/common/pow_clock_gate.sv",
    "rtl/common/pow_reset_sync.sv",
    "rtl/common/pow_sram_256x128.sv",
    "rtl/common/pow_sram_256x64.sv",
    "rtl/slice/pow_slice.sv",
    "rtl/slice/pow_slice_completion.sv",
    "rtl/slice/pow_slice_csr.sv",
    "rtl/slice/pow_slice_dispatch.sv",
    "rtl/slice/pow_slice_egress.sv",
    "rtl/slice/pow_slice_input.sv",
    "rtl/slice/pow_slice_lists.sv",
    "rtl/slice/pow_slice_lookup.sv",
    "rtl/slice/pow_slice_priority.sv",
    "rtl/top/pow_completion_router.sv",
    "rtl/top/pow_csr_axi.sv",
    "rtl/top/pow_csr_bridge.sv",
    "rtl/top/pow_csr_bus.sv",
    "rtl/top/pow_dispatch_queue.sv",
    "rtl/top/pow_dispatch_xbar.sv",
    "rtl/top/pow_egress_merge.sv",
    "rtl/top/pow_egress_queue.sv",
    "rtl/top/pow_hash.sv",
    "rtl/top/pow_ingress.sv",
    "rtl/top/pow_ingress_queue.sv",
    "rtl/top/pow_link_scheduler.sv",
    "rtl/top/pow_rx_link.sv",
    "rtl/top/pow_top.sv",
    "rtl/top/pow_top_regs.sv",
    "rtl/top/pow_top_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "csr_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pow_top_tb",
    "files": [
      "model/pow_ref_pkg.sv",
      "tb/top/pow_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lock_storm",
      "+test=hot_slice",
      "+test=egress_backpressure",
      "+test=csr",
      "+test=full_tables",
      "+test=resets",
      "+test=random_start",
      "+test=link_order",
      "+test=rx_credit_start",
      "+test=rx_credit_traffic",
      "+test=csr_reset_write",
      "+test=core_recorded"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pow_ref_pkg.sv",
  "macros": [
    "pow_slice",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pow_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
