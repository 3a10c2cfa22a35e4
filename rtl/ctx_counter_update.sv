// Packet and byte count update applied to every restored context.
module ctx_counter_update
  import ctx_pkg::*;
(
  input  logic [CTX_W-1:0] ctx_in,
  input  logic [LEN_W-1:0] length,
  input  logic             first,
  output logic [CTX_W-1:0] ctx_out
);

  localparam int PKT_W = X_PKT_HI - X_PKT_LO + 1;
  localparam int BYTES_W = X_BYTES_HI - X_BYTES_LO + 1;

  logic [PKT_W-1:0]   packets;
  logic [BYTES_W-1:0] bytes;
  logic [CTX_W-1:0]   updated;
  logic [CTX_W-1:0]   fresh;

  // SUMS
  assign packets = ctx_in[X_PKT_HI:X_PKT_LO] + PKT_W'(1);
  assign bytes = ctx_in[X_BYTES_HI:X_BYTES_LO] + BYTES_W'(length);

  assign updated = {ctx_in[CTX_W-1:X_PKT_HI+1], packets, bytes};

  // FIRST PACKET
  // The first flag selects after the adders rather than clearing their
  // inputs, so its fanout stays off the carry chain.
  assign fresh = {{(CTX_W-X_PKT_HI-1){1'b0}}, PKT_W'(1), BYTES_W'(length)};

  assign ctx_out = first ? fresh : updated;

endmodule
