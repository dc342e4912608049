{
  "top": "pow_slice",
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
    "rtl/slice/pow_slice_priority.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pow_slice_tb",
    "files": [
      "model/pow_ref_pkg.sv",
      "tb/slice/pow_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=collisions",
      "+test=credits_starved",
      "+test=reset",
      "+test=csr",
      "+test=model_cases",
      "+test=every_entry",
      "+test=ordered_retire",
      "+test=retire_order",
      "+test=egress_slots",
      "+test=undispatched"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pow_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pow_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_saturated_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
