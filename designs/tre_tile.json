{
  "top": "tre_tile",
  "files": [
    "rtl/tre_pkg.sv",
    "rtl/tre_clock_gate.sv",
    "rtl/tre_sync.sv",
    "rtl/tre_skid.sv",
    "rtl/tre_instr_queue.sv",
    "rtl/tre_decode.sv",
    "rtl/tre_transpose.sv",
    "rtl/tre_window.sv",
    "rtl/tre_crossbar.sv",
    "rtl/tre_lut.sv",
    "rtl/tre_egress.sv",
    "rtl/tre_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tre_cluster_tb",
    "files": [
      "rtl/tre_cluster_pkg.sv",
      "rtl/tre_reset_sync.sv",
      "rtl/tre_ingress.sv",
      "rtl/tre_status.sv",
      "rtl/tre_ahb_slave.sv",
      "rtl/tre_core_port.sv",
      "rtl/tre_cluster.sv",
      "tb/tre_ref_model.sv",
      "tb/tre_stimulus_pkg.sv",
      "tb/tre_ahb_master.sv",
      "tb/tre_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=sustained",
      "+test=basic",
      "+test=errors",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tre_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/tre_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
