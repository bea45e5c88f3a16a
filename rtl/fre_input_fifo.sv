// Fail input port register and four-word skid FIFO behind a registered ready.
module fre_input_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_en,
  input  logic        stop,              // keep ready low
  input  logic        fail_valid,
  output logic        fail_ready,
  input  logic [63:0] fail_data,
  input  logic [13:0] fail_row,
  input  logic        fail_row_start,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [13:0] head_row,
  output logic        head_row_start,
  input  logic        head_pop,
  output logic        empty
);

  localparam int DEPTH  = 4;
  localparam int WORD_W = 64 + 14 + 1;

  logic              port_valid;
  logic [WORD_W-1:0] port_word;
  logic [WORD_W-1:0] store [DEPTH];
  logic [1:0]        write_ptr;
  logic [1:0]        read_ptr;
  logic [2:0]        count;
  logic              started;
  logic              accept;
  logic              store_empty;
  logic              bypass_pop;
  logic              store_push;
  logic              store_pop;
  logic [WORD_W-1:0] head_word;
  logic              port_gclk;

  assign accept      = fail_valid & fail_ready;
  assign store_empty = (count == 3'd0);

  // PORT REGISTER
  fre_clock_gate u_port_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_word <= {fail_row_start, fail_row, fail_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept & !clear;
    end
  end

  // SKID STORAGE
  // The port word goes straight to the head while the storage is empty, so an idle channel loses no cycle.
  assign bypass_pop = head_pop & store_empty;
  assign store_push = port_valid & !bypass_pop;
  assign store_pop  = head_pop & !store_empty;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_gclk;

    fre_clock_gate u_gate (
      .clk     (clk),
      .en      (store_push & (write_ptr == 2'(i))),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    logic [WORD_W-1:0] word;

    always_ff @(posedge entry_gclk) begin
      word <= port_word;
    end

    assign store[i] = word;
  end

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
      if (store_push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (store_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(store_push) - 3'(store_pop);
    end
  end

  // HEAD
  assign head_word      = store_empty ? port_word : store[read_ptr];
  assign head_valid     = port_valid | !store_empty;
  assign head_data      = head_word[63:0];
  assign head_row       = head_word[77:64];
  assign head_row_start = head_word[78];
  assign empty          = !head_valid;

  // READY
  // Ready for the next cycle needs two free entries with the port word counted, because one word can
  // already be on its way in while this register still shows high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      fail_ready <= 1'b0;
    end else begin
      started    <= 1'b1;
      fail_ready <= started & !stop & !clear & (count + 3'(port_valid) <= 3'd2);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) store_push |-> (count < 3'(DEPTH)));

endmodule
