// Clock root mux

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic root_clk
);

  // select the shift clock in test mode
  assign root_clk = test_mode ? test_clk : functional_clk;

endmodule
