// Store-and-forward node of the register ring: framing, hop count and register access.
module fre_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        reg_write,     // with reg_addr and reg_wdata
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,     // value at reg_addr, taken in the cycle after reg_write
  output logic [15:0] bad_packets
);

  import fre_pkg::*;

  // INPUT REGISTER
  logic       flit_valid;
  logic [7:0] flit_data;

  // The valid flop resets high so that a packet cut by the reset is not taken for a new run.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      flit_valid <= 1'b1;
    end else begin
      flit_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    flit_data <= in_data;
  end

  // FRAMING
  localparam logic [2:0] TOO_LONG = 3'd5;

  logic       armed;         // input seen idle since the reset
  logic [2:0] run_length;    // flits of the current run
  logic       run_end;
  logic       packet_end;
  logic       bad_run;

  assign run_end    = armed && !flit_valid && (run_length != 3'd0);
  assign packet_end = run_end && (run_length == 3'd4);
  assign bad_run    = run_end && (run_length != 3'd4);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed      <= 1'b0;
      run_length <= 3'd0;
    end else if (!armed) begin
      armed      <= !flit_valid;
      run_length <= 3'd0;
    end else if (!flit_valid) begin
      run_length <= 3'd0;
    end else if (run_length != TOO_LONG) begin
      run_length <= run_length + 3'd1;
    end
  end

  fre_ctrl_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_bad_packets (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .clear (1'b0),
    .count (bad_run),
    .value (bad_packets)
  );

  // PACKET BUFFER
  // Flit k of the next packet is written at least one cycle after flit k of this one has been sent,
  // and the reply overwrites the data flits before either is sent.
  logic [7:0] buffer [PACKET_FLITS];
  logic       store;
  logic       served;        // reply to be written into the data flits

  assign store = armed && flit_valid && !run_length[2];

  always_ff @(posedge ring_clk) begin
    if (store && (run_length[1:0] == 2'd0)) begin
      buffer[0] <= flit_data;
    end
    if (store && (run_length[1:0] == 2'd1)) begin
      buffer[1] <= flit_data;
    end
    if (store && (run_length[1:0] == 2'd2)) begin
      buffer[2] <= flit_data;
    end else if (served) begin
      buffer[2] <= reg_rdata[15:8];
    end
    if (store && (run_length[1:0] == 2'd3)) begin
      buffer[3] <= flit_data;
    end else if (served) begin
      buffer[3] <= reg_rdata[7:0];
    end
  end

  // SERVICE
  logic [1:0] operation;
  logic [2:0] hop;
  logic       serve;
  logic [7:0] header;

  assign operation = buffer[0][7:6];
  assign hop       = buffer[0][5:3];
  assign serve     = packet_end && (hop == 3'd0) && ((operation == OP_WRITE) || (operation == OP_READ));
  assign header    = {serve ? OP_DONE : operation, hop - 3'd1, 3'b000};

  assign reg_write = serve && (operation == OP_WRITE);
  assign reg_addr  = buffer[1];
  assign reg_wdata = {buffer[2], buffer[3]};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      served <= 1'b0;
    end else begin
      served <= serve;
    end
  end

  // OUTPUT
  logic       sending;
  logic [1:0] out_step;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sending   <= 1'b0;
      out_step  <= 2'd0;
      out_valid <= 1'b0;
      out_data  <= 8'h00;
    end else if (packet_end) begin
      sending   <= 1'b1;
      out_step  <= 2'd1;
      out_valid <= 1'b1;
      out_data  <= header;
    end else if (sending) begin
      sending   <= (out_step != 2'd3);
      out_step  <= out_step + 2'd1;
      out_valid <= 1'b1;
      out_data  <= buffer[out_step];
    end else begin
      out_valid <= 1'b0;
    end
  end

endmodule
