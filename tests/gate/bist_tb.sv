`timescale 1ns / 1ps

module bist_tb;

  // The clk period in ns: 8.695 (115 MHz) unless the run defines CLK_PERIOD_NS, as the 125 MHz grade's does.
`ifdef CLK_PERIOD_NS
  localparam realtime CLK_PERIOD = `CLK_PERIOD_NS * 1ns;
`else
  localparam realtime CLK_PERIOD = 8.695ns;     // 115 MHz
`endif
  localparam realtime RING_HALF = 16.6665ns;    // 30 MHz
  localparam int MACROS = 14;
  localparam int STATUS_BITS = 144;
  localparam int IDLE_CYCLES = 10357;
  localparam int IDLE_TOLERANCE = 64;
  localparam int POLL_LIMIT = 70000;            // clk cycles, beyond the design's own 65,536

  // DESIGN
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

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
    .m_axis_tready   (1'b1),
    .ring_clk        (ring_clk),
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
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        ()
  );

  `include "tap.svh"

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // EXPECTED RESULT
  // Without +expect_macro every macro must pass. With it, only that macro fails, at +expect_address.
  int expect_macro;
  int expect_address;

  initial begin
    realtime started;
    realtime capture;
    logic [255:0] captured;
    logic [STATUS_BITS-1:0] status;
    int cycles;
    int failures;
    bit macro_fail;
    int address;

    failures = 0;
    expect_macro = -1;
    expect_address = 0;
    void'($value$plusargs("expect_macro=%d", expect_macro));
    void'($value$plusargs("expect_address=%d", expect_address));

    // RESET
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    tap_reset();
    repeat (8) @(posedge ring_clk);

    // START
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 256'd1, captured);
    started = $realtime - TCK_HALF;
    $display("BIST started at %0.1f ns", started);

    // POLL
    // BIST_CTRL captures 1 while the request is outstanding. Its capture edge is the third of a DR scan.
    do begin
      capture = $realtime + 5 * TCK_HALF;
      tap_dr(1, 256'd0, captured);
      cycles = int'((capture - started) / CLK_PERIOD);
      if (cycles > POLL_LIMIT) $fatal(1, "BIST still outstanding after %0d clk cycles", cycles);
    end while (captured[0] !== 1'b0);
    $display("BIST_CTRL read 0 after %0d clk cycles", cycles);

    // STATUS
    tap_ir(IR_BIST_STATUS);
    tap_dr(STATUS_BITS, 256'd0, captured);
    status = captured[STATUS_BITS-1:0];
    $display("BIST_STATUS done %b refused %b aborted %b fail %b", status[0], status[1], status[2], status[3]);

    if (status[2:0] !== 3'b001) begin
      $error("BIST_STATUS reads done %b, refused %b, aborted %b", status[0], status[1], status[2]);
      failures++;
    end
    if (status[3] !== (expect_macro >= 0)) begin
      $error("BIST_STATUS fail bit reads %b", status[3]);
      failures++;
    end

    $display("macro  result  first failing address");
    for (int m = 0; m < MACROS; m++) begin
      macro_fail = status[4 + 10 * m];
      address = status[5 + 10 * m +: 9];
      $display("%5d  %s    %0d", m, macro_fail ? "fail" : "pass", address);
      if ($isunknown(status[4 + 10 * m +: 10])) begin
        $error("macro %0d: unknown status bits %b", m, status[4 + 10 * m +: 10]);
        failures++;
      end else if (macro_fail != (m == expect_macro) || address != (m == expect_macro ? expect_address : 0)) begin
        $error("macro %0d reads %s at address %0d", m, macro_fail ? "fail" : "pass", address);
        failures++;
      end
    end

    // DURATION
    // From an idle design BIST takes IDLE_CYCLES, and the poll finds its end to within one DR scan.
    if (cycles < IDLE_CYCLES - IDLE_TOLERANCE || cycles > IDLE_CYCLES + IDLE_TOLERANCE) begin
      $error("BIST took %0d clk cycles, not %0d", cycles, IDLE_CYCLES);
      failures++;
    end

    if (failures != 0) $fatal(1, "BIST FAIL");
    $display("BIST PASS: %0.1f us simulated", $realtime / 1000.0);
    $finish;
  end

endmodule
