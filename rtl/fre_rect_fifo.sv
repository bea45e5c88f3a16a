// Input FIFO for the closed rectangles of one channel, returning credit to the partition.
module fre_rect_fifo
  import fre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              rect_valid,
  input  logic [RECT_W-1:0] rect_data,
  output logic              rect_ready,
  output logic              head_valid,
  output logic [RECT_W-1:0] head_data,
  input  logic              pop,
  output logic              empty
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 3;

  // Both ends register the credit and the partition sends from its own copy, so up to four words
  // can arrive after the credit falls. Credit is therefore given only while four entries are free.
  localparam int CREDIT_LIMIT = DEPTH - 4;

  // INPUT REGISTER
  logic              in_valid;
  logic [RECT_W-1:0] in_data;
  logic              in_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rect_valid;
    end
  end

  fre_clock_gate u_in_gate (
    .clk     (clk),
    .en      (rect_valid),
    .test_en (test_en),
    .gclk    (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_data <= rect_data;
  end

  // STORAGE
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [RECT_W-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              gclk;
    logic [RECT_W-1:0] word;

    fre_clock_gate u_gate (
      .clk     (clk),
      .en      (in_valid && write_ptr == PTR_W'(i)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= in_data;
    end

    assign entry[i] = word;
  end

  assign head_data = entry[read_ptr];

  // POINTERS AND FLAGS
  // The flags are set from compares on the present count, so the late pop only steers a final
  // multiplexer.
  logic [PTR_W:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      head_valid <= 1'b0;
      rect_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (in_valid && !pop) begin
        count      <= count + 1'b1;
        head_valid <= 1'b1;
        rect_ready <= count < (PTR_W + 1)'(CREDIT_LIMIT);
      end else if (pop && !in_valid) begin
        count      <= count - 1'b1;
        head_valid <= count != (PTR_W + 1)'(1);
        rect_ready <= count <= (PTR_W + 1)'(CREDIT_LIMIT + 1);
      end else begin
        rect_ready <= count <= (PTR_W + 1)'(CREDIT_LIMIT);
      end
    end
  end

  assign empty = !in_valid && !head_valid;

  // CHECKS
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && !pop && count == (PTR_W + 1)'(DEPTH)));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
