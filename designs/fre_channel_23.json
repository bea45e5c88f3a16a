{
  "top": "fre_channel",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/fre_sync.sv",
    "rtl/fre_reset_sync.sv",
    "rtl/fre_clock_gate.sv",
    "rtl/fre_test_mux.sv",
    "rtl/fre_backend.sv",
    "build/g125r23/rtl/fre_bist_engine.sv",
    "build/g125r23/rtl/fre_channel_regs.sv",
    "rtl/fre_compact_fifo.sv",
    "build/g125r23/rtl/fre_ctrl_check.sv",
    "rtl/fre_ctrl_counter.sv",
    "rtl/fre_handshake_ack.sv",
    "rtl/fre_handshake_req.sv",
    "rtl/fre_ingest.sv",
    "rtl/fre_ingest_frame.sv",
    "rtl/fre_input_fifo.sv",
    "rtl/fre_interval_queue.sv",
    "rtl/fre_march.sv",
    "rtl/fre_merge.sv",
    "rtl/fre_merge_prefetch.sv",
    "rtl/fre_packer.sv",
    "rtl/fre_ring_node.sv",
    "rtl/fre_row_fifo.sv",
    "rtl/fre_run_extract.sv",
    "rtl/fre_sram_1p256x48.sv",
    "rtl/fre_sram_2p256x32.sv",
    "build/g125r23/rtl/fre_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swingle_fre_tb",
    "files": [
      "rtl/fre_arbiter.sv",
      "rtl/fre_axis_out.sv",
      "rtl/fre_bist_ctrl.sv",
      "rtl/fre_bist_regs.sv",
      "rtl/fre_rect_fifo.sv",
      "rtl/fre_rect_queue.sv",
      "rtl/fre_sram_1p512x64.sv",
      "rtl/fre_tap.sv",
      "rtl/fre_top_datapath.sv",
      "rtl/fre_top_regs.sv",
      "rtl/swingle_fre.sv",
      "tb/swingle_fre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload +period_ns=8.0",
      "+test=backpressure +period_ns=8.0",
      "+test=columns_lists +period_ns=8.0",
      "+test=lane_stalls +period_ns=8.0",
      "+test=stream_capacity +period_ns=8.0",
      "+test=malformed_flush +period_ns=8.0",
      "+test=crossing_resets +period_ns=8.0",
      "+test=resets_traffic +period_ns=8.0",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+3 +period_ns=8.0",
      "+test=reset_order +verilator+rand+reset+2 +verilator+seed+4 +period_ns=8.0",
      "+test=bist_registers +period_ns=8.0",
      "+test=tap_latency +period_ns=8.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fre_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fre_channel/config_125.mk",
    "sdc": [
      "flow/constraints/fre_channel_125.sdc"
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
