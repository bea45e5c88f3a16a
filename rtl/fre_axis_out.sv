// AXI4-Stream output register with the stream counter events.
module fre_axis_out
  import fre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                in_valid,
  input  logic [STREAM_W-1:0] in_data,
  output logic                in_ready,
  output logic                m_axis_tvalid,
  output logic [STREAM_W-1:0] m_axis_tdata,
  input  logic                m_axis_tready,
  output logic                stat_word_sent,
  output logic                stat_stall
);

  logic load;
  logic data_gclk;

  assign in_ready = !m_axis_tvalid || m_axis_tready;
  assign load     = in_valid && in_ready;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (in_ready) begin
      m_axis_tvalid <= in_valid;
    end
  end

  fre_clock_gate u_data_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    m_axis_tdata <= in_data;
  end

  // COUNTER EVENTS
  // Registered, so the late m_axis_tready reaches no counter logic in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_word_sent <= 1'b0;
      stat_stall     <= 1'b0;
    end else begin
      stat_word_sent <= m_axis_tvalid && m_axis_tready;
      stat_stall     <= m_axis_tvalid && !m_axis_tready;
    end
  end

endmodule
