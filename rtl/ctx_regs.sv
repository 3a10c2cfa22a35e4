// Register decoder on the ingress FIFO output, in stream order.
module ctx_regs
  import ctx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // INGRESS FIFO OUTPUT
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  // PACKET DESCRIPTORS
  output logic        desc_valid,
  output logic [63:0] desc_data,
  input  logic        desc_ready,

  // REGISTER READ COMPLETIONS
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_ready,

  // CORE CONTROL AND STATUS
  output logic [1:0]  inject_mode,
  input  logic        inject_used,
  input  logic        ev_corrected,
  input  logic        ev_uncorrectable,
  input  logic        ev_unknown_save,
  input  logic        ev_save_stall,
  input  logic [31:0] occupancy
);

  localparam int COUNTERS = 4;

  logic [1:0]          kind;
  logic [7:0]          address;
  logic                write;
  logic [31:0]         scratch;
  logic [1:0]          inject;
  logic [15:0]         counter [COUNTERS];   // CORRECTED to SAVE_STALLS in address order
  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         value;

  // STREAM STEERING
  assign kind = in_data[D_KIND_HI:D_KIND_LO];
  assign address = in_data[D_ADDR_HI:D_ADDR_LO];
  assign write = in_valid && kind == KIND_REG_WRITE;

  assign desc_valid = in_valid && kind == KIND_PACKET;
  assign desc_data = in_data;
  assign read_valid = in_valid && kind == KIND_REG_READ;

  always_comb begin
    case (kind)
      KIND_PACKET: in_ready = desc_ready;
      KIND_REG_READ: in_ready = read_ready;
      default: in_ready = 1'b1;
    endcase
  end

  // SCRATCH AND ECC_INJECT
  // A write in the cycle of inject_used wins, because the mode that was
  // used is the one that the write replaces.
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
      inject <= '0;
    end
    else begin
      if (write && address == REG_SCRATCH) begin
        scratch <= in_data[31:0];
      end
      if (write && address == REG_ECC_INJECT) begin
        inject <= in_data[1:0];
      end
      else if (inject_used) begin
        inject <= '0;
      end
    end
  end

  assign inject_mode = inject == 2'd3 ? 2'd0 : inject;

  // EVENT COUNTERS
  // A write clears the counter but keeps an event of the same cycle, so no
  // event is lost.
  assign event_pulse = {ev_save_stall, ev_unknown_save, ev_uncorrectable, ev_corrected};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= '0;
      end
      else if (write && address == REG_CORRECTED + 8'(i)) begin
        counter[i] <= 16'(event_pulse[i]);
      end
      else if (event_pulse[i] && counter[i] != '1) begin
        counter[i] <= counter[i] + 1'b1;
      end
    end
  end

  // READ DATA
  always_comb begin
    case (address)
      REG_ID: value = ID_VALUE;
      REG_SCRATCH: value = scratch;
      REG_ECC_INJECT: value = {30'd0, inject};
      REG_CORRECTED: value = {16'd0, counter[0]};
      REG_UNCORRECTABLE: value = {16'd0, counter[1]};
      REG_UNKNOWN_SAVES: value = {16'd0, counter[2]};
      REG_SAVE_STALLS: value = {16'd0, counter[3]};
      REG_OCCUPANCY: value = occupancy;
      default: value = '0;
    endcase
  end

  assign read_data = {CPL_REG_READ, address, 21'd0, value};

endmodule
