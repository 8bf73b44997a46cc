{
  "top": "mpa_top",
  "files": [
    "rtl/mpa_pkg.sv",
    "rtl/mpa_clock_gate.sv",
    "rtl/mpa_mask_ram.sv",
    "rtl/mpa_cov_ram.sv",
    "rtl/mpa_unpacker.sv",
    "rtl/mpa_mask_queue.sv",
    "rtl/mpa_mask_reader.sv",
    "rtl/mpa_rank_compare.sv",
    "rtl/mpa_factor_table.sv",
    "rtl/mpa_balancer.sv",
    "rtl/mpa_packer.sv",
    "rtl/mpa_ink.sv",
    "rtl/mpa_sync.sv",
    "rtl/mpa_reset.sv",
    "rtl/mpa_ingress.sv",
    "rtl/mpa_ml_fifo.sv",
    "rtl/mpa_ml_router.sv",
    "rtl/mpa_limiter.sv",
    "rtl/mpa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpa_tb",
    "files": [
      "model/mpa_model.sv",
      "tb/mpa_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=mask",
      "+test=config +seed=1",
      "+test=offset",
      "+test=limiter",
      "+test=balance",
      "+test=credits",
      "+test=core_reset",
      "+test=fab_reset +seed=1",
      "+test=reset_sweep",
      "+test=packet_reset",
      "+test=surplus_take"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpa_model.sv",
  "macros": [
    "mpa_ink",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpa_wide.mk",
    "sdc": [
      "constraints/mpa_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
