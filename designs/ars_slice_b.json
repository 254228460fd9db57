{
  "top": "ars_slice",
  "files": [
    "build/rtl_b/common/*.sv",
    "build/rtl_b/slice/*.sv"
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
      "build/rtl_b/top/*.sv",
      "build/tb_b/tb/ars_tb_pkg.sv",
      "build/tb_b/tb/ars_link_partner.sv",
      "build/tb_b/tb/ars_device_port.sv",
      "build/tb_b/tb/ars_ref_model.sv",
      "build/tb_b/tb/ars_ring_master.sv",
      "build/tb_b/tb/hanley_ars_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
      "+test=overtaking",
      "+test=stepping_b"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/tb_b/tb/ars_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ars_slice/config.mk",
    "sdc": [
      "constraints/ars_slice.func.sdc",
      "constraints/ars_slice.shift.sdc"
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
