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

  logic        head_valid;         // offered on the completion port
  logic        head_valid_next;
  logic [63:0] head_data;
  logic        head_stale;         // held since before the latest core reset
  logic        spare_valid;
  logic        spare_valid_next;
  logic [63:0] spare_data;
  logic        cpl_valid_flop;
  logic        cpl_taken;
  logic        cpl_load;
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

  // COMPLETION OUTPUT STAGE
  // A head register drives the port and a spare register behind it takes the
  // next completion, so noc_cpl_ready only selects between registers and the
  // egress FIFO is read on the stage's own state. Both registers load storage
  // data only with the synchronized valid, which keeps the crossing
  // qualified. The spare counts as FIFO content and is dropped by a core
  // reset, while the head is on offer and is kept.
  assign cpl_taken = cpl_valid_flop && noc_cpl_ready;
  assign egress_ready = !spare_valid;
  assign cpl_load = egress_valid && egress_ready;
  assign head_valid_next = cpl_taken ? (spare_valid && !noc_flush) || cpl_load : head_valid || cpl_load;
  assign spare_valid_next = !noc_flush && !cpl_taken && (spare_valid || (head_valid && cpl_load));

  // The head survives a core reset and a NoC reset alone. Only both resets
  // together drop it, which also clears the stage at power-up.
  always_ff @(posedge clk_noc) begin
    if (rst_noc && noc_flush) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
    if (rst_noc) begin
      cpl_valid_flop <= 1'b0;
    end
    else begin
      cpl_valid_flop <= head_valid_next;
    end
    if ((cpl_taken && spare_valid) || (cpl_load && (cpl_taken || !head_valid))) begin
      head_data <= spare_valid ? spare_data : egress_data;
    end
    if (cpl_load && head_valid) begin
      spare_data <= egress_data;
    end
  end

  assign noc_cpl_valid = cpl_valid_flop;
  assign noc_cpl_data = head_data;

  // RESET COMPLETION TRACKING
  // A completion on offer when a core reset arrives is marked stale, so that
  // only the reset completion of the latest reset reopens the descriptor
  // stream. No completion is loaded during the flush.
  assign reset_cpl_taken = cpl_taken && !head_stale && head_data[C_KIND_HI:C_KIND_LO] == CPL_RESET;
  assign awaiting_reset_cpl_next = noc_flush || (awaiting_reset_cpl && !reset_cpl_taken);

  always_ff @(posedge clk_noc) begin
    if (noc_flush) begin
      head_stale <= head_valid_next;
    end
    else if (cpl_taken) begin
      head_stale <= 1'b0;
    end
    awaiting_reset_cpl <= awaiting_reset_cpl_next;
  end

  assign ingress_hold = rst_noc || awaiting_reset_cpl_next;

endmodule
