// Enable flops of the four bank regions and the crossbar region.
module ctx_clock_enables
  import ctx_pkg::*;
(
  input  logic             clk,                  // ungated clk_core
  input  logic             rst,
  input  logic             init_busy,

  input  logic             ingress_not_empty,
  input  logic             ingress_out_valid,
  input  logic [1:0]       ingress_out_bank,

  input  logic [BANKS-1:0] bank_request,         // read or write request registered in the centre
  input  logic [BANKS-1:0] bank_busy,
  input  logic [BANKS-1:0] buffer_bank_pending,
  input  logic [BANKS-1:0] wait_bank,

  input  logic             table_busy,
  input  logic             park_busy,
  input  logic             buffer_busy,
  input  logic             save_busy,
  input  logic             restore_busy,
  input  logic             lane_port_busy,
  input  logic             completion_busy,
  input  logic             egress_pending,

  output logic [BANKS-1:0] enable_bank,
  output logic             enable_xbar,
  output logic             enable_xbar_next
);

  logic [BANKS-1:0] enable_bank_next;

  // BANK TERMS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      enable_bank_next[b] = (ingress_out_valid && ingress_out_bank == 2'(b))
        || bank_request[b]
        || bank_busy[b]
        || buffer_bank_pending[b]
        || wait_bank[b]
        || init_busy;
    end
  end

  // CROSSBAR TERMS
  assign enable_xbar_next = ingress_not_empty
    || ingress_out_valid
    || table_busy
    || park_busy
    || buffer_busy
    || save_busy
    || restore_busy
    || lane_port_busy
    || completion_busy
    || |bank_busy
    || egress_pending
    || init_busy;

  // ENABLE FLOPS
  // Every gate stays open during reset so that the synchronous reset reaches
  // each gated flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_bank <= '1;
      enable_xbar <= 1'b1;
    end
    else begin
      enable_bank <= enable_bank_next;
      enable_xbar <= enable_xbar_next;
    end
  end

endmodule
