{
  "top": "pau",
  "files": [
    "build/eco4/src/rtl/models/fakeregfile_128x64.sv",
    "build/eco4/src/rtl/models/fakeregfile_64x64.sv",
    "build/eco4/src/rtl/pau.sv",
    "build/eco4/src/rtl/pau_async_fifo.sv",
    "build/eco4/src/rtl/pau_clock_gate.sv",
    "build/eco4/src/rtl/pau_clock_mux.sv",
    "build/eco4/src/rtl/pau_conflict.sv",
    "build/eco4/src/rtl/pau_intake.sv",
    "build/eco4/src/rtl/pau_link_egress.sv",
    "build/eco4/src/rtl/pau_link_flush.sv",
    "build/eco4/src/rtl/pau_link_ingress.sv",
    "build/eco4/src/rtl/pau_order.sv",
    "build/eco4/src/rtl/pau_ram_128x64.sv",
    "build/eco4/src/rtl/pau_ram_64x64.sv",
    "build/eco4/src/rtl/pau_regs.sv",
    "build/eco4/src/rtl/pau_reset_sync.sv",
    "build/eco4/src/rtl/pau_reset_sync_pair.sv",
    "build/eco4/src/rtl/pau_round_robin.sv",
    "build/eco4/src/rtl/pau_rsp_path.sv",
    "build/eco4/src/rtl/pau_snoop.sv",
    "build/eco4/src/rtl/pau_snoop_context.sv",
    "build/eco4/src/rtl/pau_steer.sv",
    "build/eco4/src/rtl/pau_sync.sv",
    "build/eco4/src/rtl/pau_tracker.sv",
    "build/eco4/src/rtl/pau_wb_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk01_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk23_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "lnk01_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk23_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pau_tb",
    "files": [
      "build/eco4/src/tb/pau_tb_pkg.sv",
      "build/eco4/src/tb/pau_ref_model.sv",
      "build/eco4/src/tb/pau_agent.sv",
      "build/eco4/src/tb/pau_host_link.sv",
      "build/eco4/src/tb/pau_apb_driver.sv",
      "build/eco4/src/tb/pau_channel_rules.sv",
      "build/eco4/src/tb/pau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_lines +seed=2 +period_ns=0.997",
      "+test=conflicts +seed=3 +period_ns=1.003",
      "+test=snoops +seed=4 +period_ns=0.997",
      "+test=steering +seed=5 +period_ns=1.003",
      "+test=backpressure +seed=6 +period_ns=0.997",
      "+test=reset_core +seed=7 +period_ns=1.003",
      "+test=reset_link +seed=8 +period_ns=0.997",
      "+test=reset_apb +seed=9 +period_ns=1.003",
      "+test=reset_minimum +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +period_ns=0.997",
      "+test=mixed +seed=32 +period_ns=1.003",
      "+test=mixed +seed=23 +period_ns=0.997"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco4/src/tb/pau_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "grade/pau_func.sdc"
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
