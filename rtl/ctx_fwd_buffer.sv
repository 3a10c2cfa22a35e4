// Forwarding buffer of saved contexts, drained in save order.
module ctx_fwd_buffer
  import ctx_pkg::*;
#(
  parameter int FWD_DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         save_valid,      // select register valid, data written at the tail
  input  logic                         save_write,      // save matched, tail entry becomes valid
  input  logic [FLOW_W-1:0]            save_flow,
  input  logic [CTX_W-1:0]             save_ctx,
  output logic [3:0]                   tail,
  output logic [3:0]                   count,

  output logic                         head_valid,
  output logic [3:0]                   head,
  output logic [2:0]                   head_key,        // flow bits 2:0, bank and macro
  input  logic                         writeback_issue,

  output logic [BANKS-1:0]             wr_valid,
  output logic                         wr_macro,
  output logic [WORD_W-1:0]            wr_word,
  output logic [CTX_W-1:0]             wr_data,

  input  logic                         forward_valid,
  input  logic [LANE_W-1:0]            forward_lane,
  input  logic [TAG_W-1:0]             forward_tag,
  input  logic [LEN_W-1:0]             forward_length,
  input  logic                         forward_first,
  input  logic [3:0]                   forward_index,

  output logic                         out_valid,
  output logic [LANE_W-1:0]            out_lane,
  output logic [TAG_W+CTX_W-1:0]       out_data,

  output logic [BANKS-1:0]             bank_pending,
  output logic                         busy
);

  localparam int INDEX_W = $clog2(FWD_DEPTH);

  logic [FWD_DEPTH-1:0] entry_valid;
  logic [FLOW_W-1:0]    entry_flow [FWD_DEPTH];
  logic [CTX_W-1:0]     entry_ctx [FWD_DEPTH];
  logic [CTX_W-1:0]     forward_ctx;
  logic [CTX_W-1:0]     updated_ctx;
  logic [FLOW_W-1:0]    head_flow;
  logic [3:0]           head_next;

  function automatic logic [3:0] next_index(logic [3:0] index);
    return (index == 4'(FWD_DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // SAVE WRITE
  // The data is written whenever the select register holds a save, because
  // the tail entry is always free then. Only a matched save advances the tail.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FWD_DEPTH; i++) begin
      if (save_valid && tail == 4'(i)) begin
        entry_flow[i] <= save_flow;
        entry_ctx[i] <= save_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      tail <= '0;
      head <= '0;
      count <= '0;
    end
    else begin
      for (int i = 0; i < FWD_DEPTH; i++) begin
        if (save_write && tail == 4'(i)) begin
          entry_valid[i] <= 1'b1;
        end
        else if (writeback_issue && head == 4'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (save_write) begin
        tail <= next_index(tail);
      end
      if (writeback_issue) begin
        head <= next_index(head);
      end
      count <= count + 4'(save_write) - 4'(writeback_issue);
    end
  end

  // WRITE-BACK REQUEST
  // The head's bank and macro bits are kept in a register because 40 table
  // entries compare against them early in the cycle.
  assign head_valid = count != '0;
  assign head_flow = entry_flow[head[INDEX_W-1:0]];
  assign head_next = writeback_issue ? next_index(head) : head;

  always_ff @(posedge clk) begin
    if (save_write && tail == head_next) begin
      head_key <= save_flow[2:0];
    end
    else begin
      head_key <= entry_flow[head_next[INDEX_W-1:0]][2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        wr_valid[b] <= writeback_issue && head_flow[1:0] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_macro <= head_flow[2];
    wr_word <= head_flow[FLOW_W-1:3];
    wr_data <= entry_ctx[head[INDEX_W-1:0]];
  end

  // FORWARD DATAPATH
  // The entry is read in the cycle after the decision. A write-back may free
  // it at the decision edge, but a save can reuse it one edge later at the
  // earliest, after this read.
  assign forward_ctx = entry_ctx[forward_index[INDEX_W-1:0]];

  ctx_counter_update u_counter (
    .ctx_in  (forward_ctx),
    .length  (forward_length),
    .first   (forward_first),
    .ctx_out (updated_ctx)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_lane <= forward_lane;
    out_data <= {forward_tag, updated_ctx};
  end

  // ENABLE TERMS
  always_comb begin
    bank_pending = '0;
    for (int i = 0; i < FWD_DEPTH; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_pending[b] |= entry_valid[i] && entry_flow[i][1:0] == 2'(b);
      end
    end
  end

  assign busy = head_valid | out_valid | |wr_valid;

  // ASSERTIONS
  a_forward_source : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !forward_valid || entry_valid[forward_index[INDEX_W-1:0]] || ($past(writeback_issue) && $past(head) == forward_index))
    else $error("forward from buffer entry %0d, which was free before the decision", forward_index);

  a_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(save_write && count == 4'(FWD_DEPTH)))
    else $error("forwarding buffer overflow");

  a_writeback_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(writeback_issue && !head_valid))
    else $error("write-back from an empty buffer");

endmodule
