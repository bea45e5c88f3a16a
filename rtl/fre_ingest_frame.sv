// Row framing at the input FIFO head, row descriptors, flush and hold control.
module fre_ingest_frame
  import fre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        capture_en,
  input  logic        flush_req,
  input  logic        flush_end_row,
  output logic        flush_ack,
  input  logic        hold,
  output logic        held,
  output logic        input_stop,
  input  logic        input_empty,
  input  logic        head_valid,
  input  logic        head_low_bit,      // column 0 of the word
  input  logic        head_high_bit,     // column 63 of the word
  input  logic [13:0] head_row,
  input  logic        head_row_start,
  output logic        head_pop,
  input  logic        stall,             // extractor takes nothing this cycle
  output logic        word_load,         // word or row end into the extractor
  output logic        word_present,
  output logic        word_end_row,      // end the open row before this word
  output logic        word_last,
  output logic        word_carry,        // bit 0 continues bit 63 of the word before
  output logic [3:0]  word_index,
  output logic        desc_valid,
  output logic [15:0] desc_data,
  input  logic        desc_ready,
  output logic        stat_dropped
);

  typedef enum logic [1:0] {
    RUN  = 2'd0,
    STOP = 2'd1,   // input stopped, finishing the words already taken
    HELD = 2'd2
  } state_t;

  state_t      state;
  logic        row_open;
  logic        row_captured;
  logic [4:0]  word_count;
  logic        carry;
  logic        flush_open;
  logic        end_flush;
  logic        row_unfinished;
  logic        desc_free;
  logic        take_word;
  logic        take_end;
  logic        push_row;
  logic        drop_counted;
  logic        marker_now;
  logic        stop_done;
  logic        head_blocked;

  // The request is still high in the cycle of its acknowledge and falls at the next edge.
  assign flush_open     = flush_req & !flush_ack;
  assign end_flush      = flush_open & flush_end_row;
  assign row_unfinished = row_open & row_captured & !word_count[4];
  assign desc_free      = !desc_valid | desc_ready;

  // HEAD WORD
  always_comb begin
    take_word    = 1'b0;
    take_end     = 1'b0;
    push_row     = 1'b0;
    drop_counted = 1'b0;
    if (head_row_start) begin
      take_word = capture_en;
      take_end  = !capture_en & row_unfinished;
      push_row  = capture_en;
    end else if (row_open & row_captured & !word_count[4]) begin
      take_word = 1'b1;
    end else begin
      drop_counted = !row_open | row_captured;
    end
  end

  // FLUSH MARKER
  // A marker without end_row goes out at once. With end_row or hold it waits until the input is empty, so
  // the open row can end behind every word taken before the input stopped.
  assign stop_done  = (state == STOP) & input_empty & desc_free & !stall & !clear;
  assign marker_now = stop_done
                    | ((state == RUN) & !hold & flush_open & !flush_end_row & desc_free & !clear)
                    | ((state == HELD) & hold & flush_open & desc_free & !clear);

  assign head_blocked = ((take_word | take_end) & stall) | (push_row & (!desc_free | marker_now));
  assign head_pop     = head_valid & !head_blocked & !clear;

  // EXTRACTOR LOAD
  assign word_load    = (head_pop & (take_word | take_end)) | (stop_done & row_unfinished);
  assign word_present = head_valid & take_word;
  assign word_end_row = head_valid ? (head_row_start & row_unfinished) : 1'b1;
  assign word_last    = word_present & !head_row_start & (word_count == 5'd15);
  assign word_carry   = word_present & !head_row_start & carry & head_low_bit;
  assign word_index   = head_row_start ? 4'd0 : word_count[3:0];

  // ROW STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open     <= 1'b0;
      row_captured <= 1'b0;
      word_count   <= '0;
      carry        <= 1'b0;
    end else if (clear | stop_done) begin
      row_open     <= 1'b0;
      row_captured <= 1'b0;
      word_count   <= '0;
      carry        <= 1'b0;
    end else if (head_pop) begin
      if (head_row_start) begin
        row_open     <= 1'b1;
        row_captured <= capture_en;
        word_count   <= {4'd0, capture_en};
        carry        <= head_high_bit;
      end else if (take_word) begin
        word_count <= word_count + 5'd1;
        carry      <= head_high_bit;
      end
    end
  end

  // CONTROL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
    end else begin
      case (state)
        RUN: begin
          if (hold | end_flush) begin
            state <= STOP;
          end
        end
        STOP: begin
          if (stop_done) begin
            state <= hold ? HELD : RUN;
          end
        end
        default: begin
          if (!hold) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  assign held       = (state == HELD);
  assign input_stop = (state != RUN) | hold | end_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= marker_now & flush_open;
    end
  end

  // DESCRIPTOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_data  <= '0;
    end else if (clear) begin
      desc_valid <= 1'b0;
    end else if (marker_now) begin
      desc_valid <= 1'b1;
      desc_data  <= 16'(1) << DESC_FLUSH;
    end else if (head_pop & push_row) begin
      desc_valid <= 1'b1;
      desc_data  <= {2'b00, head_row};
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_dropped <= 1'b0;
    end else begin
      stat_dropped <= head_pop & drop_counted;
    end
  end

endmodule
