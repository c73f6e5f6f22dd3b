{
  "top": "sundew_omb",
  "files": [
    "build/g1200/src/rtl/omb_pkg.sv",
    "build/g1200/src/rtl/omb_sync.sv",
    "build/g1200/src/rtl/omb_reset_sync.sv",
    "build/g1200/src/rtl/omb_clock_gate.sv",
    "build/g1200/src/rtl/omb_sram_64x64.sv",
    "build/g1200/src/rtl/omb_sram_32x46.sv",
    "build/g1200/src/rtl/omb_region_table.sv",
    "build/g1200/src/rtl/omb_axi_ingress.sv",
    "build/g1200/src/rtl/omb_order_table.sv",
    "build/g1200/src/rtl/omb_gather.sv",
    "build/g1200/src/rtl/omb_line_buffer.sv",
    "build/g1200/src/rtl/omb_packetizer.sv",
    "build/g1200/src/rtl/omb_response.sv",
    "build/g1200/src/rtl/omb_csr.sv",
    "build/g1200/src/rtl/omb_reg_bridge.sv",
    "build/g1200/src/rtl/omb_ahb_slave.sv",
    "build/g1200/src/rtl/sundew_omb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/g1200/src/model/omb_ref_model.sv",
      "build/g1200/src/tb/omb_tb_pkg.sv",
      "build/g1200/src/tb/omb_mesh_master.sv",
      "build/g1200/src/tb/omb_ahb_master.sv",
      "build/g1200/src/tb/omb_link_model.sv",
      "build/g1200/src/tb/omb_scoreboard.sv",
      "build/g1200/src/tb/sundew_omb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=mixed +seed=1 +period_ns=0.833",
      "+test=mixed +seed=2 +period_ns=0.833",
      "+test=ordering +period_ns=0.833",
      "+test=timeout +period_ns=0.833",
      "+test=credits,late_full +period_ns=0.833",
      "+test=errors,late_response +period_ns=0.833",
      "+test=registers,late_change +period_ns=0.833",
      "+test=allocation +period_ns=0.833",
      "+test=core_reset,core_reset_handshake,late_core_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +period_ns=0.833",
      "+test=ahb_reset,late_ahb_reset +period_ns=0.833",
      "+test=both_resets,both_resets_handshake +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +period_ns=0.833"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/g1200/src/model/omb_ref_model.sv",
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
