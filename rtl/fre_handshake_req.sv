// Requesting half of a four-phase request/acknowledge crossing.
module fre_handshake_req (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,   // the answering side is in reset
  input  logic send,    // a transfer is wanted
  input  logic ack,     // from the answering domain
  output logic req,
  output logic start,   // load the payload, the request rises
  output logic done     // acknowledged, the request falls
);

  logic ack_seen;

  fre_sync u_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign start = send && !req && !ack_seen && !clear;
  assign done  = req && ack_seen && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (clear || done) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end
  end

endmodule
