// Save crossbar from the lane save ports to the table lookup.
module ctx_save_xbar
  import ctx_pkg::*;
#(
  parameter int FWD_DEPTH = 4
) (
  input  logic                       clk_core,
  input  logic                       clk_xbar,
  input  logic                       rst,
  input  logic                       enable_xbar,
  input  logic                       enable_xbar_next,
  input  logic                       init_busy,

  input  logic [LANES-1:0]           lane_save_valid,
  output logic [LANES-1:0]           lane_save_ready,
  input  logic [LANES*128-1:0]       lane_save_data,

  input  logic [3:0]                 buffer_count,
  input  logic                       buffer_release,
  input  logic [2:0]                 completion_count,
  input  logic                       completion_pop,
  output logic                       buffer_full,

  output logic                       select_valid,
  output logic [LANE_W-1:0]          select_lane,
  output logic [TAG_W-1:0]           select_tag,
  output logic [CTX_W-1:0]           select_ctx,

  output logic                       ev_save_stall,
  output logic                       busy
);

  localparam int COMPLETION_DEPTH = 4;

  logic [LANES-1:0]  save_seen;
  logic [LANES-1:0]  accepted;
  logic [127:0]      lane_data [LANES];
  logic [1:0]        in_flight;
  logic [4:0]        buffer_in_use;
  logic              buffer_room;
  logic              completion_room;
  logic              blocked;
  logic              grant_allowed;
  logic [LANES-1:0]  candidate;
  logic [LANES-1:0]  grant;
  logic [LANE_W-1:0] grant_index;
  logic [LANE_W-1:0] last_grant;
  logic [127:0]      selected_data;
  logic [LANE_W-1:0] selected_lane;

  // RESERVATIONS
  // A grant reserves a buffer entry and a completion slot for the save it
  // admits. The saves between grant and lookup are counted from their stage
  // valid bits, so an unknown save gives its reservation back by itself.
  assign in_flight = 2'(|lane_save_ready) + 2'(|accepted) + 2'(select_valid);
  assign buffer_in_use = 5'(buffer_count) + 5'(in_flight);
  assign buffer_room = buffer_in_use - 5'(buffer_release) < 5'(FWD_DEPTH);
  assign completion_room = 4'(completion_count) + 4'(in_flight) - 4'(completion_pop) < 4'(COMPLETION_DEPTH);

  // GRANT
  assign candidate = lane_save_valid & ~lane_save_ready;
  assign grant_allowed = enable_xbar_next && !init_busy && buffer_room && completion_room;

  ctx_round_robin #(
    .WIDTH   (LANES),
    .INDEX_W (LANE_W)
  ) u_arbiter (
    .request     (candidate),
    .last        (last_grant),
    .grant       (grant),
    .grant_index (grant_index)
  );

  // FULL FLAG
  // The flag that gives write-back priority is registered to keep it off the
  // table's arbitration path. Its next value assumes that every save in flight
  // is written, so it is never clear while the buffer is full.
  always_ff @(posedge clk_xbar) begin
    if (rst) begin
      buffer_full <= 1'b0;
    end
    else begin
      buffer_full <= buffer_in_use + 5'(grant_allowed && |candidate) - 5'(buffer_release) >= 5'(FWD_DEPTH);
    end
  end

  // UNGATED FLOPS
  // lane_save_ready takes the enable flop's next value as a factor, so it is
  // low whenever the crossbar region's enable flop is low.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      lane_save_ready <= '0;
      save_seen <= '0;
    end
    else begin
      lane_save_ready <= grant_allowed ? grant : '0;
      save_seen <= lane_save_valid;
    end
  end

  // The pointer misses a grant made at the edge that wakes the region, which
  // only shifts the round robin by one lane.
  always_ff @(posedge clk_xbar) begin
    if (rst) begin
      blocked <= 1'b0;
      last_grant <= '0;
    end
    else begin
      blocked <= !buffer_room;
      if (grant_allowed && |candidate) begin
        last_grant <= grant_index;
      end
    end
  end

  // LANE SAVE REGISTERS
  always_ff @(posedge clk_xbar) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] <= lane_save_data[lane*128 +: 128];
    end
  end

  always_ff @(posedge clk_xbar) begin
    if (rst) begin
      accepted <= '0;
    end
    else begin
      accepted <= lane_save_valid & lane_save_ready;
    end
  end

  // SELECT REGISTER
  always_comb begin
    selected_data = '0;
    selected_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_data |= {128{accepted[lane]}} & lane_data[lane];
      selected_lane |= {LANE_W{accepted[lane]}} & LANE_W'(lane);
    end
  end

  always_ff @(posedge clk_xbar) begin
    if (rst) begin
      select_valid <= 1'b0;
      ev_save_stall <= 1'b0;
    end
    else begin
      select_valid <= |accepted;
      ev_save_stall <= blocked && |lane_save_valid;
    end
  end

  always_ff @(posedge clk_xbar) begin
    select_lane <= selected_lane;
    select_tag <= selected_data[127:120];
    select_ctx <= selected_data[CTX_W-1:0];
  end

  assign busy = |save_seen | |lane_save_ready | |accepted | select_valid | ev_save_stall;

  // ASSERTIONS
  a_one_accept : assert property (@(posedge clk_xbar) disable iff (rst !== 1'b0) (accepted & (accepted - 1'b1)) == '0)
    else $error("two saves accepted in one cycle");

  // A full buffer always issues its head write-back in the same cycle, so the
  // entry it frees keeps a grant possible and saves never wait on the buffer.
  a_no_buffer_stall : assert property (@(posedge clk_xbar) disable iff (rst !== 1'b0) buffer_room)
    else $error("save grant held by a full forwarding buffer");

  a_ready_gated : assert property (@(posedge clk_core) disable iff (rst !== 1'b0) !(|lane_save_ready && !enable_xbar))
    else $error("lane_save_ready high while the crossbar clock is stopped");

endmodule
