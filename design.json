{
  "top": "laxfield_ctx",
  "files": [
    "rtl/ctx_pkg.sv",
    "rtl/ctx_async_fifo.sv",
    "rtl/ctx_bank.sv",
    "rtl/ctx_clock_enables.sv",
    "rtl/ctx_clock_gate.sv",
    "rtl/ctx_clock_select.sv",
    "rtl/ctx_completion.sv",
    "rtl/ctx_completion_queue.sv",
    "rtl/ctx_core.sv",
    "rtl/ctx_counter_update.sv",
    "rtl/ctx_flow_table.sv",
    "rtl/ctx_fwd_buffer.sv",
    "rtl/ctx_init.sv",
    "rtl/ctx_lane_port.sv",
    "rtl/ctx_noc_ports.sv",
    "rtl/ctx_park_queue.sv",
    "rtl/ctx_regfile_128x64.sv",
    "rtl/ctx_regs.sv",
    "rtl/ctx_reset_sync.sv",
    "rtl/ctx_restore_xbar.sv",
    "rtl/ctx_round_robin.sv",
    "rtl/ctx_save_xbar.sv",
    "rtl/ctx_secded_decode.sv",
    "rtl/ctx_secded_encode.sv",
    "rtl/ctx_sram_256x128.sv",
    "rtl/ctx_sync.sv",
    "rtl/laxfield_ctx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_noc",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "laxfield_ctx_tb",
    "files": [
      "tb/ctx_ref_pkg.sv",
      "tb/laxfield_ctx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle_save",
      "+test=burst",
      "+test=lane_stall",
      "+test=ecc",
      "+test=registers",
      "+test=core_reset",
      "+test=noc_reset",
      "+test=resources",
      "+test=collisions",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ctx_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/laxfield_ctx.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
