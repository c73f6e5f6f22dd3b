{
  "top": "sundew_omb",
  "files": [
    "build/eco1/src/rtl/omb_pkg.sv",
    "build/eco1/src/rtl/omb_sync.sv",
    "build/eco1/src/rtl/omb_reset_sync.sv",
    "build/eco1/src/rtl/omb_clock_gate.sv",
    "build/eco1/src/rtl/omb_sram_64x64.sv",
    "build/eco1/src/rtl/omb_sram_32x46.sv",
    "build/eco1/src/rtl/omb_region_table.sv",
    "build/eco1/src/rtl/omb_axi_ingress.sv",
    "build/eco1/src/rtl/omb_order_table.sv",
    "build/eco1/src/rtl/omb_gather.sv",
    "build/eco1/src/rtl/omb_line_buffer.sv",
    "build/eco1/src/rtl/omb_packetizer.sv",
    "build/eco1/src/rtl/omb_response.sv",
    "build/eco1/src/rtl/omb_csr.sv",
    "build/eco1/src/rtl/omb_reg_bridge.sv",
    "build/eco1/src/rtl/omb_ahb_slave.sv",
    "build/eco1/src/rtl/sundew_omb.sv"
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
      "build/eco1/src/model/omb_ref_model.sv",
      "build/eco1/src/tb/omb_tb_pkg.sv",
      "build/eco1/src/tb/omb_mesh_master.sv",
      "build/eco1/src/tb/omb_ahb_master.sv",
      "build/eco1/src/tb/omb_link_model.sv",
      "build/eco1/src/tb/omb_scoreboard.sv",
      "build/eco1/src/tb/sundew_omb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=ordering",
      "+test=timeout",
      "+test=credits,late_full",
      "+test=errors,late_response",
      "+test=registers,late_change",
      "+test=allocation",
      "+test=core_reset,core_reset_handshake,late_core_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ahb_reset,late_ahb_reset",
      "+test=both_resets,both_resets_handshake +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/omb_ref_model.sv",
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
