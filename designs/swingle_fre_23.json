{
  "top": "swingle_fre",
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
    "build/g125r23/rtl/fre_channel.sv",
    "rtl/fre_arbiter.sv",
    "build/g125r23/rtl/fre_axis_out.sv",
    "build/g125r23/rtl/fre_bist_ctrl.sv",
    "rtl/fre_bist_regs.sv",
    "rtl/fre_rect_fifo.sv",
    "build/g125r23/rtl/fre_rect_queue.sv",
    "rtl/fre_sram_1p512x64.sv",
    "build/g125r23/rtl/fre_tap.sv",
    "build/g125r23/rtl/fre_top_datapath.sv",
    "build/g125r23/rtl/fre_top_regs.sv",
    "build/g125r23/rtl/swingle_fre.sv"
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
    },
    {
      "port": "tck",
      "period_ns": 66.666,
      "target_ns": 66.666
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swingle_fre_tb",
    "files": [
      "build/g125r23/tb/swingle_fre_tb.sv"
    ],
    "inc": [
      "build/g125r23/tb"
    ],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +period_ns=8.0",
      "+test=backpressure +then=ready_beats +period_ns=8.0",
      "+test=columns_lists +period_ns=8.0",
      "+test=lane_stalls +then=ready_full +period_ns=8.0",
      "+test=stream_capacity +then=ready_alternate +period_ns=8.0",
      "+test=malformed_flush +period_ns=8.0",
      "+test=crossing_resets +then=capture_reset +period_ns=8.0",
      "+test=resets_traffic +then=ready_resets +period_ns=8.0",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+3 +period_ns=8.0",
      "+test=reset_order +verilator+rand+reset+2 +verilator+seed+4 +period_ns=8.0",
      "+test=bist_registers +then=bist_answer_reset +period_ns=8.0",
      "+test=tap_latency +period_ns=8.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fre_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fre_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/swingle_fre/config_125.mk",
    "sdc": [
      "flow/constraints/swingle_fre_125.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_row",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
