// Output packer: FIFO of closed rectangles and the rect port register, paced by the registered credit.
module fre_packer
  import fre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              test_en,

  // CLOSURES FROM THE MERGE ENGINE
  input  logic              close_valid,
  input  logic [RECT_W-1:0] close_data,
  output logic              close_ready,   // a register: one closure fits in this cycle

  // RECT PORT
  output logic              rect_valid,
  output logic [RECT_W-1:0] rect_data,
  input  logic              rect_ready,

  output logic              idle
);

  localparam int DEPTH = 8;

  logic [RECT_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]  entry_gclk;
  logic [DEPTH-1:0]  entry_load;
  logic [2:0]        write_ptr_q;
  logic [2:0]        read_ptr_q;
  logic [3:0]        count_q;
  logic              close_ready_q;
  logic              credit_q;
  logic              rect_valid_q;
  logic [RECT_W-1:0] rect_data_q;
  logic              port_gclk;

  logic              send;
  logic [3:0]        count_next;

  // FIFO CONTROL
  // The merge engine sees the free space through close_ready_q only, so its stall never waits on this cycle's push.
  assign send       = credit_q && count_q != 4'd0;
  assign count_next = count_q + {3'd0, close_valid} - {3'd0, send};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q   <= 3'd0;
      read_ptr_q    <= 3'd0;
      count_q       <= 4'd0;
      close_ready_q <= 1'b1;
      credit_q      <= 1'b0;
      rect_valid_q  <= 1'b0;
    end else if (clear) begin
      write_ptr_q   <= 3'd0;
      read_ptr_q    <= 3'd0;
      count_q       <= 4'd0;
      close_ready_q <= 1'b1;
      credit_q      <= 1'b0;
      rect_valid_q  <= 1'b0;
    end else begin
      write_ptr_q   <= write_ptr_q + {2'd0, close_valid};
      read_ptr_q    <= read_ptr_q + {2'd0, send};
      count_q       <= count_next;
      close_ready_q <= count_next != 4'(DEPTH);
      credit_q      <= rect_ready;
      rect_valid_q  <= send;
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = close_valid && write_ptr_q == 3'(i);

    fre_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load[i]),
      .test_en (test_en),
      .gclk    (entry_gclk[i])
    );

    logic [RECT_W-1:0] value_q;

    always_ff @(posedge entry_gclk[i]) begin
      value_q <= close_data;
    end

    assign entry[i] = value_q;
  end

  // PORT REGISTER
  fre_clock_gate u_port_gate (
    .clk     (clk),
    .en      (send),
    .test_en (test_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    rect_data_q <= entry[read_ptr_q];
  end

  assign close_ready = close_ready_q;
  assign rect_valid  = rect_valid_q;
  assign rect_data   = rect_data_q;
  assign idle        = count_q == 4'd0 && !rect_valid_q;

endmodule
