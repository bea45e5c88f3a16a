// Three-entry shift buffer that holds the next entries of a list in flops.
module fre_merge_prefetch #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             test_en,
  input  logic             push,        // push_data queues behind the stored entries
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,         // takes the front of the stored entries, or push_data when none is stored
  output logic [1:0]       count,
  output logic [WIDTH-1:0] front
);

  logic [1:0]       count_q;
  logic [WIDTH-1:0] slot [3];
  logic [2:0]       load;
  logic [WIDTH-1:0] slot_d [3];
  logic [2:0]       gclk;

  // OCCUPANCY
  // Callers never push into a full buffer unless they pop in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 2'd0;
    end else if (clear) begin
      count_q <= 2'd0;
    end else if (push && !pop) begin
      count_q <= count_q + 2'd1;
    end else if (pop && !push && count_q != 2'd0) begin
      count_q <= count_q - 2'd1;
    end
  end

  // SLOTS
  // A pop shifts the stored entries forward and a push fills the first free slot. A slot that will hold no
  // entry keeps its clock off.
  for (genvar k = 0; k < 3; k++) begin : g_slot
    if (k < 2) begin : g_shift
      assign slot_d[k] = (pop && count_q > 2'(k + 1)) ? slot[k + 1] : push_data;
      assign load[k]   = pop ? (count_q > 2'(k + 1) || (push && count_q == 2'(k + 1))) : (push && count_q == 2'(k));
    end else begin : g_last
      assign slot_d[k] = push_data;
      assign load[k]   = push && count_q == (pop ? 2'd3 : 2'd2);
    end

    fre_clock_gate u_gate (
      .clk     (clk),
      .en      (load[k]),
      .test_en (test_en),
      .gclk    (gclk[k])
    );

    logic [WIDTH-1:0] value_q;

    always_ff @(posedge gclk[k]) begin
      value_q <= slot_d[k];
    end

    assign slot[k] = value_q;
  end

  assign count = count_q;
  assign front = slot[0];

endmodule
