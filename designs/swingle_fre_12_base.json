{
  "top": "swingle_fre",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/fre_sync.sv",
    "rtl/fre_reset_sync.sv",
    "rtl/fre_clock_gate.sv",
    "rtl/fre_test_mux.sv",
    "rtl/fre_backend.sv",
    "rtl/fre_bist_engine.sv",
    "build/r12/rtl/fre_channel_regs.sv",
    "rtl/fre_compact_fifo.sv",
    "rtl/fre_ctrl_check.sv",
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
    "build/r12/rtl/fre_channel.sv",
    "rtl/fre_arbiter.sv",
    "rtl/fre_axis_out.sv",
    "build/r12/rtl/fre_bist_ctrl.sv",
    "rtl/fre_bist_regs.sv",
    "rtl/fre_rect_fifo.sv",
    "rtl/fre_rect_queue.sv",
    "rtl/fre_sram_1p512x64.sv",
    "rtl/fre_tap.sv",
    "rtl/fre_top_datapath.sv",
    "rtl/fre_top_regs.sv",
    "rtl/swingle_fre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
    "config": "flow/swingle_fre/config.mk",
    "sdc": [
      "flow/constraints/swingle_fre.sdc"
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
