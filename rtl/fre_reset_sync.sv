// Reset synchronizer: asynchronous assertion, release after two clock edges, bypassed in test mode.
module fre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan and capture control the reset from the port, so the flops behind it stay controllable.
  fre_test_mux u_bypass (
    .functional (held),
    .test       (rst_n),
    .test_mode  (test_mode),
    .selected   (rst_sync_n)
  );

endmodule
