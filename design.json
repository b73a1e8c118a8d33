{
  "top": "fmc_top",
  "files": [
    "rtl/fmc_clock_gate.sv",
    "rtl/fmc_sram_256x128.sv",
    "rtl/fmc_slice_fifo.sv",
    "rtl/fmc_slice_plru.sv",
    "rtl/fmc_slice_way.sv",
    "rtl/fmc_slice_pair.sv",
    "rtl/fmc_slice_update.sv",
    "rtl/fmc_slice_expiry.sv",
    "rtl/fmc_slice_issue.sv",
    "rtl/fmc_slice_evict.sv",
    "rtl/fmc_slice.sv",
    "rtl/fmc_ingress.sv",
    "rtl/fmc_hash.sv",
    "rtl/fmc_dispatch.sv",
    "rtl/fmc_csr.sv",
    "rtl/fmc_export.sv",
    "rtl/fmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fmc_top_tb",
    "files": [
      "model/fmc_ref_pkg.sv",
      "tb/fmc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=new_flows",
      "+test=sets",
      "+test=expiry",
      "+test=backpressure",
      "+test=commands",
      "+test=reset",
      "+test=single_flow",
      "+test=flush_traffic",
      "+test=flush_stall",
      "+test=protocol",
      "+test=long_ages"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fmc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fmc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/fmc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
