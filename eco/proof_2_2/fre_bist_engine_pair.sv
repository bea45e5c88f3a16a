// Equivalence harness: fre_bist_engine with the port list of release 2.2, for both releases' sources: release 2.1's has no test_en, which stays unread.
module fre_bist_engine_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        bist_req,
  output logic        bist_ack,
  output logic        bist_result,
  output logic        hold,
  input  logic        held,
  input  logic        drained,
  output logic        clear,
  output logic        la_bist_en,
  output logic        la_bist_men,
  output logic        la_bist_wen,
  output logic        la_bist_ren,
  output logic [7:0]  la_bist_addr,
  output logic [47:0] la_bist_din,
  input  logic [47:0] la_dout,
  output logic        lb_bist_en,
  output logic        lb_bist_men,
  output logic        lb_bist_wen,
  output logic        lb_bist_ren,
  output logic [7:0]  lb_bist_addr,
  output logic [47:0] lb_bist_din,
  input  logic [47:0] lb_dout,
  output logic        qa_bist_en,
  output logic        qa_bist_men,
  output logic        qa_bist_wen,
  output logic        qa_bist_ren,
  output logic [7:0]  qa_bist_addr,
  output logic [31:0] qa_bist_din,
  input  logic [31:0] qa_dout,
  output logic        qb_bist_en,
  output logic        qb_bist_men,
  output logic        qb_bist_wen,
  output logic        qb_bist_ren,
  output logic [7:0]  qb_bist_addr,
  output logic [31:0] qb_bist_din,
  input  logic [31:0] qb_dout
);

  fre_bist_engine u_dut (.*);

endmodule
