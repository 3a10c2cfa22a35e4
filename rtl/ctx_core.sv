// Crossbar region of Laxfield-CTX around the in-flight flow table.
module ctx_core
  import ctx_pkg::*;
#(
  parameter int FWD_DEPTH = 4
) (
  input  logic                            clk_core,
  input  logic                            clk_xbar,
  input  logic                            rst,

  // DESCRIPTORS FROM THE REGISTER DECODER
  input  logic                            desc_valid,
  input  logic [63:0]                     desc_data,
  output logic                            desc_ready,

  // INGRESS FIFO STATUS
  input  logic                            ingress_not_empty,
  input  logic                            ingress_out_valid,
  input  logic [1:0]                      ingress_out_bank,

  // BANK REQUESTS
  output logic [BANKS-1:0]                rd_valid,
  output logic [BANKS-1:0]                rd_macro,
  output logic [BANKS-1:0][WORD_W-1:0]    rd_word,
  output logic [BANKS-1:0][5:0]           rd_entry,
  output logic [BANKS-1:0][LANE_W-1:0]    rd_lane,
  output logic [BANKS-1:0][TAG_W-1:0]     rd_tag,
  output logic [BANKS-1:0][LEN_W-1:0]     rd_length,
  output logic [BANKS-1:0]                rd_first,
  output logic [BANKS-1:0][1:0]           rd_inject,
  output logic [BANKS-1:0]                wr_valid,
  output logic [BANKS-1:0]                wr_macro,
  output logic [BANKS-1:0][WORD_W-1:0]    wr_word,
  output logic [BANKS-1:0][CTX_W-1:0]     wr_data,

  // BANK RESTORES
  input  logic [BANKS-1:0]                rs_valid,
  input  logic [BANKS-1:0][5:0]           rs_entry,
  input  logic [BANKS-1:0][LANE_W-1:0]    rs_lane,
  input  logic [BANKS-1:0][TAG_W-1:0]     rs_tag,
  input  logic [BANKS-1:0][CTX_W-1:0]     rs_ctx,
  input  logic [BANKS-1:0]                rs_corrected,
  input  logic [BANKS-1:0]                rs_uncorrectable,
  input  logic [BANKS-1:0]                bank_busy,
  input  logic                            init_busy,

  // LANE PORTS
  output logic [LANES-1:0]                lane_restore_valid,
  input  logic [LANES-1:0]                lane_restore_ready,
  output logic [LANES*128-1:0]            lane_restore_data,
  input  logic [LANES-1:0]                lane_save_valid,
  output logic [LANES-1:0]                lane_save_ready,
  input  logic [LANES*128-1:0]            lane_save_data,

  // COMPLETIONS
  output logic                            cpl_valid,
  output logic [63:0]                     cpl_data,
  input  logic                            cpl_ready,

  // REGISTER SIDE
  input  logic [1:0]                      inject_mode,
  output logic                            inject_used,
  output logic                            ev_corrected,
  output logic                            ev_uncorrectable,
  output logic                            ev_unknown_save,
  output logic                            ev_save_stall,
  output logic [31:0]                     occupancy,

  // CLOCK ENABLES
  input  logic                            egress_pending,
  output logic [BANKS-1:0]                enable_bank,
  output logic                            enable_xbar
);

  localparam int DATA_W = TAG_W + CTX_W;

  // ENABLE NETS
  logic                  enable_xbar_next;
  logic                  table_busy;
  logic                  park_busy;
  logic                  buffer_busy;
  logic                  save_busy;
  logic                  restore_busy;
  logic [LANES-1:0]      lane_busy;
  logic [BANKS-1:0]      wait_bank;
  logic [BANKS-1:0]      buffer_bank_pending;

  // SAVE PATH
  logic                  select_valid;
  logic [LANE_W-1:0]     select_lane;
  logic [TAG_W-1:0]      select_tag;
  logic [CTX_W-1:0]      select_ctx;
  logic                  buffer_full;

  // FORWARDING BUFFER
  logic [3:0]            buffer_tail;
  logic [3:0]            buffer_count;
  logic                  buffer_head_valid;
  logic [3:0]            buffer_head;
  logic [2:0]            buffer_head_key;
  logic                  buffer_write;
  logic [FLOW_W-1:0]     buffer_write_flow;
  logic                  writeback_issue;
  logic [BANKS-1:0]      buffer_wr_valid;
  logic                  buffer_wr_macro;
  logic [WORD_W-1:0]     buffer_wr_word;
  logic [CTX_W-1:0]      buffer_wr_data;

  // FORWARD PATH
  logic                  forward_valid;
  logic [LANE_W-1:0]     forward_lane;
  logic [TAG_W-1:0]      forward_tag;
  logic [LEN_W-1:0]      forward_length;
  logic                  forward_first;
  logic [3:0]            forward_index;
  logic                  forward_out_valid;
  logic [LANE_W-1:0]     forward_out_lane;
  logic [DATA_W-1:0]     forward_out_data;

  // TABLE READ REQUEST
  logic [BANKS-1:0]      table_rd_valid;
  logic                  table_rd_macro;
  logic [WORD_W-1:0]     table_rd_word;
  logic [5:0]            table_rd_entry;
  logic [LANE_W-1:0]     table_rd_lane;
  logic [TAG_W-1:0]      table_rd_tag;
  logic [LEN_W-1:0]      table_rd_length;
  logic                  table_rd_first;
  logic [1:0]            table_rd_inject;

  // PARKING QUEUE
  logic                  park_write_valid;
  logic [7:0]            park_write_slot;
  logic [63:0]           park_write_word;
  logic                  refill_read_valid;
  logic [7:0]            refill_read_slot;
  logic [5:0]            refill_read_entry;
  logic                  slot_free_valid;
  logic [7:0]            slot_free;
  logic                  spare_valid;
  logic [7:0]            spare_slot;
  logic                  spare_take;
  logic                  refill_valid;
  logic [5:0]            refill_entry;
  logic [63:0]           refill_word;
  logic [8:0]            parked_count;

  // COMPLETIONS AND COUNTS
  logic                  cpl_write;
  logic                  cpl_unknown;
  logic [LANE_W-1:0]     cpl_lane;
  logic [FLOW_W-1:0]     cpl_flow;
  logic [TAG_W-1:0]      cpl_tag;
  logic                  cpl_corrected;
  logic                  cpl_uncorrectable;
  logic [COOKIE_W-1:0]   cpl_cookie;
  logic [2:0]            completion_count;
  logic                  completion_pop;
  logic [5:0]            live_count;

  // RESTORE CROSSBAR
  logic [LANES-1:0]      lane_bank_valid;
  logic [DATA_W-1:0]     lane_bank_data;
  logic [LANES-1:0]      lane_forward_valid;
  logic [DATA_W-1:0]     lane_forward_data;
  logic [LANES-1:0]      lane_taken;

  // CLOCK ENABLES
  ctx_clock_enables u_enables (
    .clk                 (clk_core),
    .rst                 (rst),
    .init_busy           (init_busy),
    .ingress_not_empty   (ingress_not_empty),
    .ingress_out_valid   (ingress_out_valid),
    .ingress_out_bank    (ingress_out_bank),
    .bank_request        (rd_valid | wr_valid),
    .bank_busy           (bank_busy),
    .buffer_bank_pending (buffer_bank_pending),
    .wait_bank           (wait_bank),
    .table_busy          (table_busy),
    .park_busy           (park_busy),
    .buffer_busy         (buffer_busy),
    .save_busy           (save_busy),
    .restore_busy        (restore_busy),
    .lane_port_busy      (|lane_busy),
    .completion_busy     (cpl_valid),
    .egress_pending      (egress_pending),
    .enable_bank         (enable_bank),
    .enable_xbar         (enable_xbar),
    .enable_xbar_next    (enable_xbar_next)
  );

  // SAVE CROSSBAR
  ctx_save_xbar #(
    .FWD_DEPTH (FWD_DEPTH)
  ) u_save (
    .clk_core         (clk_core),
    .clk_xbar         (clk_xbar),
    .rst              (rst),
    .enable_xbar      (enable_xbar),
    .enable_xbar_next (enable_xbar_next),
    .init_busy        (init_busy),
    .lane_save_valid  (lane_save_valid),
    .lane_save_ready  (lane_save_ready),
    .lane_save_data   (lane_save_data),
    .buffer_count     (buffer_count),
    .buffer_release   (writeback_issue),
    .completion_count (completion_count),
    .completion_pop   (completion_pop),
    .buffer_full      (buffer_full),
    .select_valid     (select_valid),
    .select_lane      (select_lane),
    .select_tag       (select_tag),
    .select_ctx       (select_ctx),
    .ev_save_stall    (ev_save_stall),
    .busy             (save_busy)
  );

  // FLOW TABLE
  ctx_flow_table #(
    .FWD_DEPTH (FWD_DEPTH)
  ) u_table (
    .clk               (clk_xbar),
    .rst               (rst),
    .enable_xbar       (enable_xbar),
    .init_busy         (init_busy),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .save_valid        (select_valid),
    .save_lane         (select_lane),
    .save_tag          (select_tag),
    .buffer_tail       (buffer_tail),
    .buffer_head_valid (buffer_head_valid),
    .buffer_head       (buffer_head),
    .buffer_head_key   (buffer_head_key),
    .buffer_full       (buffer_full),
    .buffer_write      (buffer_write),
    .buffer_write_flow (buffer_write_flow),
    .writeback_issue   (writeback_issue),
    .forward_valid     (forward_valid),
    .forward_lane      (forward_lane),
    .forward_tag       (forward_tag),
    .forward_length    (forward_length),
    .forward_first     (forward_first),
    .forward_index     (forward_index),
    .rd_valid          (table_rd_valid),
    .rd_macro          (table_rd_macro),
    .rd_word           (table_rd_word),
    .rd_entry          (table_rd_entry),
    .rd_lane           (table_rd_lane),
    .rd_tag            (table_rd_tag),
    .rd_length         (table_rd_length),
    .rd_first          (table_rd_first),
    .rd_inject         (table_rd_inject),
    .inject_mode       (inject_mode),
    .inject_used       (inject_used),
    .rs_valid          (rs_valid),
    .rs_entry          (rs_entry),
    .rs_corrected      (rs_corrected),
    .rs_uncorrectable  (rs_uncorrectable),
    .lane_taken        (lane_taken),
    .park_write_valid  (park_write_valid),
    .park_write_slot   (park_write_slot),
    .park_write_word   (park_write_word),
    .refill_read_valid (refill_read_valid),
    .refill_read_slot  (refill_read_slot),
    .refill_read_entry (refill_read_entry),
    .slot_free_valid   (slot_free_valid),
    .slot_free         (slot_free),
    .spare_valid       (spare_valid),
    .spare_slot        (spare_slot),
    .spare_take        (spare_take),
    .refill_valid      (refill_valid),
    .refill_entry      (refill_entry),
    .refill_word       (refill_word[49:0]),
    .cpl_write         (cpl_write),
    .cpl_unknown       (cpl_unknown),
    .cpl_lane          (cpl_lane),
    .cpl_flow          (cpl_flow),
    .cpl_tag           (cpl_tag),
    .cpl_corrected     (cpl_corrected),
    .cpl_uncorrectable (cpl_uncorrectable),
    .cpl_cookie        (cpl_cookie),
    .ev_unknown_save   (ev_unknown_save),
    .live_count        (live_count),
    .wait_bank         (wait_bank),
    .busy              (table_busy)
  );

  // PARKING QUEUE
  ctx_park_queue u_park (
    .clk          (clk_xbar),
    .rst          (rst),
    .write_valid  (park_write_valid),
    .write_slot   (park_write_slot),
    .write_word   (park_write_word),
    .read_valid   (refill_read_valid),
    .read_slot    (refill_read_slot),
    .read_entry   (refill_read_entry),
    .free_valid   (slot_free_valid),
    .free_slot    (slot_free),
    .spare_valid  (spare_valid),
    .spare_slot   (spare_slot),
    .spare_take   (spare_take),
    .refill_valid (refill_valid),
    .refill_entry (refill_entry),
    .refill_word  (refill_word),
    .parked_count (parked_count),
    .busy         (park_busy)
  );

  // FORWARDING BUFFER
  ctx_fwd_buffer #(
    .FWD_DEPTH (FWD_DEPTH)
  ) u_buffer (
    .clk             (clk_xbar),
    .rst             (rst),
    .save_valid      (select_valid),
    .save_write      (buffer_write),
    .save_flow       (buffer_write_flow),
    .save_ctx        (select_ctx),
    .tail            (buffer_tail),
    .count           (buffer_count),
    .head_valid      (buffer_head_valid),
    .head            (buffer_head),
    .head_key        (buffer_head_key),
    .writeback_issue (writeback_issue),
    .wr_valid        (buffer_wr_valid),
    .wr_macro        (buffer_wr_macro),
    .wr_word         (buffer_wr_word),
    .wr_data         (buffer_wr_data),
    .forward_valid   (forward_valid),
    .forward_lane    (forward_lane),
    .forward_tag     (forward_tag),
    .forward_length  (forward_length),
    .forward_first   (forward_first),
    .forward_index   (forward_index),
    .out_valid       (forward_out_valid),
    .out_lane        (forward_out_lane),
    .out_data        (forward_out_data),
    .bank_pending    (buffer_bank_pending),
    .busy            (buffer_busy)
  );

  // BANK PORTS
  // One request register of each kind drives all four banks, and only the
  // valid bit is per bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_valid[b] = table_rd_valid[b];
      rd_macro[b] = table_rd_macro;
      rd_word[b] = table_rd_word;
      rd_entry[b] = table_rd_entry;
      rd_lane[b] = table_rd_lane;
      rd_tag[b] = table_rd_tag;
      rd_length[b] = table_rd_length;
      rd_first[b] = table_rd_first;
      rd_inject[b] = table_rd_inject;
      wr_valid[b] = buffer_wr_valid[b];
      wr_macro[b] = buffer_wr_macro;
      wr_word[b] = buffer_wr_word;
      wr_data[b] = buffer_wr_data;
    end
  end

  // RESTORE CROSSBAR
  ctx_restore_xbar u_restore (
    .clk                (clk_xbar),
    .rst                (rst),
    .rs_valid           (rs_valid),
    .rs_lane            (rs_lane),
    .rs_tag             (rs_tag),
    .rs_ctx             (rs_ctx),
    .rs_corrected       (rs_corrected),
    .rs_uncorrectable   (rs_uncorrectable),
    .forward_valid      (forward_out_valid),
    .forward_lane       (forward_out_lane),
    .forward_data       (forward_out_data),
    .lane_bank_valid    (lane_bank_valid),
    .lane_bank_data     (lane_bank_data),
    .lane_forward_valid (lane_forward_valid),
    .lane_forward_data  (lane_forward_data),
    .ev_corrected       (ev_corrected),
    .ev_uncorrectable   (ev_uncorrectable),
    .busy               (restore_busy)
  );

  // LANE PORTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ctx_lane_port u_port (
      .clk           (clk_xbar),
      .rst           (rst),
      .bank_valid    (lane_bank_valid[lane]),
      .bank_data     (lane_bank_data),
      .forward_valid (lane_forward_valid[lane]),
      .forward_data  (lane_forward_data),
      .restore_valid (lane_restore_valid[lane]),
      .restore_ready (lane_restore_ready[lane]),
      .restore_data  (lane_restore_data[lane*128 +: 128]),
      .taken         (lane_taken[lane]),
      .busy          (lane_busy[lane])
    );
  end

  // COMPLETIONS
  ctx_completion_queue u_completion (
    .clk                 (clk_xbar),
    .rst                 (rst),
    .write               (cpl_write),
    .write_unknown       (cpl_unknown),
    .write_lane          (cpl_lane),
    .write_flow          (cpl_flow),
    .write_tag           (cpl_tag),
    .write_corrected     (cpl_corrected),
    .write_uncorrectable (cpl_uncorrectable),
    .write_cookie        (cpl_cookie),
    .cpl_valid           (cpl_valid),
    .cpl_data            (cpl_data),
    .cpl_ready           (cpl_ready),
    .count               (completion_count),
    .pop                 (completion_pop)
  );

  // OCCUPANCY
  always_comb begin
    occupancy = '0;
    occupancy[5:0] = live_count;
    occupancy[11:8] = buffer_count;
    occupancy[24:16] = parked_count;
  end

  // ASSERTIONS
  a_read_write_macro : assert property (@(posedge clk_xbar) disable iff (rst !== 1'b0)
    !(|(rd_valid & wr_valid) && table_rd_macro == buffer_wr_macro))
    else $error("read and write on one macro in one cycle");

endmodule
