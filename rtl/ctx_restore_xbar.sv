// Restore crossbar from the banks and the forward path to the lane ports.
module ctx_restore_xbar
  import ctx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic [BANKS-1:0]                   rs_valid,
  input  logic [BANKS-1:0][LANE_W-1:0]       rs_lane,
  input  logic [BANKS-1:0][TAG_W-1:0]        rs_tag,
  input  logic [BANKS-1:0][CTX_W-1:0]        rs_ctx,
  input  logic [BANKS-1:0]                   rs_corrected,
  input  logic [BANKS-1:0]                   rs_uncorrectable,

  input  logic                               forward_valid,
  input  logic [LANE_W-1:0]                  forward_lane,
  input  logic [TAG_W+CTX_W-1:0]             forward_data,

  output logic [LANES-1:0]                   lane_bank_valid,
  output logic [TAG_W+CTX_W-1:0]             lane_bank_data,
  output logic [LANES-1:0]                   lane_forward_valid,
  output logic [TAG_W+CTX_W-1:0]             lane_forward_data,

  output logic                               ev_corrected,
  output logic                               ev_uncorrectable,
  output logic                               busy
);

  localparam int DATA_W = TAG_W + CTX_W;

  logic              flight_valid;
  logic [LANE_W-1:0] flight_lane;

  // BANK MERGE
  // Banks have equal latency and the table starts one read per cycle, so at
  // most one bank delivers in any cycle and an AND-OR merge is enough.
  always_comb begin
    lane_bank_valid = '0;
    lane_bank_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_bank_data |= {DATA_W{rs_valid[b]}} & {rs_tag[b], rs_ctx[b]};
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bank_valid[lane] |= rs_valid[b] && rs_lane[b] == LANE_W'(lane);
      end
    end
  end

  // FORWARD FLIGHT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
    end
    else begin
      flight_valid <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight_lane <= forward_lane;
    lane_forward_data <= forward_data;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_forward_valid[lane] = flight_valid && flight_lane == LANE_W'(lane);
    end
  end

  // CHECK-BIT EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
    end
    else begin
      ev_corrected <= |(rs_valid & rs_corrected);
      ev_uncorrectable <= |(rs_valid & rs_uncorrectable);
    end
  end

  assign busy = flight_valid | ev_corrected | ev_uncorrectable;

  // ASSERTIONS
  a_one_bank : assert property (@(posedge clk) disable iff (rst !== 1'b0) (rs_valid & (rs_valid - 1'b1)) == '0)
    else $error("two bank restores in one cycle");

endmodule
