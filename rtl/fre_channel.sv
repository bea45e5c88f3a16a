// One DUT channel: fail words in, closed rectangles out, with its register node and memory BIST.
module fre_channel #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // FAIL INPUT
  input  logic        fail_valid,
  output logic        fail_ready,
  input  logic [63:0] fail_data,
  input  logic [13:0] fail_row,
  input  logic        fail_row_start,

  // CLOSED RECTANGLES
  output logic        rect_valid,
  input  logic        rect_ready,
  output logic [61:0] rect_data,

  // REGISTER RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // MEMORY BIST
  input  logic        bist_req,
  output logic        bist_ack,
  output logic        bist_result,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // RESETS
  logic rst_clk_n;
  logic rst_ring_n;
  logic ring_reset_clk;
  logic clk_reset_ring;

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

  // A reset of the other domain clears the crossing halves synchronously, never asynchronously.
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

  // FRONT END
  logic        capture_en;
  logic        flush_req;
  logic        flush_end_row;
  logic        flush_ack;
  logic        hold;
  logic        held;
  logic        clear;
  logic        ivl_valid;
  logic [31:0] ivl_data;
  logic        ivl_ready;
  logic        desc_valid;
  logic [15:0] desc_data;
  logic        desc_ready;
  logic        front_idle;
  logic        stat_dropped;
  logic        stat_lane_stall;

  fre_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .clear           (clear),
    .test_en         (scan_en),
    .fail_valid      (fail_valid),
    .fail_ready      (fail_ready),
    .fail_data       (fail_data),
    .fail_row        (fail_row),
    .fail_row_start  (fail_row_start),
    .capture_en      (capture_en),
    .flush_req       (flush_req),
    .flush_end_row   (flush_end_row),
    .flush_ack       (flush_ack),
    .hold            (hold),
    .held            (held),
    .ivl_valid       (ivl_valid),
    .ivl_data        (ivl_data),
    .ivl_ready       (ivl_ready),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .front_idle      (front_idle),
    .stat_dropped    (stat_dropped),
    .stat_lane_stall (stat_lane_stall)
  );

  // BACK END
  logic        q_a_men;
  logic        q_a_wen;
  logic [7:0]  q_a_addr;
  logic [31:0] q_a_din;
  logic [31:0] q_a_dout;
  logic        q_b_men;
  logic        q_b_ren;
  logic [7:0]  q_b_addr;
  logic [31:0] q_b_dout;
  logic        la_men;
  logic        la_wen;
  logic        la_ren;
  logic [7:0]  la_addr;
  logic [47:0] la_din;
  logic [47:0] la_dout;
  logic        lb_men;
  logic        lb_wen;
  logic        lb_ren;
  logic [7:0]  lb_addr;
  logic [47:0] lb_din;
  logic [47:0] lb_dout;
  logic        back_idle;
  logic        stat_rect_closed;
  logic        stat_full_row;
  logic        stat_flush_done;

  fre_backend u_backend (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .clear            (clear),
    .test_en          (scan_en),
    .ivl_valid        (ivl_valid),
    .ivl_data         (ivl_data),
    .ivl_ready        (ivl_ready),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .rect_valid       (rect_valid),
    .rect_data        (rect_data),
    .rect_ready       (rect_ready),
    .q_a_men          (q_a_men),
    .q_a_wen          (q_a_wen),
    .q_a_addr         (q_a_addr),
    .q_a_din          (q_a_din),
    .q_b_men          (q_b_men),
    .q_b_ren          (q_b_ren),
    .q_b_addr         (q_b_addr),
    .q_b_dout         (q_b_dout),
    .la_men           (la_men),
    .la_wen           (la_wen),
    .la_ren           (la_ren),
    .la_addr          (la_addr),
    .la_din           (la_din),
    .la_dout          (la_dout),
    .lb_men           (lb_men),
    .lb_wen           (lb_wen),
    .lb_ren           (lb_ren),
    .lb_addr          (lb_addr),
    .lb_din           (lb_din),
    .lb_dout          (lb_dout),
    .back_idle        (back_idle),
    .stat_rect_closed (stat_rect_closed),
    .stat_full_row    (stat_full_row),
    .stat_flush_done  (stat_flush_done)
  );

  // MEMORY BIST
  logic        la_bist_en;
  logic        la_bist_men;
  logic        la_bist_wen;
  logic        la_bist_ren;
  logic [7:0]  la_bist_addr;
  logic [47:0] la_bist_din;
  logic        lb_bist_en;
  logic        lb_bist_men;
  logic        lb_bist_wen;
  logic        lb_bist_ren;
  logic [7:0]  lb_bist_addr;
  logic [47:0] lb_bist_din;
  logic        qa_bist_en;
  logic        qa_bist_men;
  logic        qa_bist_wen;
  logic        qa_bist_ren;
  logic [7:0]  qa_bist_addr;
  logic [31:0] qa_bist_din;
  logic        qb_bist_en;
  logic        qb_bist_men;
  logic        qb_bist_wen;
  logic        qb_bist_ren;
  logic [7:0]  qb_bist_addr;
  logic [31:0] qb_bist_din;

  fre_bist_engine u_bist (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .bist_result  (bist_result),
    .hold         (hold),
    .held         (held),
    .drained      (front_idle & back_idle),
    .clear        (clear),
    .la_bist_en   (la_bist_en),
    .la_bist_men  (la_bist_men),
    .la_bist_wen  (la_bist_wen),
    .la_bist_ren  (la_bist_ren),
    .la_bist_addr (la_bist_addr),
    .la_bist_din  (la_bist_din),
    .la_dout      (la_dout),
    .lb_bist_en   (lb_bist_en),
    .lb_bist_men  (lb_bist_men),
    .lb_bist_wen  (lb_bist_wen),
    .lb_bist_ren  (lb_bist_ren),
    .lb_bist_addr (lb_bist_addr),
    .lb_bist_din  (lb_bist_din),
    .lb_dout      (lb_dout),
    .qa_bist_en   (qa_bist_en),
    .qa_bist_men  (qa_bist_men),
    .qa_bist_wen  (qa_bist_wen),
    .qa_bist_ren  (qa_bist_ren),
    .qa_bist_addr (qa_bist_addr),
    .qa_bist_din  (qa_bist_din),
    .qa_dout      (q_a_dout),
    .qb_bist_en   (qb_bist_en),
    .qb_bist_men  (qb_bist_men),
    .qb_bist_wen  (qb_bist_wen),
    .qb_bist_ren  (qb_bist_ren),
    .qb_bist_addr (qb_bist_addr),
    .qb_bist_din  (qb_bist_din),
    .qb_dout      (q_b_dout)
  );

  // MEMORIES
  fre_sram_1p256x48 u_list_a (
    .clk       (clk),
    .men       (la_men),
    .wen       (la_wen),
    .ren       (la_ren),
    .addr      (la_addr),
    .din       (la_din),
    .dout      (la_dout),
    .bist_en   (la_bist_en),
    .bist_men  (la_bist_men),
    .bist_wen  (la_bist_wen),
    .bist_ren  (la_bist_ren),
    .bist_addr (la_bist_addr),
    .bist_din  (la_bist_din)
  );

  fre_sram_1p256x48 u_list_b (
    .clk       (clk),
    .men       (lb_men),
    .wen       (lb_wen),
    .ren       (lb_ren),
    .addr      (lb_addr),
    .din       (lb_din),
    .dout      (lb_dout),
    .bist_en   (lb_bist_en),
    .bist_men  (lb_bist_men),
    .bist_wen  (lb_bist_wen),
    .bist_ren  (lb_bist_ren),
    .bist_addr (lb_bist_addr),
    .bist_din  (lb_bist_din)
  );

  // Port A only writes and port B only reads in normal operation; BIST reads and writes both.
  fre_sram_2p256x32 u_queue (
    .clk         (clk),
    .a_men       (q_a_men),
    .a_wen       (q_a_wen),
    .a_ren       (1'b0),
    .a_addr      (q_a_addr),
    .a_din       (q_a_din),
    .a_dout      (q_a_dout),
    .a_bist_en   (qa_bist_en),
    .a_bist_men  (qa_bist_men),
    .a_bist_wen  (qa_bist_wen),
    .a_bist_ren  (qa_bist_ren),
    .a_bist_addr (qa_bist_addr),
    .a_bist_din  (qa_bist_din),
    .b_men       (q_b_men),
    .b_wen       (1'b0),
    .b_ren       (q_b_ren),
    .b_addr      (q_b_addr),
    .b_din       ('0),
    .b_dout      (q_b_dout),
    .b_bist_en   (qb_bist_en),
    .b_bist_men  (qb_bist_men),
    .b_bist_wen  (qb_bist_wen),
    .b_bist_ren  (qb_bist_ren),
    .b_bist_addr (qb_bist_addr),
    .b_bist_din  (qb_bist_din)
  );

  // REGISTER NODE
  fre_channel_regs u_regs (
    .ring_clk         (ring_clk),
    .ring_rst_n       (rst_ring_n),
    .clk_reset_ring   (clk_reset_ring),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .ring_reset_clk   (ring_reset_clk),
    .capture_en       (capture_en),
    .flush_req        (flush_req),
    .flush_end_row    (flush_end_row),
    .flush_ack        (flush_ack),
    .stat_dropped     (stat_dropped),
    .stat_lane_stall  (stat_lane_stall),
    .stat_rect_closed (stat_rect_closed),
    .stat_full_row    (stat_full_row),
    .stat_flush_done  (stat_flush_done),
    .idle             (front_idle & back_idle)
  );

  // SCAN
  // The chains are stitched into the netlist after placement; until then the outputs stay low.
  assign scan_out = 3'b000;

endmodule
