// Channel back end: interval queue, row descriptors, merge engine and output packer.
module fre_backend
  import fre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_en,
  input  logic        ivl_valid,
  input  logic [31:0] ivl_data,
  output logic        ivl_ready,
  input  logic        desc_valid,
  input  logic [15:0] desc_data,
  output logic        desc_ready,
  output logic        rect_valid,
  output logic [61:0] rect_data,
  input  logic        rect_ready,
  output logic        q_a_men,
  output logic        q_a_wen,
  output logic [7:0]  q_a_addr,
  output logic [31:0] q_a_din,
  output logic        q_b_men,
  output logic        q_b_ren,
  output logic [7:0]  q_b_addr,
  input  logic [31:0] q_b_dout,
  output logic        la_men,
  output logic        la_wen,
  output logic        la_ren,
  output logic [7:0]  la_addr,
  output logic [47:0] la_din,
  input  logic [47:0] la_dout,
  output logic        lb_men,
  output logic        lb_wen,
  output logic        lb_ren,
  output logic [7:0]  lb_addr,
  output logic [47:0] lb_din,
  input  logic [47:0] lb_dout,
  output logic        back_idle,
  output logic        stat_rect_closed,
  output logic        stat_full_row,
  output logic        stat_flush_done
);

  // INTERVAL QUEUE
  logic             run_valid;
  logic [COL_W-1:0] run_start;
  logic [COL_W-1:0] run_end;
  logic             run_eor;
  logic             run_empty;
  logic             run_pop;
  logic             queue_idle;

  fre_interval_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .test_en    (test_en),
    .ivl_valid  (ivl_valid),
    .ivl_data   (ivl_data),
    .ivl_ready  (ivl_ready),
    .q_a_men    (q_a_men),
    .q_a_wen    (q_a_wen),
    .q_a_addr   (q_a_addr),
    .q_a_din    (q_a_din),
    .q_b_men    (q_b_men),
    .q_b_ren    (q_b_ren),
    .q_b_addr   (q_b_addr),
    .q_b_dout   (q_b_dout),
    .head_valid (run_valid),
    .head_start (run_start),
    .head_end   (run_end),
    .head_eor   (run_eor),
    .head_empty (run_empty),
    .pop        (run_pop),
    .idle       (queue_idle)
  );

  // ROW DESCRIPTORS
  logic             row_valid;
  logic [ROW_W-1:0] row_index;
  logic             row_flush;
  logic             row_jump;
  logic             row_pop;
  logic             rows_empty;

  fre_row_fifo u_rows (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .test_en    (test_en),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .head_valid (row_valid),
    .head_row   (row_index),
    .head_flush (row_flush),
    .head_jump  (row_jump),
    .pop        (row_pop),
    .empty      (rows_empty)
  );

  // MERGE ENGINE
  logic              close_ready;
  logic              close_valid;
  logic [RECT_W-1:0] close_data;
  logic              merge_idle;
  logic              full_row;
  logic              flush_done;

  fre_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .test_en     (test_en),
    .run_valid   (run_valid),
    .run_start   (run_start),
    .run_end     (run_end),
    .run_eor     (run_eor),
    .run_empty   (run_empty),
    .run_pop     (run_pop),
    .desc_valid  (row_valid),
    .desc_row    (row_index),
    .desc_flush  (row_flush),
    .desc_jump   (row_jump),
    .desc_pop    (row_pop),
    .close_ready (close_ready),
    .close_valid (close_valid),
    .close_data  (close_data),
    .la_men      (la_men),
    .la_wen      (la_wen),
    .la_ren      (la_ren),
    .la_addr     (la_addr),
    .la_din      (la_din),
    .la_dout     (la_dout),
    .lb_men      (lb_men),
    .lb_wen      (lb_wen),
    .lb_ren      (lb_ren),
    .lb_addr     (lb_addr),
    .lb_din      (lb_din),
    .lb_dout     (lb_dout),
    .idle        (merge_idle),
    .full_row    (full_row),
    .flush_done  (flush_done)
  );

  // OUTPUT PACKER
  logic packer_idle;

  fre_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .test_en     (test_en),
    .close_valid (close_valid),
    .close_data  (close_data),
    .close_ready (close_ready),
    .rect_valid  (rect_valid),
    .rect_data   (rect_data),
    .rect_ready  (rect_ready),
    .idle        (packer_idle)
  );

  // STATUS
  // Idle is taken from the cycle before. From an empty state no SRAM can be enabled within one cycle,
  // because a new interval bypasses the queue SRAM and the lists are touched only by a loaded pass.
  logic idle_q;
  logic rect_closed_q;
  logic any_men;

  assign any_men = q_a_men || q_b_men || la_men || lb_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q        <= 1'b0;
      rect_closed_q <= 1'b0;
    end else if (clear) begin
      idle_q        <= 1'b0;
      rect_closed_q <= 1'b0;
    end else begin
      idle_q        <= queue_idle && rows_empty && merge_idle && packer_idle && !any_men;
      rect_closed_q <= close_valid;
    end
  end

  assign back_idle        = idle_q;
  assign stat_rect_closed = rect_closed_q;
  assign stat_full_row    = full_row;
  assign stat_flush_done  = flush_done;

endmodule
