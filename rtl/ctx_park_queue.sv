// Parking queue storage and free slot map.
module ctx_park_queue
  import ctx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        write_valid,
  input  logic [7:0]  write_slot,
  input  logic [63:0] write_word,

  input  logic        read_valid,
  input  logic [7:0]  read_slot,
  input  logic [5:0]  read_entry,

  input  logic        free_valid,
  input  logic [7:0]  free_slot,

  output logic        spare_valid,
  output logic [7:0]  spare_slot,
  input  logic        spare_take,

  output logic        refill_valid,
  output logic [5:0]  refill_entry,
  output logic [63:0] refill_word,

  output logic [8:0]  parked_count,
  output logic        busy
);

  localparam int GROUPS = PARK_SLOTS / 16;

  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [5:0]  read_index;
  logic        return_macro;
  logic [63:0] macro_read_data [2];

  logic [PARK_SLOTS-1:0] free_map;
  logic [GROUPS-1:0]     group_free;
  logic [3:0]            group_pick;
  logic [15:0]           group_bits;
  logic [3:0]            bit_pick;
  logic                  any_free;
  logic                  spare_load;
  logic [7:0]            pick;
  logic                  taken_last;
  logic                  freed_last;

  function automatic logic [3:0] lowest_index(logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      refill_valid <= 1'b0;
    end
    else begin
      write_enable <= write_valid;
      read_enable <= read_valid;
      refill_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_slot;
    write_data <= write_word;
    read_address <= read_slot;
    read_index <= read_entry;
    return_macro <= read_address[7];
    refill_entry <= read_index;
  end

  // MACROS
  // Slot bit 7 selects the macro. At most one park and one refill happen per
  // cycle, and they never name the same slot.
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    ctx_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable && read_address[7] == 1'(macro)),
      .read_address  (read_address[6:0]),
      .read_data     (macro_read_data[macro]),
      .write_enable  (write_enable && write_address[7] == 1'(macro)),
      .write_address (write_address[6:0]),
      .write_data    (write_data),
      .write_mask    ('1)
    );
  end

  assign refill_word = return_macro ? macro_read_data[1] : macro_read_data[0];

  // FREE SLOT PICK
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free_map[g*16 +: 16];
    end
  end

  assign any_free = |group_free;
  assign group_pick = lowest_index(group_free);
  assign group_bits = free_map[group_pick*16 +: 16];
  assign bit_pick = lowest_index(group_bits);
  assign pick = {group_pick, bit_pick};

  // SPARE SLOT
  // The next free slot is picked a cycle ahead and held out of the map, so a
  // park never waits for the search.
  assign spare_load = (!spare_valid || spare_take) && any_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      spare_valid <= 1'b0;
      spare_slot <= '0;
      parked_count <= '0;
      taken_last <= 1'b0;
      freed_last <= 1'b0;
    end
    else begin
      for (int slot = 0; slot < PARK_SLOTS; slot++) begin
        if (spare_load && pick == 8'(slot)) begin
          free_map[slot] <= 1'b0;
        end
        else if (free_valid && free_slot == 8'(slot)) begin
          free_map[slot] <= 1'b1;
        end
      end
      spare_valid <= (spare_valid && !spare_take) || spare_load;
      if (spare_load) begin
        spare_slot <= pick;
      end
      parked_count <= parked_count + 9'(taken_last) - 9'(freed_last);
      taken_last <= spare_take;
      freed_last <= free_valid;
    end
  end

  assign busy = write_enable | read_enable | refill_valid | taken_last | freed_last;

  // ASSERTIONS
  a_take_spare : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(spare_take && !spare_valid))
    else $error("park without a spare slot");

  a_free_twice : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(free_valid && free_map[free_slot]))
    else $error("slot freed twice");

  a_read_write_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_enable && write_enable && read_address == write_address))
    else $error("refill reads the slot being written");

endmodule
