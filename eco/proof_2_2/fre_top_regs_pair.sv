// Equivalence harness: fre_top_regs with the port list of release 2.2, for both releases' sources: release 2.1's has no test_en, which stays unread.
module fre_top_regs_pair (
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
  input  logic       idle,
  input  logic       queue_full,
  input  logic       stat_word_sent,
  input  logic       stat_stall,
  input  logic       test_en
);

  fre_top_regs u_dut (.*);

endmodule
