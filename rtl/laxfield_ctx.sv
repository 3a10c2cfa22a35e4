// Laxfield-CTX flow-context save and restore unit.
module laxfield_ctx
  import ctx_pkg::*;
#(
  parameter int FWD_DEPTH = 4
) (
  input  logic                 clk_core,
  input  logic                 clk_noc,
  input  logic                 clk_scan,
  input  logic                 rst_core_n,
  input  logic                 rst_noc_n,
  input  logic                 noc_desc_valid,
  output logic                 noc_desc_ready,
  input  logic [63:0]          noc_desc_data,
  output logic                 noc_cpl_valid,
  input  logic                 noc_cpl_ready,
  output logic [63:0]          noc_cpl_data,
  output logic [LANES-1:0]     lane_restore_valid,
  input  logic [LANES-1:0]     lane_restore_ready,
  output logic [LANES*128-1:0] lane_restore_data,
  input  logic [LANES-1:0]     lane_save_valid,
  output logic [LANES-1:0]     lane_save_ready,
  input  logic [LANES*128-1:0] lane_save_data,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,
  input  logic                 scan_en,
  input  logic                 test_mode
);

  // CLOCKS AND RESETS
  logic                clk_core_root;
  logic                clk_noc_root;
  logic [BANKS-1:0]    clk_bank;
  logic                clk_xbar;
  logic                rst_core;
  logic                rst_noc;
  logic [BANKS-1:0]    enable_bank;
  logic                enable_xbar;
  logic [BANKS-1:0]    bank_clock_enable;
  logic                xbar_clock_enable;

  // FIFO CONTROL
  logic                core_flush;
  logic                core_clear;
  logic                noc_flush;
  logic                noc_clear;
  logic                ingress_hold;

  // INGRESS FIFO OUTPUT
  logic                ingress_valid;
  logic [63:0]         ingress_data;
  logic                ingress_ready;
  logic                ingress_not_empty;

  // EGRESS FIFO
  logic                egress_write_valid;
  logic [63:0]         egress_write_data;
  logic                egress_write_ready;
  logic                egress_read_valid;
  logic [63:0]         egress_read_data;
  logic                egress_read_ready;
  logic                egress_pending;

  // REGISTER DECODER AND COMPLETIONS
  logic                desc_valid;
  logic [63:0]         desc_data;
  logic                desc_ready;
  logic                read_cpl_valid;
  logic [63:0]         read_cpl_data;
  logic                read_cpl_ready;
  logic                core_cpl_valid;
  logic [63:0]         core_cpl_data;
  logic                core_cpl_ready;
  logic [1:0]          inject_mode;
  logic                inject_used;
  logic                ev_corrected;
  logic                ev_uncorrectable;
  logic                ev_unknown_save;
  logic                ev_save_stall;
  logic [31:0]         occupancy;

  // BANKS
  logic                init_busy;
  logic [WORD_W-1:0]   init_word;
  logic [BANKS-1:0]                rd_valid;
  logic [BANKS-1:0]                rd_macro;
  logic [BANKS-1:0][WORD_W-1:0]    rd_word;
  logic [BANKS-1:0][5:0]           rd_entry;
  logic [BANKS-1:0][LANE_W-1:0]    rd_lane;
  logic [BANKS-1:0][TAG_W-1:0]     rd_tag;
  logic [BANKS-1:0][LEN_W-1:0]     rd_length;
  logic [BANKS-1:0]                rd_first;
  logic [BANKS-1:0][1:0]           rd_inject;
  logic [BANKS-1:0]                wr_valid;
  logic [BANKS-1:0]                wr_macro;
  logic [BANKS-1:0][WORD_W-1:0]    wr_word;
  logic [BANKS-1:0][CTX_W-1:0]     wr_data;
  logic [BANKS-1:0]                rs_valid;
  logic [BANKS-1:0][5:0]           rs_entry;
  logic [BANKS-1:0][LANE_W-1:0]    rs_lane;
  logic [BANKS-1:0][TAG_W-1:0]     rs_tag;
  logic [BANKS-1:0][CTX_W-1:0]     rs_ctx;
  logic [BANKS-1:0]                rs_corrected;
  logic [BANKS-1:0]                rs_uncorrectable;
  logic [BANKS-1:0]                bank_busy;

  // TEST CLOCK SELECTS
  ctx_clock_select u_core_clock_select (
    .clk_functional (clk_core),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .clk            (clk_core_root)
  );

  ctx_clock_select u_noc_clock_select (
    .clk_functional (clk_noc),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .clk            (clk_noc_root)
  );

  // RESET SYNCHRONIZERS
  ctx_reset_sync u_core_reset_sync (
    .clk   (clk_core_root),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  ctx_reset_sync u_noc_reset_sync (
    .clk   (clk_noc_root),
    .rst_n (rst_noc_n),
    .rst   (rst_noc)
  );

  // REGIONAL CLOCK GATES
  // The synchronized core reset also opens every gate. The enable flops are
  // set by the reset only one edge later, and a core reset that lasts a single
  // cycle would otherwise miss the flops behind a closed gate.
  assign bank_clock_enable = enable_bank | {BANKS{rst_core}};
  assign xbar_clock_enable = enable_xbar || rst_core;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_gate
    ctx_clock_gate u_gate (
      .clk       (clk_core_root),
      .enable    (bank_clock_enable[b]),
      .scan_en   (scan_en),
      .clk_gated (clk_bank[b])
    );
  end

  ctx_clock_gate u_xbar_gate (
    .clk       (clk_core_root),
    .enable    (xbar_clock_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_xbar)
  );

  // NOC PORTS AND RESET SEQUENCING
  ctx_noc_ports u_noc_ports (
    .clk_core      (clk_core_root),
    .rst_core      (rst_core),
    .clk_noc       (clk_noc_root),
    .rst_noc       (rst_noc),
    .core_flush    (core_flush),
    .core_clear    (core_clear),
    .noc_flush     (noc_flush),
    .noc_clear     (noc_clear),
    .ingress_hold  (ingress_hold),
    .egress_valid  (egress_read_valid),
    .egress_data   (egress_read_data),
    .egress_ready  (egress_read_ready),
    .noc_cpl_valid (noc_cpl_valid),
    .noc_cpl_data  (noc_cpl_data),
    .noc_cpl_ready (noc_cpl_ready)
  );

  // INGRESS FIFO
  // noc_desc_ready is the write side's ready flop.
  ctx_async_fifo #(
    .WIDTH           (64),
    .DEPTH           (16),
    .INPUT_REGISTER  (1'b1),
    .OUTPUT_REGISTER (1'b1)
  ) u_ingress_fifo (
    .write_clk      (clk_noc_root),
    .storage_clk    (clk_noc_root),
    .write_enable   (1'b1),
    .write_clear    (noc_clear),
    .write_hold     (ingress_hold),
    .write_valid    (noc_desc_valid),
    .write_data     (noc_desc_data),
    .write_ready    (noc_desc_ready),
    .read_clk       (clk_core_root),
    .read_rst       (rst_core),
    .read_enable    (xbar_clock_enable),
    .read_clear     (core_clear),
    .read_hold      (core_flush),
    .read_valid     (ingress_valid),
    .read_data      (ingress_data),
    .read_ready     (ingress_ready),
    .read_not_empty (ingress_not_empty)
  );

  // EGRESS FIFO
  // The read side has no reset of its own, because a NoC reset alone must
  // lose no completion.
  ctx_async_fifo #(
    .WIDTH           (64),
    .DEPTH           (16),
    .INPUT_REGISTER  (1'b0),
    .OUTPUT_REGISTER (1'b0)
  ) u_egress_fifo (
    .write_clk      (clk_core_root),
    .storage_clk    (clk_xbar),
    .write_enable   (xbar_clock_enable),
    .write_clear    (core_clear),
    .write_hold     (core_flush),
    .write_valid    (egress_write_valid),
    .write_data     (egress_write_data),
    .write_ready    (egress_write_ready),
    .read_clk       (clk_noc_root),
    .read_rst       (1'b0),
    .read_enable    (1'b1),
    .read_clear     (noc_clear),
    .read_hold      (noc_flush),
    .read_valid     (egress_read_valid),
    .read_data      (egress_read_data),
    .read_ready     (egress_read_ready),
    .read_not_empty ()
  );

  // REGISTER DECODER
  ctx_regs u_regs (
    .clk              (clk_xbar),
    .rst              (rst_core),
    .in_valid         (ingress_valid),
    .in_data          (ingress_data),
    .in_ready         (ingress_ready),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .read_valid       (read_cpl_valid),
    .read_data        (read_cpl_data),
    .read_ready       (read_cpl_ready),
    .inject_mode      (inject_mode),
    .inject_used      (inject_used),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_unknown_save  (ev_unknown_save),
    .ev_save_stall    (ev_save_stall),
    .occupancy        (occupancy)
  );

  // COMPLETION MERGE
  ctx_completion u_completion (
    .clk            (clk_xbar),
    .rst            (rst_core),
    .init_busy      (init_busy),
    .core_valid     (core_cpl_valid),
    .core_data      (core_cpl_data),
    .core_ready     (core_cpl_ready),
    .read_valid     (read_cpl_valid),
    .read_data      (read_cpl_data),
    .read_ready     (read_cpl_ready),
    .egress_valid   (egress_write_valid),
    .egress_data    (egress_write_data),
    .egress_ready   (egress_write_ready),
    .egress_pending (egress_pending)
  );

  // CORE
  ctx_core #(
    .FWD_DEPTH (FWD_DEPTH)
  ) u_core (
    .clk_core           (clk_core_root),
    .clk_xbar           (clk_xbar),
    .rst                (rst_core),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .ingress_not_empty  (ingress_not_empty),
    .ingress_out_valid  (ingress_valid),
    .ingress_out_bank   (ingress_data[D_FLOW_LO +: 2]),
    .rd_valid           (rd_valid),
    .rd_macro           (rd_macro),
    .rd_word            (rd_word),
    .rd_entry           (rd_entry),
    .rd_lane            (rd_lane),
    .rd_tag             (rd_tag),
    .rd_length          (rd_length),
    .rd_first           (rd_first),
    .rd_inject          (rd_inject),
    .wr_valid           (wr_valid),
    .wr_macro           (wr_macro),
    .wr_word            (wr_word),
    .wr_data            (wr_data),
    .rs_valid           (rs_valid),
    .rs_entry           (rs_entry),
    .rs_lane            (rs_lane),
    .rs_tag             (rs_tag),
    .rs_ctx             (rs_ctx),
    .rs_corrected       (rs_corrected),
    .rs_uncorrectable   (rs_uncorrectable),
    .bank_busy          (bank_busy),
    .init_busy          (init_busy),
    .lane_restore_valid (lane_restore_valid),
    .lane_restore_ready (lane_restore_ready),
    .lane_restore_data  (lane_restore_data),
    .lane_save_valid    (lane_save_valid),
    .lane_save_ready    (lane_save_ready),
    .lane_save_data     (lane_save_data),
    .cpl_valid          (core_cpl_valid),
    .cpl_data           (core_cpl_data),
    .cpl_ready          (core_cpl_ready),
    .inject_mode        (inject_mode),
    .inject_used        (inject_used),
    .ev_corrected       (ev_corrected),
    .ev_uncorrectable   (ev_uncorrectable),
    .ev_unknown_save    (ev_unknown_save),
    .ev_save_stall      (ev_save_stall),
    .occupancy          (occupancy),
    .egress_pending     (egress_pending),
    .enable_bank        (enable_bank),
    .enable_xbar        (enable_xbar)
  );

  // INIT ENGINE
  ctx_init u_init (
    .clk  (clk_core_root),
    .rst  (rst_core),
    .busy (init_busy),
    .word (init_word)
  );

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ctx_bank #(
      .BANK (b)
    ) u_bank (
      .clk              (clk_bank[b]),
      .rst              (rst_core),
      .rd_valid         (rd_valid[b]),
      .rd_macro         (rd_macro[b]),
      .rd_word          (rd_word[b]),
      .rd_entry         (rd_entry[b]),
      .rd_lane          (rd_lane[b]),
      .rd_tag           (rd_tag[b]),
      .rd_length        (rd_length[b]),
      .rd_first         (rd_first[b]),
      .rd_inject        (rd_inject[b]),
      .wr_valid         (wr_valid[b]),
      .wr_macro         (wr_macro[b]),
      .wr_word          (wr_word[b]),
      .wr_data          (wr_data[b]),
      .init_busy        (init_busy),
      .init_word        (init_word),
      .rs_valid         (rs_valid[b]),
      .rs_entry         (rs_entry[b]),
      .rs_lane          (rs_lane[b]),
      .rs_tag           (rs_tag[b]),
      .rs_ctx           (rs_ctx[b]),
      .rs_corrected     (rs_corrected[b]),
      .rs_uncorrectable (rs_uncorrectable[b]),
      .busy             (bank_busy[b])
    );
  end

  // SCAN
  // The chains are stitched after placement, and scan_in is read only then.
  assign scan_out = '0;

endmodule
