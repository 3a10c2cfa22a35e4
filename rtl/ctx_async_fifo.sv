// Asynchronous FIFO with Gray-coded pointers and two-flop synchronizers.
module ctx_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16,
  parameter bit INPUT_REGISTER = 1'b0,
  parameter bit OUTPUT_REGISTER = 1'b1
) (
  // WRITE SIDE
  input  logic             write_clk,       // pointer logic
  input  logic             storage_clk,     // write_clk itself or a gated copy of it
  input  logic             write_enable,    // storage_clk passes the next write_clk edge
  input  logic             write_clear,
  input  logic             write_hold,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_enable,     // the reader is clocked at the next read_clk edge
  input  logic             read_clear,
  input  logic             read_hold,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  output logic             read_not_empty
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int POINTER_W = ADDR_W + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_W-1:0] reserve_binary;
  logic [POINTER_W-1:0] reserve_binary_plus;
  logic [POINTER_W-1:0] reserve_gray;
  logic [POINTER_W-1:0] reserve_gray_plus;
  logic [ADDR_W-1:0]    write_address;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] write_gray_synced;   // in the read domain
  logic [POINTER_W-1:0] read_gray_wrapped;
  logic                 write_accept;
  logic                 write_ready_flop;
  logic                 full_after_accept;
  logic                 full_after_idle;
  logic                 storage_write;
  logic [WIDTH-1:0]     storage_data;

  logic [POINTER_W-1:0] read_binary;
  logic [POINTER_W-1:0] read_binary_plus;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_plus;
  logic [POINTER_W-1:0] read_gray_synced;    // in the write domain
  logic                 read_advance;
  logic                 empty;

  // RESERVE POINTER
  // The full test counts every accepted word, including one still in the
  // input register. Both outcomes are formed from flops, so that a late
  // write_valid at a port only selects between them.
  assign write_ready = write_ready_flop && write_enable;
  assign write_accept = write_valid && write_ready;
  assign reserve_binary_plus = reserve_binary + 1'b1;
  assign reserve_gray_plus = reserve_binary_plus ^ (reserve_binary_plus >> 1);
  assign read_gray_wrapped = {~read_gray_synced[POINTER_W-1 -: 2], read_gray_synced[POINTER_W-3:0]};
  assign full_after_accept = reserve_gray_plus == read_gray_wrapped;
  assign full_after_idle = reserve_gray == read_gray_wrapped;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      reserve_binary <= '0;
      reserve_gray <= '0;
    end
    else if (write_accept) begin
      reserve_binary <= reserve_binary_plus;
      reserve_gray <= reserve_gray_plus;
    end
    write_ready_flop <= !(write_accept ? full_after_accept : full_after_idle) && !write_hold;
  end

  // WRITE POINTER
  if (INPUT_REGISTER) begin : g_input_register
    logic [POINTER_W-1:0] write_binary;
    logic [POINTER_W-1:0] write_binary_plus;
    logic                 input_valid;
    logic [WIDTH-1:0]     input_data;

    // The data register loads every cycle, so the port's valid drives no
    // enable. The storage is written a cycle after the accept, so storage_clk
    // must be write_clk itself here.
    always_ff @(posedge write_clk) begin
      input_valid <= write_accept;
      input_data <= write_data;
    end

    assign storage_write = input_valid;
    assign storage_data = input_data;
    assign write_binary_plus = write_binary + 1'b1;
    assign write_address = write_binary[ADDR_W-1:0];

    always_ff @(posedge write_clk) begin
      if (write_clear) begin
        write_binary <= '0;
        write_gray <= '0;
      end
      else if (storage_write) begin
        write_binary <= write_binary_plus;
        write_gray <= write_binary_plus ^ (write_binary_plus >> 1);
      end
    end
  end
  else begin : g_direct_write
    assign storage_write = write_accept;
    assign storage_data = write_data;
    assign write_address = reserve_binary[ADDR_W-1:0];
    assign write_gray = reserve_gray;
  end

  // STORAGE
  always_ff @(posedge storage_clk) begin
    if (storage_write) begin
      storage[write_address] <= storage_data;
    end
  end

  // POINTER CROSSINGS
  ctx_sync #(
    .WIDTH (POINTER_W)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  ctx_sync #(
    .WIDTH (POINTER_W)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // READ POINTER
  assign empty = read_gray == write_gray_synced;
  assign read_not_empty = !empty && !read_hold;
  assign read_binary_plus = read_binary + 1'b1;
  assign read_gray_plus = read_binary_plus ^ (read_binary_plus >> 1);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end
    else if (read_advance) begin
      read_binary <= read_binary_plus;
      read_gray <= read_gray_plus;
    end
  end

  // READ PORT
  if (OUTPUT_REGISTER) begin : g_output_register
    logic             output_valid;
    logic [WIDTH-1:0] output_data;
    logic             output_taken;

    assign output_taken = output_valid && read_ready && read_enable;
    assign read_advance = read_not_empty && !read_rst && (!output_valid || output_taken);

    always_ff @(posedge read_clk) begin
      if (read_rst) begin
        output_valid <= 1'b0;
      end
      else begin
        output_valid <= read_advance || (output_valid && !output_taken);
      end
      if (read_advance) begin
        output_data <= storage[read_binary[ADDR_W-1:0]];
      end
    end

    assign read_valid = output_valid;
    assign read_data = output_data;
  end
  else begin : g_direct_read
    assign read_valid = read_not_empty && !read_rst;
    assign read_data = storage[read_binary[ADDR_W-1:0]];
    assign read_advance = read_valid && read_ready && read_enable;
  end

  // CHECKS
  write_clear_held : assert property (@(posedge write_clk) write_clear |-> write_hold);
  read_clear_held : assert property (@(posedge read_clk) read_clear |-> read_hold);

endmodule
