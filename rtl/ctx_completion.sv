// Completion merge into the egress FIFO.
module ctx_completion
  import ctx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        init_busy,

  // SOURCES
  input  logic        core_valid,
  input  logic [63:0] core_data,
  output logic        core_ready,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  output logic        read_ready,

  // EGRESS FIFO WRITE SIDE
  output logic        egress_valid,
  output logic [63:0] egress_data,
  input  logic        egress_ready,

  output logic        egress_pending
);

  logic        reset_pending;
  logic        send_reset;
  logic [63:0] slot [2];
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic        space;
  logic        load;
  logic [63:0] load_data;
  logic        unload;

  // SOURCE SELECT
  // The reset completion goes first, then ctx_core, then register reads.
  // Readiness depends only on the queue count, so no source waits on the FIFO
  // status in the same cycle.
  assign space = count != 2'd2;
  assign send_reset = reset_pending && !init_busy;
  assign core_ready = space && !reset_pending;
  assign read_ready = space && !reset_pending && !core_valid;
  assign load = space && (send_reset || (!reset_pending && (core_valid || read_valid)));

  always_comb begin
    if (reset_pending) begin
      load_data = {CPL_RESET, 61'd0};
    end
    else if (core_valid) begin
      load_data = core_data;
    end
    else begin
      load_data = read_data;
    end
  end

  // TWO-ENTRY QUEUE
  assign unload = egress_valid && egress_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_pending <= 1'b1;
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= '0;
    end
    else begin
      if (send_reset && space) begin
        reset_pending <= 1'b0;
      end
      if (load) begin
        write_index <= !write_index;
      end
      if (unload) begin
        read_index <= !read_index;
      end
      count <= count + 2'(load) - 2'(unload);
    end
    if (load) begin
      slot[write_index] <= load_data;
    end
  end

  assign egress_valid = count != '0;
  assign egress_data = slot[read_index];
  assign egress_pending = reset_pending || count != '0;

endmodule
