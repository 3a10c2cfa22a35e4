// Reset synchronizer with synchronous assertion and release.
module ctx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_synced;

  ctx_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  assign rst = !rst_n_synced;

endmodule
