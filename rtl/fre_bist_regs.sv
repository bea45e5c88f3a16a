// BIST control and status data registers with the tck half of the start handshake.
module fre_bist_regs (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tdi,
  input  logic         dr_capture,
  input  logic         dr_shift,
  input  logic         dr_update,
  input  logic         sel_bist_ctrl,
  input  logic         sel_bist_status,
  output logic         bist_tdo,
  output logic         start_req,
  input  logic         start_ack,
  input  logic [143:0] status
);

  // START HANDSHAKE
  logic start_ack_seen;
  logic outstanding;
  logic status_load;

  fre_sync u_start_ack (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (start_ack),
    .q     (start_ack_seen)
  );

  assign outstanding = start_req || start_ack_seen;
  assign status_load = start_req && start_ack_seen;

  // BIST_CTRL
  logic control_bit;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control_bit <= 1'b0;
    end else if (sel_bist_ctrl && dr_capture) begin
      control_bit <= outstanding;
    end else if (sel_bist_ctrl && dr_shift) begin
      control_bit <= tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_req <= 1'b0;
    end else if (status_load) begin
      start_req <= 1'b0;
    end else if (sel_bist_ctrl && dr_update && control_bit && !outstanding) begin
      start_req <= 1'b1;
    end
  end

  // STATUS COPY
  // The tck registers are not on a scan chain, so their clock gates need no test enable.
  logic         copy_clk;
  logic [143:0] status_copy;

  fre_clock_gate u_copy_gate (
    .clk     (tck),
    .en      (status_load),
    .test_en (1'b0),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge trst_n) begin
    if (!trst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status;
    end
  end

  // BIST_STATUS
  logic         status_clk;
  logic [143:0] status_shift;

  fre_clock_gate u_shift_gate (
    .clk     (tck),
    .en      (sel_bist_status && (dr_capture || dr_shift)),
    .test_en (1'b0),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (dr_capture) begin
      status_shift <= status_copy;
    end else begin
      status_shift <= {tdi, status_shift[143:1]};
    end
  end

  assign bist_tdo = sel_bist_ctrl ? control_bit : status_shift[0];

endmodule
