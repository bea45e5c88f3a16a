// Round-robin grant of one requester a cycle.
module fre_arbiter #(
  parameter int N = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [N-1:0]         request,
  input  logic                 enable,          // room downstream
  output logic                 grant_valid,
  output logic [$clog2(N)-1:0] grant_index
);

  localparam int INDEX_W = $clog2(N);

  // The search starts one past the last winner, so a waiting requester is served within N grants.
  logic [INDEX_W-1:0] last;

  always_comb begin
    logic [INDEX_W-1:0] candidate;
    grant_valid = 1'b0;
    grant_index = last;
    for (int offset = 1; offset <= N; offset++) begin
      candidate = INDEX_W'((int'(last) + offset) % N);
      if (!grant_valid && request[candidate]) begin
        grant_valid = 1'b1;
        grant_index = candidate;
      end
    end
    grant_valid = grant_valid && enable;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= INDEX_W'(N - 1);
    end else if (grant_valid) begin
      last <= grant_index;
    end
  end

endmodule
