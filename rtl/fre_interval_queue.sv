// Interval queue: two-port SRAM with a flop prefetch buffer in front of the merge engine.
module fre_interval_queue
  import fre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              test_en,

  // INTERVALS IN
  input  logic              ivl_valid,
  input  logic [IVL_W-1:0]  ivl_data,
  output logic              ivl_ready,

  // QUEUE SRAM
  output logic              q_a_men,
  output logic              q_a_wen,
  output logic [7:0]        q_a_addr,
  output logic [IVL_W-1:0]  q_a_din,
  output logic              q_b_men,
  output logic              q_b_ren,
  output logic [7:0]        q_b_addr,
  input  logic [IVL_W-1:0]  q_b_dout,

  // HEAD
  output logic              head_valid,
  output logic [COL_W-1:0]  head_start,
  output logic [COL_W-1:0]  head_end,
  output logic              head_eor,
  output logic              head_empty,
  input  logic              pop,

  output logic              idle
);

  localparam int ENTRY_W = IVL_EMPTY_BIT + 1;

  logic               ready_q;
  logic [7:0]         write_ptr_q;
  logic [7:0]         read_ptr_q;
  logic [8:0]         stored_q;       // entries in the SRAM whose read is not yet issued
  logic               inflight_q;     // read issued last cycle
  logic               capture_valid_q;
  logic [ENTRY_W-1:0] capture_q;
  logic               capture_gclk;
  logic [1:0]         buffer_count;
  logic [ENTRY_W-1:0] buffer_front;
  logic [ENTRY_W-1:0] head;

  logic               accept;
  logic               bypass;
  logic               sram_write;
  logic               sram_read;
  logic               buffer_push;
  logic [ENTRY_W-1:0] buffer_push_data;
  logic [8:0]         stored_next;

  // WRITE SIDE
  // An interval skips the SRAM when nothing older is stored or in flight, which keeps an idle queue's MEN low.
  assign accept     = ivl_valid && ready_q;
  assign bypass     = stored_q == 9'd0 && !inflight_q && !capture_valid_q && buffer_count != 2'd3;
  assign sram_write = accept && !bypass;

  assign q_a_men  = sram_write;
  assign q_a_wen  = sram_write;
  assign q_a_addr = write_ptr_q;
  assign q_a_din  = ivl_data;

  // READ SIDE
  // Reads are decided from registers only: buffer, capture register and read in flight stay within three entries.
  assign sram_read = stored_q != 9'd0
                     && ({1'b0, buffer_count} + {2'b00, capture_valid_q} + {2'b00, inflight_q} < 3'd3);

  assign q_b_men  = sram_read;
  assign q_b_ren  = sram_read;
  assign q_b_addr = read_ptr_q;

  assign stored_next = stored_q + {8'd0, sram_write} - {8'd0, sram_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      write_ptr_q <= 8'd0;
      read_ptr_q  <= 8'd0;
      stored_q    <= 9'd0;
      inflight_q  <= 1'b0;
      capture_valid_q <= 1'b0;
    end else if (clear) begin
      ready_q     <= 1'b0;
      write_ptr_q <= 8'd0;
      read_ptr_q  <= 8'd0;
      stored_q    <= 9'd0;
      inflight_q  <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      ready_q     <= stored_next != 9'(QUEUE_DEPTH);
      write_ptr_q <= write_ptr_q + {7'd0, sram_write};
      read_ptr_q  <= read_ptr_q + {7'd0, sram_read};
      stored_q    <= stored_next;
      inflight_q  <= sram_read;
      capture_valid_q <= inflight_q;
    end
  end

  // CAPTURE REGISTER
  fre_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (inflight_q),
    .test_en (test_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    capture_q <= q_b_dout[ENTRY_W-1:0];
  end

  // PREFETCH BUFFER
  assign buffer_push      = capture_valid_q || (accept && bypass);
  assign buffer_push_data = capture_valid_q ? capture_q : ivl_data[ENTRY_W-1:0];

  fre_merge_prefetch #(
    .WIDTH (ENTRY_W)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .test_en   (test_en),
    .push      (buffer_push),
    .push_data (buffer_push_data),
    .pop       (pop),
    .count     (buffer_count),
    .front     (buffer_front)
  );

  // HEAD
  assign head       = buffer_count != 2'd0 ? buffer_front : capture_q;
  assign head_valid = buffer_count != 2'd0 || capture_valid_q;
  assign head_start = head[IVL_START_LSB +: COL_W];
  assign head_end   = head[IVL_END_LSB +: COL_W];
  assign head_eor   = head[IVL_EOR_BIT];
  assign head_empty = head[IVL_EMPTY_BIT];

  assign ivl_ready = ready_q;
  assign idle      = stored_q == 9'd0 && buffer_count == 2'd0 && !inflight_q && !capture_valid_q;

endmodule
