// Register node of the top with its status snapshot from clk.
module fre_top_regs (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       clk_reset_ring,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_reset_clk,
  input  logic       idle,
  input  logic       stat_word_sent,
  input  logic       stat_stall
);

  // ADDRESSES
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h01;
  localparam logic [7:0] ADDR_BAD_PACKETS = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h10;
  localparam logic [7:0] ADDR_WORDS       = 8'h11;
  localparam logic [7:0] ADDR_STALLS      = 8'h12;
  localparam logic [15:0] NODE_ID         = 16'hF701;

  // Status snapshot: idle and two counters.
  localparam int SNAP_W = 1 + 2 * 16;

  // RING NODE
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [15:0] bad_packets;

  fre_ring_node u_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .bad_packets (bad_packets)
  );

  // RING REGISTERS
  logic [15:0] scratch;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      scratch <= 16'h0000;
    end else if (reg_write && (reg_addr == ADDR_SCRATCH)) begin
      scratch <= reg_wdata;
    end
  end

  // COUNTERS
  logic [15:0] words;
  logic [15:0] stalls;

  fre_ctrl_counter #(
    .WIDTH    (16),
    .SATURATE (1'b0)
  ) u_words (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .count (stat_word_sent),
    .value (words)
  );

  fre_ctrl_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_stalls (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .count (stat_stall),
    .value (stalls)
  );

  // STATUS SNAPSHOT, CLK HALF
  logic              snap_req;
  logic              snap_ack;
  logic              snap_take;
  logic [SNAP_W-1:0] snap_hold;   // stable while snap_ack is high

  fre_handshake_ack u_snap_ack (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (ring_reset_clk),
    .req    (snap_req),
    .accept (1'b1),
    .finish (1'b1),
    .take   (snap_take),
    .ack    (snap_ack)
  );

  // Not reset, so that an assertion of rst_n never changes it under a ring capture.
  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_hold <= {idle, stalls, words};
    end
  end

  // STATUS SNAPSHOT, RING HALF
  logic              snap_done;
  logic              snap_valid;
  logic [SNAP_W-1:0] snap_copy;

  fre_handshake_req u_snap_req (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .clear (clk_reset_ring),
    .send  (1'b1),
    .ack   (snap_ack),
    .req   (snap_req),
    .start (),
    .done  (snap_done)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snap_valid <= 1'b0;
      snap_copy  <= '0;
    end else if (clk_reset_ring) begin
      snap_valid <= 1'b0;
      snap_copy  <= '0;
    end else if (snap_done) begin
      snap_valid <= 1'b1;
      snap_copy  <= snap_hold;
    end
  end

  // READ
  always_comb begin
    case (reg_addr)
      ADDR_ID:          reg_rdata = NODE_ID;
      ADDR_SCRATCH:     reg_rdata = scratch;
      ADDR_BAD_PACKETS: reg_rdata = bad_packets;
      ADDR_STATUS:      reg_rdata = {14'h0000, snap_copy[32], snap_valid};
      ADDR_WORDS:       reg_rdata = snap_copy[15:0];
      ADDR_STALLS:      reg_rdata = snap_copy[31:16];
      default:          reg_rdata = 16'h0000;
    endcase
  end

endmodule
