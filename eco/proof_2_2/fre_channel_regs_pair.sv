// Equivalence harness: fre_channel_regs with the port list of release 2.2, for both releases' sources: release 2.1's has no test_en, which stays unread.
module fre_channel_regs_pair (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       clk_reset_ring,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_reset_clk,
  output logic       capture_en,
  output logic       flush_req,
  output logic       flush_end_row,
  input  logic       flush_ack,
  input  logic       stat_dropped,
  input  logic       stat_lane_stall,
  input  logic       stat_rect_closed,
  input  logic       stat_full_row,
  input  logic       stat_flush_done,
  input  logic       idle,
  input  logic       test_en
);

  fre_channel_regs u_dut (.*);

endmodule
