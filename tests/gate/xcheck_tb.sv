`timescale 1ns / 1ps

module xcheck_tb;

  // The clk period in ns: 8.695 (115 MHz) unless the run defines CLK_PERIOD_NS, as the 125 MHz grade's does.
`ifdef CLK_PERIOD_NS
  localparam realtime CLK_HALF = `CLK_PERIOD_NS * 0.5ns;
`else
  localparam realtime CLK_HALF = 4.3475ns;      // 115 MHz
`endif
  localparam realtime RING_HALF = 16.6665ns;    // 30 MHz
  localparam realtime TCK_HALF = 33.333ns;      // 15 MHz
  localparam int RING_CYCLES_AFTER = 64;
  localparam int REPORT_LIMIT = 10;

  // DESIGN
  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic       trst_n = 1'b1;
  logic [3:0] fail_ready;
  logic       m_axis_tvalid;
  logic       ring_out_valid;
  logic       tdo;

  swingle_fre dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fail0_valid     (1'b0),
    .fail0_ready     (fail_ready[0]),
    .fail0_data      (64'd0),
    .fail0_row       (14'd0),
    .fail0_row_start (1'b0),
    .fail1_valid     (1'b0),
    .fail1_ready     (fail_ready[1]),
    .fail1_data      (64'd0),
    .fail1_row       (14'd0),
    .fail1_row_start (1'b0),
    .fail2_valid     (1'b0),
    .fail2_ready     (fail_ready[2]),
    .fail2_data      (64'd0),
    .fail2_row       (14'd0),
    .fail2_row_start (1'b0),
    .fail3_valid     (1'b0),
    .fail3_ready     (fail_ready[3]),
    .fail3_data      (64'd0),
    .fail3_row       (14'd0),
    .fail3_row_start (1'b0),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tdata    (),
    .m_axis_tready   (1'b0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (1'b1),
    .tdi             (1'b0),
    .tdo             (tdo),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        ()
  );

  // CLOCKS
  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(TCK_HALF) tck = ~tck;

  // CONTROL OUTPUTS
  // The stream sink stays not ready, so a stream register without its reset would hold its unknown value
  // rather than load a known one from the empty queue.
  localparam int OUTPUTS = 15;
  logic [OUTPUTS-1:0] control;
  string names [OUTPUTS] = '{"fail0_ready", "fail1_ready", "fail2_ready", "fail3_ready", "m_axis_tvalid",
                             "ring_out_valid", "tdo",
                             "u_channel0.rect_valid", "u_channel1.rect_valid", "u_channel2.rect_valid",
                             "u_channel3.rect_valid",
                             "u_channel0.bist_ack", "u_channel1.bist_ack", "u_channel2.bist_ack",
                             "u_channel3.bist_ack"};

  assign control = {dut.u_channel3.bist_ack, dut.u_channel2.bist_ack, dut.u_channel1.bist_ack,
                    dut.u_channel0.bist_ack,
                    dut.u_channel3.rect_valid, dut.u_channel2.rect_valid, dut.u_channel1.rect_valid,
                    dut.u_channel0.rect_valid,
                    tdo, ring_out_valid, m_axis_tvalid, fail_ready};

  int failures;
  int unknown_reads;
  bit watching;

  always @(negedge clk) begin
    if (watching) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown_reads < REPORT_LIMIT) $display("%0.1f ns: %s is %b", $realtime, names[i], control[i]);
          unknown_reads++;
        end
      end
    end
  end

  // READY AFTER RESET
  int edges_after_release;
  int ready_edge;

  always @(posedge clk) begin
    if (rst_n) begin
      edges_after_release++;
      #1;
      if (ready_edge < 0 && fail_ready === 4'hF) ready_edge = edges_after_release;
    end
  end

  initial begin
    realtime released;
    failures = 0;
    unknown_reads = 0;
    watching = 1'b0;
    edges_after_release = 0;
    ready_edge = -1;

    // ASSERTION
    // Every reset falls together from an all-unknown start and is held for at least its minimum length.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #1;
    if (fail_ready !== 4'h0 || m_axis_tvalid !== 1'b0) begin
      $error("fail_ready %b and m_axis_tvalid %b are not low from the assertion of rst_n", fail_ready,
             m_axis_tvalid);
      failures++;
    end

    // RELEASE
    // trst_n after four clk periods with TMS high, rst_n and ring_rst_n after four ring_clk periods, rst_n
    // 2 ns after a clk edge.
    repeat (4) @(posedge clk);
    #2;
    trst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    released = $realtime;
    $display("resets released at %0.1f ns", released);

    watching = 1'b1;
    repeat (RING_CYCLES_AFTER) @(posedge ring_clk);

    // VERDICT
    $display("%0d control outputs read at every clk cycle for %0d ring_clk cycles after the release", OUTPUTS,
             RING_CYCLES_AFTER);
    if (unknown_reads != 0) begin
      $error("%0d reads of a control output were unknown after reset", unknown_reads);
      failures++;
    end
    if (ready_edge != 4) begin
      $error("fail<n>_ready read high first after clk edge %0d of the release, not the fourth", ready_edge);
      failures++;
    end else begin
      $display("fail<n>_ready high after the fourth clk edge of the release");
    end
    if (failures != 0) $fatal(1, "XCHECK FAIL");
    $display("XCHECK PASS: %0.1f ns simulated", $realtime);
    $finish;
  end

endmodule
