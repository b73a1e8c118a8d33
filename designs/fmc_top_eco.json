{
  "top": "fmc_top",
  "files": [
    "build/eco/rtl/fmc_clock_gate.sv",
    "build/eco/rtl/fmc_sram_256x128.sv",
    "build/eco/rtl/fmc_slice_fifo.sv",
    "build/eco/rtl/fmc_slice_plru.sv",
    "build/eco/rtl/fmc_slice_way.sv",
    "build/eco/rtl/fmc_slice_pair.sv",
    "build/eco/rtl/fmc_slice_update.sv",
    "build/eco/rtl/fmc_slice_expiry.sv",
    "build/eco/rtl/fmc_slice_issue.sv",
    "build/eco/rtl/fmc_slice_evict.sv",
    "build/eco/rtl/fmc_slice.sv",
    "build/eco/rtl/fmc_ingress.sv",
    "build/eco/rtl/fmc_hash.sv",
    "build/eco/rtl/fmc_dispatch.sv",
    "build/eco/rtl/fmc_csr.sv",
    "build/eco/rtl/fmc_export.sv",
    "build/eco/rtl/fmc_top.sv"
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
      "build/eco/model/fmc_ref_pkg.sv",
      "build/eco/tb/fmc_top_tb.sv"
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
  "model": "build/eco/model/fmc_ref_pkg.sv",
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
