`timescale 1ns / 10ps

module scan_tb;

`ifdef TOP_LEVEL
  localparam int PORTS = 12;
`else
  localparam int PORTS = 3;
`endif
  localparam realtime SHIFT_HALF = 20ns;   // 25 MHz
  localparam int MARGIN = 32;
  localparam int ORDER_CYCLES = 16;
  localparam int REPORT_LIMIT = 8;

  // DESIGN
  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             ring_rst_n = 1'b1;
  logic             scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;
  logic             tck = 1'b0;
  logic             trst_n = 1'b1;
  logic             tms = 1'b1;
  logic             tdi = 1'b0;
  wire              tdo;

`ifdef TOP_LEVEL
  swingle_fre dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fail0_valid     (1'b0),
    .fail0_ready     (),
    .fail0_data      (64'd0),
    .fail0_row       (14'd0),
    .fail0_row_start (1'b0),
    .fail1_valid     (1'b0),
    .fail1_ready     (),
    .fail1_data      (64'd0),
    .fail1_row       (14'd0),
    .fail1_row_start (1'b0),
    .fail2_valid     (1'b0),
    .fail2_ready     (),
    .fail2_data      (64'd0),
    .fail2_row       (14'd0),
    .fail2_row_start (1'b0),
    .fail3_valid     (1'b0),
    .fail3_ready     (),
    .fail3_data      (64'd0),
    .fail3_row       (14'd0),
    .fail3_row_start (1'b0),
    .m_axis_tvalid   (),
    .m_axis_tdata    (),
    .m_axis_tready   (1'b0),
    .ring_clk        (clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  logic test_mode = 1'b0;

  assign tdo = 1'b0;

  fre_channel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (ring_rst_n),
    .fail_valid     (1'b0),
    .fail_ready     (),
    .fail_data      (64'd0),
    .fail_row       (14'd0),
    .fail_row_start (1'b0),
    .rect_valid     (),
    .rect_ready     (1'b0),
    .rect_data      (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .bist_req       (1'b0),
    .bist_ack       (),
    .bist_result    (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  `include "tap.svh"

  // CHAINS AND PATTERNS
  // Each chain gets a random block, a run of zeros, a single one and zeros again. The run of zeros is longer
  // than any chain, so the shift count at which the one appears is the chain's length.
  int chains;
  int length [PORTS];
  int longest;
  int random_end;
  int one_at;
  int cycles;
  bit pattern [PORTS][];
  logic seen [PORTS][];
  int order_checks;
  int order_errors;
  int seed = 1;

  function automatic bit expected_bit(input int chain, input int at);
    if (at < 0 || at >= pattern[chain].size()) return 1'b0;
    return pattern[chain][at];
  endfunction

  // Flop at position (1 is next to scan_in) of a chain, read after t shift edges.
  function automatic void order_flop(input int chain, input int position, input int t, input logic value);
    logic expected;
    expected = expected_bit(chain, t - position);
    order_checks++;
    if (value !== expected) begin
      if (order_errors < REPORT_LIMIT)
        $display("chain %0d position %0d holds %b after %0d shifts, expected %b", chain, position, value, t,
                 expected);
      order_errors++;
    end
  endfunction

  `include "chain_order.svh"

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains != PORTS) begin
      $fatal(1, "+chains must give %0d chains", PORTS);
    end
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int k = 0; k < chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "+length%0d is missing", k);
      end
      if (length[k] > longest) longest = length[k];
    end
    random_end = longest + MARGIN;
    one_at = 2 * random_end;
    cycles = one_at + 1 + longest + MARGIN;

    process::self().srandom(seed);
    for (int k = 0; k < chains; k++) begin
      pattern[k] = new[one_at + 1];
      for (int i = 0; i < random_end; i++) pattern[k][i] = $urandom_range(1);
      pattern[k][one_at] = 1'b1;
      seen[k] = new[cycles];
    end
  end

  // SHIFT
  // Each flop is read where the hand-off places it, at ORDER_CYCLES shift counts once every chain holds random
  // bits. Two swapped flops go unseen only where their bits agree at all of them, one chance in 65,536 for a
  // given seed.
  task automatic shift();
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < chains; k++) begin
        seen[k][t] = scan_out[k];
        scan_in[k] = expected_bit(k, t);
      end
      if (t >= longest && t < longest + ORDER_CYCLES) check_order(t);
      #(SHIFT_HALF);
      clk = 1'b1;
      #(SHIFT_HALF);
      clk = 1'b0;
    end
  endtask

  // CHECK
  int failures;

  task automatic check_chain(input int k);
    int mismatches;
    int first;
    int one_seen;
    mismatches = 0;
    first = -1;
    one_seen = -1;
    for (int t = length[k]; t < cycles; t++) begin
      if (seen[k][t] !== expected_bit(k, t - length[k])) begin
        if (first < 0) first = t;
        mismatches++;
      end
    end
    for (int t = one_at; t < cycles; t++) begin
      if (seen[k][t] === 1'b1) one_seen = t - one_at;
    end
    if (one_seen < 0) begin
      $display("chain %0d: %0d flops in the hand-off, the one never seen, %0d mismatches", k, length[k], mismatches);
    end else begin
      $display("chain %0d: %0d flops in the hand-off, the one seen after %0d shifts, %0d mismatches", k, length[k],
               one_seen, mismatches);
    end
    if (mismatches != 0 || one_seen != length[k]) begin
      $error("chain %0d does not shift through %0d flops (first mismatch after %0d shifts)", k, length[k], first);
      failures++;
    end
  endtask

  initial begin
    realtime started;
    #1;
    started = $realtime;

    // TEST MODE
`ifdef TOP_LEVEL
    tap_reset();
    tap_ir(IR_SCAN_MODE);
    tms = 1'b0;
`else
    test_mode = 1'b1;
`endif
    scan_en = 1'b1;
    #(2 * SHIFT_HALF);

    shift();

    failures = 0;
    for (int k = 0; k < chains; k++) check_chain(k);
    $display("order: %0d flop reads at %0d shift counts, %0d errors", order_checks, ORDER_CYCLES, order_errors);
    if (order_errors != 0) begin
      $error("%0d flop reads disagree with the order in the hand-off", order_errors);
      failures++;
    end
    $display("%0d shift cycles at 25 MHz, %0.1f us simulated", cycles, ($realtime - started) / 1000.0);
    if (failures != 0) $fatal(1, "SCAN FAIL");
    $display("SCAN PASS: %0d chains", chains);
    $finish;
  end

endmodule
