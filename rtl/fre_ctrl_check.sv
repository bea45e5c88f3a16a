// Capture and compare of one SRAM port under March C-, keeping its first failing address.
module fre_ctrl_check #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 48,
  parameter bit GATED  = 1'b0    // clock the capture register only when read data arrive
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              clear,
  input  logic              capture,
  input  logic              check,
  input  logic              check_value,
  input  logic [ADDR_W-1:0] check_addr,
  input  logic [DATA_W-1:0] dout,
  output logic              fail,
  output logic [ADDR_W-1:0] fail_addr
);

  // CAPTURE
  logic              capture_clk;
  logic [DATA_W-1:0] data;

  if (GATED) begin : g_gated
    fre_clock_gate u_gate (
      .clk     (clk),
      .en      (capture),
      .test_en (test_en),
      .gclk    (capture_clk)
    );
  end else begin : g_free
    assign capture_clk = clk;
  end

  always_ff @(posedge capture_clk) begin
    data <= dout;
  end

  // COMPARE
  logic mismatch;

  assign mismatch = |(data ^ {DATA_W{check_value}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (clear) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (check && mismatch && !fail) begin
      fail      <= 1'b1;
      fail_addr <= check_addr;
    end
  end

endmodule
