// Interval FIFO that takes several packed entries a cycle and drains one.
module fre_compact_fifo #(
  parameter int SLOTS   = 5,
  parameter int DEPTH   = 16,
  parameter int WIDTH   = 22,
  parameter int COUNT_W = $clog2(SLOTS + 1),
  parameter int FREE_W  = $clog2(DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        test_en,
  input  logic [COUNT_W-1:0]          push_count,
  input  logic [SLOTS-1:0][WIDTH-1:0] push_data,
  output logic [FREE_W-1:0]           free,
  output logic                        out_valid,
  output logic [WIDTH-1:0]            out_data,
  input  logic                        out_ready,
  output logic                        empty
);

  // DEPTH must be a power of two, because the pointers wrap by overflow.
  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0]  store [DEPTH];
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [FREE_W-1:0] count;
  logic              pop;

  // WRITE
  // Entry e takes slot (e - write_ptr), so the packed slots land in consecutive entries.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [PTR_W-1:0] slot;
    logic             write;
    logic [WIDTH-1:0] entry_in;
    logic             entry_gclk;

    assign slot  = PTR_W'(e) - write_ptr;
    assign write = (FREE_W'(slot) < FREE_W'(push_count));

    always_comb begin
      entry_in = '0;
      for (int t = 0; t < SLOTS; t++) begin
        if (slot == PTR_W'(t)) begin
          entry_in = push_data[t];
        end
      end
    end

    fre_clock_gate u_gate (
      .clk     (clk),
      .en      (write),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_gclk) begin
      word <= entry_in;
    end

    assign store[e] = word;
  end

  // POINTERS
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push_count);
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count + FREE_W'(push_count) - FREE_W'(pop);
    end
  end

  // READ
  assign out_valid = (count != '0);
  assign out_data  = store[read_ptr];
  assign empty     = (count == '0);
  assign free      = FREE_W'(DEPTH) - count;

  assert property (@(posedge clk) disable iff (!rst_n) FREE_W'(push_count) <= free);

endmodule
