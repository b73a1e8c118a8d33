{
  "top": "fmc_slice",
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
    "rtl/fmc_slice.sv"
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
    "top": "fmc_slice_tb",
    "files": [
      "model/fmc_ref_pkg.sv",
      "tb/fmc_slice_tb_if.sv",
      "tb/fmc_slice_tb_pkg.sv",
      "tb/fmc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=back_to_back +verilator+rand+reset+2",
      "+test=evict +verilator+rand+reset+2",
      "+test=expiry +verilator+rand+reset+2",
      "+test=flush +verilator+rand+reset+2",
      "+test=starve +verilator+rand+reset+2",
      "+test=hazard +verilator+rand+reset+2",
      "+test=reset +verilator+rand+reset+2",
      "+test=random +seed=1 +verilator+rand+reset+2",
      "+test=random +seed=2 +verilator+rand+reset+2",
      "+test=protocol +verilator+rand+reset+2",
      "+test=ages +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fmc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/fmc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
