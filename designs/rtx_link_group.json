{
  "top": "rtx_link_group",
  "files": [
    "rtl/rtx_pkg.sv",
    "rtl/rtx_sync.sv",
    "rtl/rtx_clock_gate.sv",
    "rtl/rtx_sram_256x64.sv",
    "rtl/rtx_sram_256x32.sv",
    "rtl/rtx_credit_timer.sv",
    "rtl/rtx_ack_replay.sv",
    "rtl/rtx_rx_classify.sv",
    "rtl/rtx_rx_check.sv",
    "rtl/rtx_round_robin.sv",
    "rtl/rtx_xb_out.sv",
    "rtl/rtx_tx_seq.sv",
    "rtl/rtx_link_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rtx_tb",
    "files": [
      "rtl/rtx_sram_2048x39.sv",
      "rtl/rtx_reset_chain.sv",
      "rtl/rtx_round_robin.sv",
      "rtl/rtx_small_fifo.sv",
      "rtl/rtx_bank.sv",
      "rtl/rtx_sweep.sv",
      "rtl/rtx_xbar.sv",
      "rtl/rtx_qm_port.sv",
      "rtl/rtx_regs.sv",
      "rtl/rtx_top.sv",
      "tb/rtx_model_pkg.sv",
      "tb/rtx_tb.sv"
    ],
    "inc": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_link_group0",
    "plusargs": [
      "+test=workload",
      "+test=loss +seed=1 +round=1",
      "+test=latency",
      "+test=backpressure",
      "+test=core_reset",
      "+test=registers",
      "+test=held_acks",
      "+test=busy",
      "+test=protocol",
      "+test=resync_cross",
      "+test=dead_link",
      "+test=dead_link +returns=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rtx_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtx_link_group/config.mk",
    "sdc": [
      "constraints/rtx_link_group.sdc"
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
