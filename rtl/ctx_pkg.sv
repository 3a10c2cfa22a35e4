// Shared widths and field positions of Laxfield-CTX.
package ctx_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int BANKS = 4;
  localparam int CTX_W = 120;
  localparam int CODE_W = 128;
  localparam int FLOW_W = 11;
  localparam int TAG_W = 8;
  localparam int LEN_W = 14;
  localparam int COOKIE_W = 16;
  localparam int WORD_W = 8;
  localparam int LANE_W = 3;
  localparam int PORT_DEPTH = 2;        // restore port queue entries, equal to lane credits
  localparam int OPEN_PER_LANE = 4;
  localparam int PARK_SLOTS = 256;

  // DESCRIPTOR FIELDS
  localparam int D_KIND_HI = 63;
  localparam int D_KIND_LO = 62;
  localparam int D_LANE_HI = 61;
  localparam int D_LANE_LO = 59;
  localparam int D_FLOW_HI = 58;
  localparam int D_FLOW_LO = 48;
  localparam int D_TAG_HI = 47;
  localparam int D_TAG_LO = 40;
  localparam int D_LEN_HI = 39;
  localparam int D_LEN_LO = 26;
  localparam int D_FIRST = 25;
  localparam int D_COOKIE_HI = 15;
  localparam int D_COOKIE_LO = 0;
  localparam int D_ADDR_HI = 61;
  localparam int D_ADDR_LO = 54;

  localparam logic [1:0] KIND_PACKET = 2'd0;
  localparam logic [1:0] KIND_REG_WRITE = 2'd1;
  localparam logic [1:0] KIND_REG_READ = 2'd2;

  // COMPLETION FIELDS
  localparam int C_KIND_HI = 63;
  localparam int C_KIND_LO = 61;
  localparam int C_LANE_HI = 60;
  localparam int C_LANE_LO = 58;
  localparam int C_FLOW_HI = 57;
  localparam int C_FLOW_LO = 47;
  localparam int C_TAG_HI = 46;
  localparam int C_TAG_LO = 39;
  localparam int C_CORRECTED = 38;
  localparam int C_UNCORRECTABLE = 37;
  localparam int C_ADDR_HI = 60;
  localparam int C_ADDR_LO = 53;

  localparam logic [2:0] CPL_PACKET = 3'd1;
  localparam logic [2:0] CPL_REG_READ = 3'd2;
  localparam logic [2:0] CPL_RESET = 3'd3;
  localparam logic [2:0] CPL_UNKNOWN_SAVE = 3'd4;

  // CONTEXT FIELDS
  localparam int X_PKT_HI = 55;
  localparam int X_PKT_LO = 32;
  localparam int X_BYTES_HI = 31;
  localparam int X_BYTES_LO = 0;

  // REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_ECC_INJECT = 8'h02;
  localparam logic [7:0] REG_CORRECTED = 8'h03;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h04;
  localparam logic [7:0] REG_UNKNOWN_SAVES = 8'h05;
  localparam logic [7:0] REG_SAVE_STALLS = 8'h06;
  localparam logic [7:0] REG_OCCUPANCY = 8'h07;
  localparam logic [31:0] ID_VALUE = 32'h4C58_4354;

endpackage
