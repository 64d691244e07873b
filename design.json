{
  "top": "pau",
  "files": [
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/pau.sv",
    "rtl/pau_async_fifo.sv",
    "rtl/pau_clock_gate.sv",
    "rtl/pau_clock_mux.sv",
    "rtl/pau_conflict.sv",
    "rtl/pau_intake.sv",
    "rtl/pau_link_egress.sv",
    "rtl/pau_link_flush.sv",
    "rtl/pau_link_ingress.sv",
    "rtl/pau_order.sv",
    "rtl/pau_ram_128x64.sv",
    "rtl/pau_ram_64x64.sv",
    "rtl/pau_regs.sv",
    "rtl/pau_reset_sync.sv",
    "rtl/pau_round_robin.sv",
    "rtl/pau_rsp_path.sv",
    "rtl/pau_snoop.sv",
    "rtl/pau_snoop_context.sv",
    "rtl/pau_steer.sv",
    "rtl/pau_sync.sv",
    "rtl/pau_tracker.sv",
    "rtl/pau_wb_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "tb/pau_tb_pkg.sv",
      "tb/pau_ref_model.sv",
      "tb/pau_agent.sv",
      "tb/pau_host_link.sv",
      "tb/pau_apb_driver.sv",
      "tb/pau_channel_rules.sv",
      "tb/pau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_lines +seed=2",
      "+test=conflicts +seed=3",
      "+test=snoops +seed=4",
      "+test=steering +seed=5",
      "+test=backpressure +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_link +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_minimum +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=mixed +seed=11",
      "+test=mixed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pau_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/pau_func.sdc"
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