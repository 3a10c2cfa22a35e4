// Test clock select that passes clk_scan in test mode.
module ctx_clock_select (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk
);

  // test_mode is static in both modes, so the select never switches under a running clock
  assign clk = test_mode ? clk_scan : clk_functional;

endmodule
