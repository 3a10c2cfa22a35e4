// Queue of save completions for the completion merge.
module ctx_completion_queue
  import ctx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                write,
  input  logic                write_unknown,
  input  logic [LANE_W-1:0]   write_lane,
  input  logic [FLOW_W-1:0]   write_flow,
  input  logic [TAG_W-1:0]    write_tag,
  input  logic                write_corrected,
  input  logic                write_uncorrectable,
  input  logic [COOKIE_W-1:0] write_cookie,

  output logic                cpl_valid,
  output logic [63:0]         cpl_data,
  input  logic                cpl_ready,

  output logic [2:0]          count,
  output logic                pop
);

  localparam int DEPTH = 4;
  localparam int ITEM_W = 1 + LANE_W + FLOW_W + TAG_W + 2 + COOKIE_W;

  logic [ITEM_W-1:0] item [DEPTH];
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [ITEM_W-1:0] head_item;
  logic              unknown;

  assign pop = cpl_valid && cpl_ready;
  assign cpl_valid = count != '0;

  // STORAGE
  always_ff @(posedge clk) begin
    if (write) begin
      item[tail] <= {write_unknown, write_lane, write_flow, write_tag, write_corrected, write_uncorrectable, write_cookie};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end
    else begin
      if (write) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(write) - 3'(pop);
    end
  end

  // COMPLETION FORMAT
  assign head_item = item[head];
  assign unknown = head_item[ITEM_W-1];

  always_comb begin
    cpl_data = '0;
    cpl_data[C_KIND_HI:C_KIND_LO] = unknown ? CPL_UNKNOWN_SAVE : CPL_PACKET;
    cpl_data[C_LANE_HI:C_LANE_LO] = head_item[ITEM_W-2 -: LANE_W];
    cpl_data[C_TAG_HI:C_TAG_LO] = head_item[COOKIE_W+2 +: TAG_W];
    if (!unknown) begin
      cpl_data[C_FLOW_HI:C_FLOW_LO] = head_item[COOKIE_W+2+TAG_W +: FLOW_W];
      cpl_data[C_CORRECTED] = head_item[COOKIE_W+1];
      cpl_data[C_UNCORRECTABLE] = head_item[COOKIE_W];
      cpl_data[COOKIE_W-1:0] = head_item[COOKIE_W-1:0];
    end
  end

  // ASSERTIONS
  a_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write && count == 3'(DEPTH) && !pop))
    else $error("completion queue overflow");

endmodule
