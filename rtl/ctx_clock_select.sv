// Test clock select that passes clk_scan in test mode.
module ctx_clock_select (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk
);

  logic functional_mode;

  // Kit cells rather than a behavioural mux: synthesis would otherwise add a
  // consensus term that lets both clocks reach the tree under case analysis.
  INVx1_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (clk_scan),
    .B1 (functional_mode),
    .B2 (clk_functional),
    .Y  (clk)
  );

endmodule
