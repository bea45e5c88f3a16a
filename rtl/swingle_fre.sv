// Swingle-FRE top: four channel partitions, the rectangle queue and stream, ring, TAP and memory BIST.
module swingle_fre
  import fre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fail0_valid,
  output logic        fail0_ready,
  input  logic [63:0] fail0_data,
  input  logic [13:0] fail0_row,
  input  logic        fail0_row_start,
  input  logic        fail1_valid,
  output logic        fail1_ready,
  input  logic [63:0] fail1_data,
  input  logic [13:0] fail1_row,
  input  logic        fail1_row_start,
  input  logic        fail2_valid,
  output logic        fail2_ready,
  input  logic [63:0] fail2_data,
  input  logic [13:0] fail2_row,
  input  logic        fail2_row_start,
  input  logic        fail3_valid,
  output logic        fail3_ready,
  input  logic [63:0] fail3_data,
  input  logic [13:0] fail3_row,
  input  logic        fail3_row_start,
  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  input  logic        m_axis_tready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // RESETS
  logic test_mode;
  logic rst_clk_n;
  logic rst_ring_n;
  logic ring_reset_clk;
  logic clk_reset_ring;
  logic trst_clear;

  fre_reset_sync u_rst_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_clk_n)
  );

  fre_reset_sync u_rst_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ring_n)
  );

  // A reset of another domain clears the crossing halves here synchronously, never asynchronously.
  fre_sync u_ring_reset_clk (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (~ring_rst_n),
    .q     (ring_reset_clk)
  );

  fre_sync u_clk_reset_ring (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (~rst_n),
    .q     (clk_reset_ring)
  );

  fre_sync u_trst_clear (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (~trst_n),
    .q     (trst_clear)
  );

  // CHANNELS
  logic [CHANNELS-1:0]             rect_valid;
  logic [CHANNELS-1:0][RECT_W-1:0] rect_data;
  logic [CHANNELS-1:0]             rect_ready;
  logic [CHANNELS:0]               ring_valid;     // ring link n enters u_channel<n>
  logic [CHANNELS:0][FLIT_W-1:0]   ring_data;
  logic [CHANNELS-1:0]             chan_bist_req;
  logic [CHANNELS-1:0]             chan_bist_ack;
  logic [CHANNELS-1:0]             chan_bist_result;

  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0]  = ring_in_data;

  fre_channel u_channel0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fail_valid     (fail0_valid),
    .fail_ready     (fail0_ready),
    .fail_data      (fail0_data),
    .fail_row       (fail0_row),
    .fail_row_start (fail0_row_start),
    .rect_valid     (rect_valid[0]),
    .rect_ready     (rect_ready[0]),
    .rect_data      (rect_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .bist_req       (chan_bist_req[0]),
    .bist_ack       (chan_bist_ack[0]),
    .bist_result    (chan_bist_result[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0])
  );

  fre_channel u_channel1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fail_valid     (fail1_valid),
    .fail_ready     (fail1_ready),
    .fail_data      (fail1_data),
    .fail_row       (fail1_row),
    .fail_row_start (fail1_row_start),
    .rect_valid     (rect_valid[1]),
    .rect_ready     (rect_ready[1]),
    .rect_data      (rect_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .bist_req       (chan_bist_req[1]),
    .bist_ack       (chan_bist_ack[1]),
    .bist_result    (chan_bist_result[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  fre_channel u_channel2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fail_valid     (fail2_valid),
    .fail_ready     (fail2_ready),
    .fail_data      (fail2_data),
    .fail_row       (fail2_row),
    .fail_row_start (fail2_row_start),
    .rect_valid     (rect_valid[2]),
    .rect_ready     (rect_ready[2]),
    .rect_data      (rect_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .bist_req       (chan_bist_req[2]),
    .bist_ack       (chan_bist_ack[2]),
    .bist_result    (chan_bist_result[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  fre_channel u_channel3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fail_valid     (fail3_valid),
    .fail_ready     (fail3_ready),
    .fail_data      (fail3_data),
    .fail_row       (fail3_row),
    .fail_row_start (fail3_row_start),
    .rect_valid     (rect_valid[3]),
    .rect_ready     (rect_ready[3]),
    .rect_data      (rect_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .bist_req       (chan_bist_req[3]),
    .bist_ack       (chan_bist_ack[3]),
    .bist_result    (chan_bist_result[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

  // DATAPATH
  logic        bank_hold;
  logic        top_idle;
  logic        stat_word_sent;
  logic        stat_stall;
  logic        bank0_men;
  logic        bank0_wen;
  logic        bank0_ren;
  logic [8:0]  bank0_addr;
  logic [63:0] bank0_din;
  logic [63:0] bank0_dout;
  logic        bank1_men;
  logic        bank1_wen;
  logic        bank1_ren;
  logic [8:0]  bank1_addr;
  logic [63:0] bank1_din;
  logic [63:0] bank1_dout;
  logic        bank0_bist_en;
  logic        bank0_bist_men;
  logic        bank0_bist_wen;
  logic        bank0_bist_ren;
  logic [8:0]  bank0_bist_addr;
  logic [63:0] bank0_bist_din;
  logic        bank1_bist_en;
  logic        bank1_bist_men;
  logic        bank1_bist_wen;
  logic        bank1_bist_ren;
  logic [8:0]  bank1_bist_addr;
  logic [63:0] bank1_bist_din;

  assign bank_hold = bank0_bist_en || bank1_bist_en;

  fre_top_datapath u_datapath (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .test_en        (scan_en),
    .bank_hold      (bank_hold),
    .rect_valid     (rect_valid),
    .rect_data      (rect_data),
    .rect_ready     (rect_ready),
    .bank0_men      (bank0_men),
    .bank0_wen      (bank0_wen),
    .bank0_ren      (bank0_ren),
    .bank0_addr     (bank0_addr),
    .bank0_din      (bank0_din),
    .bank0_dout     (bank0_dout),
    .bank1_men      (bank1_men),
    .bank1_wen      (bank1_wen),
    .bank1_ren      (bank1_ren),
    .bank1_addr     (bank1_addr),
    .bank1_din      (bank1_din),
    .bank1_dout     (bank1_dout),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tready  (m_axis_tready),
    .top_idle       (top_idle),
    .stat_word_sent (stat_word_sent),
    .stat_stall     (stat_stall)
  );

  // QUEUE BANKS
  fre_sram_1p512x64 u_bank0 (
    .clk       (clk),
    .men       (bank0_men),
    .wen       (bank0_wen),
    .ren       (bank0_ren),
    .addr      (bank0_addr),
    .din       (bank0_din),
    .dout      (bank0_dout),
    .bist_en   (bank0_bist_en),
    .bist_men  (bank0_bist_men),
    .bist_wen  (bank0_bist_wen),
    .bist_ren  (bank0_bist_ren),
    .bist_addr (bank0_bist_addr),
    .bist_din  (bank0_bist_din)
  );

  fre_sram_1p512x64 u_bank1 (
    .clk       (clk),
    .men       (bank1_men),
    .wen       (bank1_wen),
    .ren       (bank1_ren),
    .addr      (bank1_addr),
    .din       (bank1_din),
    .dout      (bank1_dout),
    .bist_en   (bank1_bist_en),
    .bist_men  (bank1_bist_men),
    .bist_wen  (bank1_bist_wen),
    .bist_ren  (bank1_bist_ren),
    .bist_addr (bank1_bist_addr),
    .bist_din  (bank1_bist_din)
  );

  // REGISTER NODE
  fre_top_regs u_top_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (rst_ring_n),
    .clk_reset_ring (clk_reset_ring),
    .ring_in_valid  (ring_valid[CHANNELS]),
    .ring_in_data   (ring_data[CHANNELS]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .ring_reset_clk (ring_reset_clk),
    .idle           (top_idle),
    .stat_word_sent (stat_word_sent),
    .stat_stall     (stat_stall)
  );

  // TAP
  logic dr_capture;
  logic dr_shift;
  logic dr_update;
  logic sel_bist_ctrl;
  logic sel_bist_status;
  logic bist_tdo;

  fre_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (test_mode),
    .dr_capture      (dr_capture),
    .dr_shift        (dr_shift),
    .dr_update       (dr_update),
    .sel_bist_ctrl   (sel_bist_ctrl),
    .sel_bist_status (sel_bist_status),
    .bist_tdo        (bist_tdo)
  );

  // MEMORY BIST
  logic                     start_req;
  logic                     start_ack;
  logic [BIST_STATUS_W-1:0] bist_status;

  fre_bist_regs u_bist_regs (
    .tck             (tck),
    .trst_n          (trst_n),
    .tdi             (tdi),
    .dr_capture      (dr_capture),
    .dr_shift        (dr_shift),
    .dr_update       (dr_update),
    .sel_bist_ctrl   (sel_bist_ctrl),
    .sel_bist_status (sel_bist_status),
    .bist_tdo        (bist_tdo),
    .start_req       (start_req),
    .start_ack       (start_ack),
    .status          (bist_status)
  );

  fre_bist_ctrl u_bist_ctrl (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .trst_clear       (trst_clear),
    .test_en          (scan_en),
    .start_req        (start_req),
    .start_ack        (start_ack),
    .status           (bist_status),
    .chan_bist_req    (chan_bist_req),
    .chan_bist_ack    (chan_bist_ack),
    .chan_bist_result (chan_bist_result),
    .top_idle         (top_idle),
    .bank0_bist_en    (bank0_bist_en),
    .bank0_bist_men   (bank0_bist_men),
    .bank0_bist_wen   (bank0_bist_wen),
    .bank0_bist_ren   (bank0_bist_ren),
    .bank0_bist_addr  (bank0_bist_addr),
    .bank0_bist_din   (bank0_bist_din),
    .bank0_dout       (bank0_dout),
    .bank1_bist_en    (bank1_bist_en),
    .bank1_bist_men   (bank1_bist_men),
    .bank1_bist_wen   (bank1_bist_wen),
    .bank1_bist_ren   (bank1_bist_ren),
    .bank1_bist_addr  (bank1_bist_addr),
    .bank1_bist_din   (bank1_bist_din),
    .bank1_dout       (bank1_dout)
  );

endmodule
