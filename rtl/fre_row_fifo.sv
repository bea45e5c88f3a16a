// Row descriptor FIFO in flops, which marks each row whose index does not follow the previous one.
module fre_row_fifo
  import fre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              test_en,

  input  logic              desc_valid,
  input  logic [DESC_W-1:0] desc_data,
  output logic              desc_ready,

  output logic              head_valid,
  output logic [ROW_W-1:0]  head_row,
  output logic              head_flush,
  output logic              head_jump,    // a row after another row whose index is not that row's plus one
  input  logic              pop,

  output logic              empty
);

  localparam int ENTRY_W = ROW_W + 2;

  logic [ENTRY_W-1:0] entry [DESC_DEPTH];
  logic [DESC_DEPTH-1:0] entry_gclk;
  logic [DESC_DEPTH-1:0] entry_load;
  logic [2:0]         write_ptr_q;
  logic [2:0]         read_ptr_q;
  logic [3:0]         count_q;
  logic               ready_q;
  logic [ROW_W-1:0]   last_row_q;
  logic               last_valid_q;   // cleared by a flush marker, as the rows after it close nothing

  logic               push;
  logic               push_flush;
  logic [ROW_W-1:0]   push_row;
  logic               push_jump;
  logic [3:0]         count_next;
  logic [ENTRY_W-1:0] head;

  // CLASSIFY
  assign push       = desc_valid && ready_q;
  assign push_flush = desc_data[DESC_FLUSH];
  assign push_row   = desc_data[DESC_ROW_LSB +: ROW_W];
  assign push_jump  = !push_flush && last_valid_q && push_row != last_row_q + ROW_W'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row_q   <= '0;
      last_valid_q <= 1'b0;
    end else if (clear) begin
      last_row_q   <= '0;
      last_valid_q <= 1'b0;
    end else if (push) begin
      last_row_q   <= push_row;
      last_valid_q <= !push_flush;
    end
  end

  // POINTERS
  assign count_next = count_q + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
      ready_q     <= 1'b0;
    end else if (clear) begin
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
      ready_q     <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + {2'd0, push};
      read_ptr_q  <= read_ptr_q + {2'd0, pop};
      count_q     <= count_next;
      ready_q     <= count_next != 4'(DESC_DEPTH);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_entry
    assign entry_load[i] = push && write_ptr_q == 3'(i);

    fre_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load[i]),
      .test_en (test_en),
      .gclk    (entry_gclk[i])
    );

    logic [ENTRY_W-1:0] value_q;

    always_ff @(posedge entry_gclk[i]) begin
      value_q <= {push_jump, push_flush, push_row};
    end

    assign entry[i] = value_q;
  end

  // HEAD
  assign head       = entry[read_ptr_q];
  assign head_valid = count_q != 4'd0;
  assign head_row   = head[ROW_W-1:0];
  assign head_flush = head[ROW_W];
  assign head_jump  = head[ROW_W+1];

  assign desc_ready = ready_q;
  assign empty      = count_q == 4'd0;

endmodule
