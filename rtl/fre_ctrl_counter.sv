// Event counter of a status register, saturating or wrapping.
module fre_ctrl_counter #(
  parameter int WIDTH    = 16,
  parameter bit SATURATE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             count,
  output logic [WIDTH-1:0] value
);

  logic full;

  assign full = SATURATE && (value == {WIDTH{1'b1}});

  // A clear wins over an event in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= '0;
    end else if (count && !full) begin
      value <= value + 1'b1;
    end
  end

endmodule
