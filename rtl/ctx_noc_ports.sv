// NoC handshakes and the core reset sequencing between the two clock domains.
module ctx_noc_ports
  import ctx_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_noc,
  input  logic        rst_noc,

  // FIFO CONTROL, CORE SIDE
  output logic        core_flush,
  output logic        core_clear,

  // FIFO CONTROL, NOC SIDE
  output logic        noc_flush,
  output logic        noc_clear,
  output logic        ingress_hold,

  // EGRESS FIFO READ SIDE
  input  logic        egress_valid,
  input  logic [63:0] egress_data,
  output logic        egress_ready,

  // COMPLETION PORT
  output logic        noc_cpl_valid,
  output logic [63:0] noc_cpl_data,
  input  logic        noc_cpl_ready
);

  logic        flush_request;
  logic        flush_acknowledge;
  logic        acknowledge_core;
  logic        core_reset_noc;

  logic        cpl_held;
  logic        cpl_held_next;
  logic        cpl_valid_flop;
  logic [63:0] cpl_data_flop;
  logic        cpl_taken;
  logic        cpl_load;
  logic        cpl_stale;          // offered before the latest core reset
  logic        reset_cpl_taken;
  logic        awaiting_reset_cpl;
  logic        awaiting_reset_cpl_next;

  // FLUSH REQUEST, CORE DOMAIN
  // The request is held until the NoC side acknowledges it, so that a core
  // reset of a single clk_core cycle still reaches the slower NoC domain.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      flush_request <= 1'b1;
    end
    else if (acknowledge_core) begin
      flush_request <= 1'b0;
    end
  end

  ctx_sync u_acknowledge_sync (
    .clk (clk_core),
    .d   (flush_acknowledge),
    .q   (acknowledge_core)
  );

  assign core_flush = flush_request || acknowledge_core;
  assign core_clear = acknowledge_core;

  // FLUSH, NOC DOMAIN
  ctx_sync u_core_reset_sync (
    .clk (clk_noc),
    .d   (flush_request),
    .q   (core_reset_noc)
  );

  always_ff @(posedge clk_noc) begin
    flush_acknowledge <= core_reset_noc;
  end

  assign noc_flush = core_reset_noc || flush_acknowledge;
  assign noc_clear = flush_acknowledge;

  // COMPLETION OUTPUT REGISTER
  assign cpl_taken = cpl_valid_flop && noc_cpl_ready;
  assign egress_ready = !cpl_held || cpl_taken;
  assign cpl_load = egress_valid && egress_ready;
  assign cpl_held_next = cpl_load || (cpl_held && !cpl_taken);

  // A completion on offer survives a core reset and a NoC reset alone. Only
  // both resets together drop it, which also clears it at power-up.
  always_ff @(posedge clk_noc) begin
    if (rst_noc && noc_flush) begin
      cpl_held <= 1'b0;
    end
    else begin
      cpl_held <= cpl_held_next;
    end
    if (rst_noc) begin
      cpl_valid_flop <= 1'b0;
    end
    else begin
      cpl_valid_flop <= cpl_held_next;
    end
    if (cpl_load) begin
      cpl_data_flop <= egress_data;
    end
  end

  assign noc_cpl_valid = cpl_valid_flop;
  assign noc_cpl_data = cpl_data_flop;

  // RESET COMPLETION TRACKING
  // A reset completion still on offer from an earlier core reset is marked
  // stale, so that only the completion of the latest reset reopens the
  // descriptor stream.
  assign reset_cpl_taken = cpl_taken && !cpl_stale && cpl_data_flop[C_KIND_HI:C_KIND_LO] == CPL_RESET;
  assign awaiting_reset_cpl_next = noc_flush || (awaiting_reset_cpl && !reset_cpl_taken);

  always_ff @(posedge clk_noc) begin
    if (noc_flush) begin
      cpl_stale <= cpl_held && !cpl_taken;
    end
    else if (cpl_taken) begin
      cpl_stale <= 1'b0;
    end
    awaiting_reset_cpl <= awaiting_reset_cpl_next;
  end

  assign ingress_hold = rst_noc || awaiting_reset_cpl_next;

endmodule
