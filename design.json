{
  "top": "sundew_omb",
  "files": [
    "rtl/omb_pkg.sv",
    "rtl/omb_sync.sv",
    "rtl/omb_reset_sync.sv",
    "rtl/omb_clock_gate.sv",
    "rtl/omb_sram_64x64.sv",
    "rtl/omb_sram_32x46.sv",
    "rtl/omb_region_table.sv",
    "rtl/omb_axi_ingress.sv",
    "rtl/omb_order_table.sv",
    "rtl/omb_gather.sv",
    "rtl/omb_line_buffer.sv",
    "rtl/omb_packetizer.sv",
    "rtl/omb_response.sv",
    "rtl/omb_csr.sv",
    "rtl/omb_reg_bridge.sv",
    "rtl/omb_ahb_slave.sv",
    "rtl/sundew_omb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sundew_omb_tb",
    "files": [
      "model/omb_ref_model.sv",
      "tb/omb_tb_pkg.sv",
      "tb/omb_mesh_master.sv",
      "tb/omb_ahb_master.sv",
      "tb/omb_link_model.sv",
      "tb/omb_scoreboard.sv",
      "tb/sundew_omb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=ordering",
      "+test=timeout",
      "+test=credits",
      "+test=errors",
      "+test=registers",
      "+test=allocation",
      "+test=core_reset,core_reset_handshake +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ahb_reset",
      "+test=both_resets,both_resets_handshake +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/omb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
