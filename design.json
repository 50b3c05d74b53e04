{
  "top": "psd_top",
  "files": [
    "rtl/psd_sync.sv",
    "rtl/psd_reset_sync.sv",
    "rtl/psd_icg.sv",
    "rtl/psd_sram_64x256.sv",
    "rtl/psd_sram_256x32.sv",
    "rtl/psd_mesh.sv",
    "rtl/psd_occupancy.sv",
    "rtl/psd_bank.sv",
    "rtl/psd_pool.sv",
    "rtl/psd_index.sv",
    "rtl/psd_tilectl.sv",
    "rtl/psd_ingress.sv",
    "rtl/psd_cdc.sv",
    "rtl/psd_regs.sv",
    "rtl/psd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "mesh_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psd_tb",
    "files": [
      "model/psd_model_pkg.sv",
      "tb/psd_stimulus_pkg.sv",
      "tb/psd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=pool_overlap",
      "+test=backpressure",
      "+test=tiles",
      "+test=regs",
      "+test=mesh",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_random",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psd_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/psd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_excess_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}