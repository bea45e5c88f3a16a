// Answering half of a four-phase request/acknowledge crossing.
module fre_handshake_ack (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,    // the requesting side is in reset
  input  logic req,      // from the requesting domain
  input  logic accept,   // a new request may be taken
  input  logic finish,   // the request taken is complete
  output logic take,     // sample the payload
  output logic ack
);

  logic req_seen;
  logic busy;

  fre_sync u_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign take = req_seen && !busy && !ack && accept && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack  <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
      ack  <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (busy && finish) begin
      busy <= 1'b0;
      ack  <= 1'b1;
    end else if (ack && !req_seen) begin
      ack  <= 1'b0;
    end
  end

endmodule
