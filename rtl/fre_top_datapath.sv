// Top datapath from the four channels' rectangle ports to the stream output.
module fre_top_datapath
  import fre_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_en,
  input  logic                             bank_hold,      // bank BIST enabled
  input  logic [CHANNELS-1:0]              rect_valid,
  input  logic [CHANNELS-1:0][RECT_W-1:0]  rect_data,
  output logic [CHANNELS-1:0]              rect_ready,
  output logic                             bank0_men,
  output logic                             bank0_wen,
  output logic                             bank0_ren,
  output logic [8:0]                       bank0_addr,
  output logic [63:0]                      bank0_din,
  input  logic [63:0]                      bank0_dout,
  output logic                             bank1_men,
  output logic                             bank1_wen,
  output logic                             bank1_ren,
  output logic [8:0]                       bank1_addr,
  output logic [63:0]                      bank1_din,
  input  logic [63:0]                      bank1_dout,
  output logic                             m_axis_tvalid,
  output logic [STREAM_W-1:0]              m_axis_tdata,
  input  logic                             m_axis_tready,
  output logic                             top_idle,
  output logic                             stat_word_sent,
  output logic                             stat_stall
);

  localparam int CHANNEL_W = $clog2(CHANNELS);

  // INPUT FIFOS
  logic [CHANNELS-1:0]             head_valid;
  logic [CHANNELS-1:0][RECT_W-1:0] head_data;
  logic [CHANNELS-1:0]             pop;
  logic [CHANNELS-1:0]             fifo_empty;

  for (genvar n = 0; n < CHANNELS; n++) begin : g_fifo
    fre_rect_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_en    (test_en),
      .rect_valid (rect_valid[n]),
      .rect_data  (rect_data[n]),
      .rect_ready (rect_ready[n]),
      .head_valid (head_valid[n]),
      .head_data  (head_data[n]),
      .pop        (pop[n]),
      .empty      (fifo_empty[n])
    );
  end

  // ARBITER
  logic                 queue_in_ready;
  logic                 grant_valid;
  logic [CHANNEL_W-1:0] grant_index;
  logic [STREAM_W-1:0]  grant_word;

  fre_arbiter #(
    .N (CHANNELS)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_valid),
    .enable      (queue_in_ready),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  always_comb begin
    pop = '0;
    pop[grant_index] = grant_valid;
  end

  assign grant_word = {grant_index, head_data[grant_index]};

  // QUEUE
  logic                queue_out_valid;
  logic [STREAM_W-1:0] queue_out_data;
  logic                queue_out_ready;
  logic                queue_idle;

  fre_rect_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .hold       (bank_hold),
    .in_valid   (grant_valid),
    .in_data    (grant_word),
    .in_ready   (queue_in_ready),
    .out_valid  (queue_out_valid),
    .out_data   (queue_out_data),
    .out_ready  (queue_out_ready),
    .bank0_men  (bank0_men),
    .bank0_wen  (bank0_wen),
    .bank0_ren  (bank0_ren),
    .bank0_addr (bank0_addr),
    .bank0_din  (bank0_din),
    .bank0_dout (bank0_dout),
    .bank1_men  (bank1_men),
    .bank1_wen  (bank1_wen),
    .bank1_ren  (bank1_ren),
    .bank1_addr (bank1_addr),
    .bank1_din  (bank1_din),
    .bank1_dout (bank1_dout),
    .idle       (queue_idle)
  );

  // STREAM OUTPUT
  fre_axis_out u_axis_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .in_valid       (queue_out_valid),
    .in_data        (queue_out_data),
    .in_ready       (queue_out_ready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tready  (m_axis_tready),
    .stat_word_sent (stat_word_sent),
    .stat_stall     (stat_stall)
  );

  assign top_idle = &fifo_empty && queue_idle && !m_axis_tvalid;

endmodule
