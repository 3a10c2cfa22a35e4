// Restore port queue of one lane.
module ctx_lane_port
  import ctx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   bank_valid,
  input  logic [TAG_W+CTX_W-1:0] bank_data,
  input  logic                   forward_valid,
  input  logic [TAG_W+CTX_W-1:0] forward_data,

  output logic                   restore_valid,
  input  logic                   restore_ready,
  output logic [TAG_W+CTX_W-1:0] restore_data,

  output logic                   taken,           // hand-off of the last cycle, returns a credit
  output logic                   busy
);

  localparam int DATA_W = TAG_W + CTX_W;

  logic              second_valid;
  logic [DATA_W-1:0] second_data;
  logic              hold_head;
  logic              any_arrival;
  logic [DATA_W-1:0] arrival_data;
  logic              head_from_second;
  logic              head_from_arrival;
  logic              second_from_arrival;
  logic              second_from_forward;

  // QUEUE ORDER
  // Entries move forward in the order head, second, bank, forward. Credits
  // keep the total at two, so two arrivals in one cycle find an empty queue.
  assign hold_head = restore_valid && !restore_ready;
  assign any_arrival = bank_valid || forward_valid;
  assign arrival_data = bank_valid ? bank_data : forward_data;

  assign head_from_second = !hold_head && second_valid;
  assign head_from_arrival = !hold_head && !second_valid;
  assign second_from_arrival = hold_head ? !second_valid : second_valid;
  assign second_from_forward = !hold_head && !second_valid;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      restore_valid <= 1'b0;
      second_valid <= 1'b0;
      taken <= 1'b0;
    end
    else begin
      restore_valid <= hold_head || second_valid || any_arrival;
      second_valid <= (hold_head && second_valid) || (second_from_arrival && any_arrival) || (second_from_forward && bank_valid && forward_valid);
      taken <= restore_valid && restore_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_second) begin
      restore_data <= second_data;
    end
    else if (head_from_arrival) begin
      restore_data <= arrival_data;
    end
    if (second_from_forward) begin
      second_data <= forward_data;
    end
    else if (second_from_arrival) begin
      second_data <= arrival_data;
    end
  end

  assign busy = restore_valid | second_valid | taken;

  // ASSERTIONS
  a_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(hold_head && second_valid && (bank_valid || forward_valid)))
    else $error("lane port queue overflow");

  a_double_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !((restore_valid || second_valid) && bank_valid && forward_valid && !(restore_valid && restore_ready && !second_valid)))
    else $error("lane port queue takes two arrivals while occupied");

endmodule
