// Test-mode select of a reset, as one kit mux cell that synthesis and layout keep whole.
module fre_test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic selected
);

  // A mux built from gates may carry a consensus term, through which the test input still reaches the output
  // with the select held at 0, so the mode's case analysis would no longer cut it.
  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (test),
    .S  (test_mode),
    .X  (selected)
  );

endmodule
