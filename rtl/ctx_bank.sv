// Bank controller with two context SRAMs, SEC-DED and the counter update.
module ctx_bank
  import ctx_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              rd_valid,
  input  logic              rd_macro,
  input  logic [WORD_W-1:0] rd_word,
  input  logic [5:0]        rd_entry,
  input  logic [LANE_W-1:0] rd_lane,
  input  logic [TAG_W-1:0]  rd_tag,
  input  logic [LEN_W-1:0]  rd_length,
  input  logic              rd_first,
  input  logic [1:0]        rd_inject,

  input  logic              wr_valid,
  input  logic              wr_macro,
  input  logic [WORD_W-1:0] wr_word,
  input  logic [CTX_W-1:0]  wr_data,

  input  logic              init_busy,
  input  logic [WORD_W-1:0] init_word,

  output logic              rs_valid,
  output logic [5:0]        rs_entry,
  output logic [LANE_W-1:0] rs_lane,
  output logic [TAG_W-1:0]  rs_tag,
  output logic [CTX_W-1:0]  rs_ctx,
  output logic              rs_corrected,
  output logic              rs_uncorrectable,

  output logic              busy
);

  localparam int ENTRY_W = 6;

  // REQUEST STAGE (EDGE 2)
  logic               request_valid;
  logic               request_macro;
  logic [WORD_W-1:0]  request_word;
  logic [ENTRY_W-1:0] request_entry;
  logic [LANE_W-1:0]  request_lane;
  logic [TAG_W-1:0]   request_tag;
  logic [LEN_W-1:0]   request_length;
  logic               request_first;
  logic [1:0]         request_flip;  // data bits to invert before correction

  logic               write_valid;
  logic               write_macro;
  logic [WORD_W-1:0]  write_word;
  logic [CTX_W-1:0]   write_data;

  // ACCESS STAGE (EDGE 3)
  logic               access_valid;
  logic               access_macro;
  logic [ENTRY_W-1:0] access_entry;
  logic [LANE_W-1:0]  access_lane;
  logic [TAG_W-1:0]   access_tag;
  logic [LEN_W-1:0]   access_length;
  logic               access_first;
  logic [1:0]         access_flip;

  // READ STAGE (EDGE 4)
  logic               read_valid;
  logic [CODE_W-1:0]  read_code;
  logic [ENTRY_W-1:0] read_entry;
  logic [LANE_W-1:0]  read_lane;
  logic [TAG_W-1:0]   read_tag;
  logic [LEN_W-1:0]   read_length;
  logic               read_first;
  logic [1:0]         read_flip;

  // CHECKED STAGE (EDGE 5)
  logic               checked_valid;
  logic [CTX_W-1:0]   checked_data;
  logic               checked_corrected;
  logic               checked_uncorrectable;
  logic [ENTRY_W-1:0] checked_entry;
  logic [LANE_W-1:0]  checked_lane;
  logic [TAG_W-1:0]   checked_tag;
  logic [LEN_W-1:0]   checked_length;
  logic               checked_first;

  // SRAM PINS AND DATAPATH
  logic [1:0]         read_hit;
  logic [1:0]         write_hit;
  logic [1:0]         sram_enable;
  logic [1:0]         sram_write;
  logic [WORD_W-1:0]  sram_address [2];
  logic [CODE_W-1:0]  sram_read_data [2];
  logic [CODE_W-1:0]  write_code;
  logic [CODE_W-1:0]  sram_write_data;
  logic [CODE_W-1:0]  damaged_code;
  logic [CTX_W-1:0]   decoded_data;
  logic               decoded_corrected;
  logic               decoded_uncorrectable;
  logic [CTX_W-1:0]   updated_ctx;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      write_valid <= 1'b0;
      access_valid <= 1'b0;
      read_valid <= 1'b0;
      checked_valid <= 1'b0;
      rs_valid <= 1'b0;
      rs_corrected <= 1'b0;
      rs_uncorrectable <= 1'b0;
    end
    else begin
      request_valid <= rd_valid;
      write_valid <= wr_valid;
      access_valid <= request_valid;
      read_valid <= access_valid;
      checked_valid <= read_valid;
      rs_valid <= checked_valid;
      rs_corrected <= checked_valid & checked_corrected;
      rs_uncorrectable <= checked_valid & checked_uncorrectable;
    end
  end

  assign busy = request_valid | write_valid | access_valid | read_valid | checked_valid | rs_valid;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    request_macro <= rd_macro;
    request_word <= rd_word;
    request_entry <= rd_entry;
    request_lane <= rd_lane;
    request_tag <= rd_tag;
    request_length <= rd_length;
    request_first <= rd_first;
    request_flip[0] <= rd_inject == 2'd1 || rd_inject == 2'd2;
    request_flip[1] <= rd_inject == 2'd2;
    write_macro <= wr_macro;
    write_word <= wr_word;
    write_data <= wr_data;
  end

  // WRITE ENCODE
  ctx_secded_encode u_encode (
    .data (write_data),
    .code (write_code)
  );

  // Init writes the all-zero word, which is the codeword of the zero context.
  assign sram_write_data = init_busy ? '0 : write_code;

  // MACROS
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    assign read_hit[macro] = request_valid && request_macro == 1'(macro);
    assign write_hit[macro] = write_valid && write_macro == 1'(macro);
    assign sram_enable[macro] = init_busy | read_hit[macro] | write_hit[macro];
    assign sram_write[macro] = init_busy | write_hit[macro];
    assign sram_address[macro] = init_busy ? init_word : write_hit[macro] ? write_word : request_word;

    ctx_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable[macro]),
      .write      (sram_write[macro]),
      .address    (sram_address[macro]),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[macro])
    );
  end

  // ACCESS REGISTERS
  always_ff @(posedge clk) begin
    access_macro <= request_macro;
    access_entry <= request_entry;
    access_lane <= request_lane;
    access_tag <= request_tag;
    access_length <= request_length;
    access_first <= request_first;
    access_flip <= request_flip;
  end

  // READ DATA REGISTERS
  // The macro output goes straight into a register because the read access
  // and its flight leave no room for the correction logic in the same cycle.
  always_ff @(posedge clk) begin
    read_code <= access_macro ? sram_read_data[1] : sram_read_data[0];
    read_entry <= access_entry;
    read_lane <= access_lane;
    read_tag <= access_tag;
    read_length <= access_length;
    read_first <= access_first;
    read_flip <= access_flip;
  end

  // ERROR INJECTION AND CORRECTION
  assign damaged_code = read_code ^ CODE_W'(read_flip);

  ctx_secded_decode u_decode (
    .code          (damaged_code),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge clk) begin
    checked_data <= decoded_data;
    checked_corrected <= decoded_corrected;
    checked_uncorrectable <= decoded_uncorrectable;
    checked_entry <= read_entry;
    checked_lane <= read_lane;
    checked_tag <= read_tag;
    checked_length <= read_length;
    checked_first <= read_first;
  end

  // COUNTER UPDATE AND OUTPUT (EDGE 6)
  ctx_counter_update u_counter (
    .ctx_in  (checked_data),
    .length  (checked_length),
    .first   (checked_first),
    .ctx_out (updated_ctx)
  );

  always_ff @(posedge clk) begin
    rs_ctx <= updated_ctx;
    rs_entry <= checked_entry;
    rs_lane <= checked_lane;
    rs_tag <= checked_tag;
  end

  // ASSERTIONS
  a_macro_conflict : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(request_valid && write_valid && request_macro == write_macro))
    else $error("bank %0d: read and write on macro %0d in one cycle", BANK, request_macro);

  a_init_quiet : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(init_busy && (request_valid || write_valid)))
    else $error("bank %0d: request during init", BANK);

endmodule
