{
  "top": "hanley_ars",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hanley_ars_tb",
    "files": [
      "tb/ars_tb_pkg.sv",
      "tb/ars_link_partner.sv",
      "tb/ars_device_port.sv",
      "tb/ars_ref_model.sv",
      "tb/ars_ring_master.sv",
      "tb/hanley_ars_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder",
      "+test=aging",
      "+test=links",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=protocol",
      "+test=contexts",
      "+test=overtaking"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ars_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "ars_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hanley_ars/config.mk",
    "sdc": [
      "constraints/hanley_ars.func.sdc",
      "constraints/hanley_ars.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
