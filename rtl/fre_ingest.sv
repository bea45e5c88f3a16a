// Channel front end: fail words in, row intervals and row descriptors out.
module fre_ingest #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_en,
  input  logic        fail_valid,
  output logic        fail_ready,
  input  logic [63:0] fail_data,
  input  logic [13:0] fail_row,
  input  logic        fail_row_start,
  input  logic        capture_en,
  input  logic        flush_req,
  input  logic        flush_end_row,
  output logic        flush_ack,
  input  logic        hold,
  output logic        held,
  output logic        ivl_valid,
  output logic [31:0] ivl_data,
  input  logic        ivl_ready,
  output logic        desc_valid,
  output logic [15:0] desc_data,
  input  logic        desc_ready,
  output logic        front_idle,
  output logic        stat_dropped,
  output logic        stat_lane_stall
);

  localparam int SLOTS         = LANES + 1;
  localparam int COMPACT_DEPTH = 16;
  localparam int FREE_W        = $clog2(COMPACT_DEPTH + 1);
  localparam int COUNT_W       = $clog2(SLOTS + 1);

  logic                        input_stop;
  logic                        input_empty;
  logic                        head_valid;
  logic [63:0]                 head_data;
  logic [13:0]                 head_row;
  logic                        head_row_start;
  logic                        head_pop;
  logic                        stall;
  logic                        word_load;
  logic                        word_present;
  logic                        word_end_row;
  logic                        word_last;
  logic                        word_carry;
  logic [3:0]                  word_index;
  logic [COUNT_W-1:0]          push_count;
  logic [SLOTS-1:0][21:0]      push_data;
  logic [FREE_W-1:0]           free;
  logic                        extract_busy;
  logic                        compact_empty;
  logic [21:0]                 entry;

  fre_input_fifo u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .test_en        (test_en),
    .stop           (input_stop),
    .fail_valid     (fail_valid),
    .fail_ready     (fail_ready),
    .fail_data      (fail_data),
    .fail_row       (fail_row),
    .fail_row_start (fail_row_start),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_row       (head_row),
    .head_row_start (head_row_start),
    .head_pop       (head_pop),
    .empty          (input_empty)
  );

  fre_ingest_frame u_frame (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .capture_en     (capture_en),
    .flush_req      (flush_req),
    .flush_end_row  (flush_end_row),
    .flush_ack      (flush_ack),
    .hold           (hold),
    .held           (held),
    .input_stop     (input_stop),
    .input_empty    (input_empty),
    .head_valid     (head_valid),
    .head_low_bit   (head_data[0]),
    .head_high_bit  (head_data[63]),
    .head_row       (head_row),
    .head_row_start (head_row_start),
    .head_pop       (head_pop),
    .stall          (stall),
    .word_load      (word_load),
    .word_present   (word_present),
    .word_end_row   (word_end_row),
    .word_last      (word_last),
    .word_carry     (word_carry),
    .word_index     (word_index),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .stat_dropped   (stat_dropped)
  );

  fre_run_extract #(
    .LANES  (LANES),
    .FREE_W (FREE_W)
  ) u_extract (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .test_en    (test_en),
    .load       (word_load),
    .present    (word_present),
    .end_row    (word_end_row),
    .last       (word_last),
    .carry      (word_carry),
    .index      (word_index),
    .data       (head_data),
    .stall      (stall),
    .lane_stall (stat_lane_stall),
    .push_count (push_count),
    .push_data  (push_data),
    .free       (free),
    .busy       (extract_busy)
  );

  fre_compact_fifo #(
    .SLOTS   (SLOTS),
    .DEPTH   (COMPACT_DEPTH),
    .WIDTH   (22),
    .COUNT_W (COUNT_W),
    .FREE_W  (FREE_W)
  ) u_compact (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .test_en    (test_en),
    .push_count (push_count),
    .push_data  (push_data),
    .free       (free),
    .out_valid  (ivl_valid),
    .out_data   (entry),
    .out_ready  (ivl_ready),
    .empty      (compact_empty)
  );

  assign ivl_data   = {10'd0, entry};
  assign front_idle = input_empty & !extract_busy & compact_empty & !desc_valid;

endmodule
