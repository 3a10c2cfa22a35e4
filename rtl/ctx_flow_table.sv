// In-flight flow table with one-cycle match and update.
module ctx_flow_table
  import ctx_pkg::*;
#(
  parameter int FWD_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                enable_xbar,
  input  logic                init_busy,

  // DESCRIPTORS
  input  logic                desc_valid,
  input  logic [63:0]         desc_data,
  output logic                desc_ready,

  // SAVE LOOKUP
  input  logic                save_valid,
  input  logic [LANE_W-1:0]   save_lane,
  input  logic [TAG_W-1:0]    save_tag,

  // FORWARDING BUFFER
  input  logic [3:0]          buffer_tail,
  input  logic                buffer_head_valid,
  input  logic [3:0]          buffer_head,
  input  logic [2:0]          buffer_head_key,
  input  logic                buffer_full,
  output logic                buffer_write,
  output logic [FLOW_W-1:0]   buffer_write_flow,
  output logic                writeback_issue,

  // FORWARD DECISION
  output logic                forward_valid,
  output logic [LANE_W-1:0]   forward_lane,
  output logic [TAG_W-1:0]    forward_tag,
  output logic [LEN_W-1:0]    forward_length,
  output logic                forward_first,
  output logic [3:0]          forward_index,

  // BANK READ REQUEST
  output logic [BANKS-1:0]    rd_valid,
  output logic                rd_macro,
  output logic [WORD_W-1:0]   rd_word,
  output logic [5:0]          rd_entry,
  output logic [LANE_W-1:0]   rd_lane,
  output logic [TAG_W-1:0]    rd_tag,
  output logic [LEN_W-1:0]    rd_length,
  output logic                rd_first,
  output logic [1:0]          rd_inject,
  input  logic [1:0]          inject_mode,
  output logic                inject_used,

  // BANK RESTORE STATUS
  input  logic [BANKS-1:0]      rs_valid,
  input  logic [BANKS-1:0][5:0] rs_entry,
  input  logic [BANKS-1:0]      rs_corrected,
  input  logic [BANKS-1:0]      rs_uncorrectable,

  // CREDIT RETURN
  input  logic [LANES-1:0]    lane_taken,

  // PARKING QUEUE
  output logic                park_write_valid,
  output logic [7:0]          park_write_slot,
  output logic [63:0]         park_write_word,
  output logic                refill_read_valid,
  output logic [7:0]          refill_read_slot,
  output logic [5:0]          refill_read_entry,
  output logic                slot_free_valid,
  output logic [7:0]          slot_free,
  input  logic                spare_valid,
  input  logic [7:0]          spare_slot,
  output logic                spare_take,
  input  logic                refill_valid,
  input  logic [5:0]          refill_entry,
  input  logic [49:0]         refill_word,

  // COMPLETION
  output logic                cpl_write,
  output logic                cpl_unknown,
  output logic [LANE_W-1:0]   cpl_lane,
  output logic [FLOW_W-1:0]   cpl_flow,
  output logic [TAG_W-1:0]    cpl_tag,
  output logic                cpl_corrected,
  output logic                cpl_uncorrectable,
  output logic [COOKIE_W-1:0] cpl_cookie,
  output logic                ev_unknown_save,

  // STATUS
  output logic [5:0]          live_count,
  output logic [BANKS-1:0]    wait_bank,
  output logic                busy
);

  localparam int ENTRIES = LANES * OPEN_PER_LANE + FWD_DEPTH;
  localparam int ENTRY_W = 6;
  localparam int TICKET_W = 6;
  localparam int CREDIT_W = 2;

  // Packet layout shared by the owner, the cached head and the parking word
  localparam int P_COOKIE_LO = 0;
  localparam int P_FIRST = 16;
  localparam int P_LENGTH_LO = 17;
  localparam int P_TAG_LO = 31;
  localparam int P_LANE_LO = 39;
  localparam int P_W = 42;
  localparam int P_NEXT_LO = 42;

  localparam logic [1:0] S_WAIT = 2'd0;
  localparam logic [1:0] S_LANE = 2'd1;
  localparam logic [1:0] S_BUFFER = 2'd2;

  // ENTRY REGISTERS
  logic [ENTRIES-1:0]    live;
  logic [1:0]            state [ENTRIES];
  logic [FLOW_W-1:0]     flow [ENTRIES];
  logic [ENTRIES-1:0]    from_buffer;          // waiting source is a buffer entry, else the bank
  logic [3:0]            buffer_index [ENTRIES];
  logic [P_W-1:0]        owner [ENTRIES];
  logic [1:0]            status [ENTRIES];     // corrected, uncorrectable
  logic [TICKET_W-1:0]   ticket [ENTRIES];     // order among the lane's waiting entries
  logic [ENTRIES-1:0]    head_valid;
  logic [ENTRIES-1:0]    refill_pending;
  logic [P_W-1:0]        head [ENTRIES];
  logic [7:0]            rest_head [ENTRIES];
  logic [7:0]            rest_tail [ENTRIES];  // spare slot held by the list

  // LANE REGISTERS
  logic [CREDIT_W-1:0]   credit [LANES];
  logic [TICKET_W-1:0]   lane_issue [LANES];   // ticket for the next entry that waits
  logic [TICKET_W-1:0]   lane_serve [LANES];   // ticket of the oldest waiting entry
  logic [LANE_W-1:0]     start_last;
  logic [ENTRIES-1:0]    pick;                 // waiting entry chosen to start next cycle

  // DESCRIPTOR FIELDS
  logic [FLOW_W-1:0]     desc_flow;
  logic [LANE_W-1:0]     desc_lane;
  logic [LANES-1:0]      desc_lane_hot;
  logic [2:0]            desc_key;
  logic [P_W-1:0]        desc_packet;
  logic                  desc_taken;

  // PER-ENTRY TERMS
  logic [ENTRIES-1:0]    desc_match;
  logic [ENTRIES-1:0]    save_match;
  logic [ENTRIES-1:0]    parked;
  logic [ENTRIES-1:0]    rest_nonempty;
  logic [LANES-1:0]      owner_lane_hot [ENTRIES];
  logic [LANES-1:0]      head_lane_hot [ENTRIES];
  logic [ENTRIES-1:0]    wait_head;
  logic [ENTRIES-1:0]    start_candidate;
  logic [ENTRIES-1:0]    start_pick;
  logic [ENTRIES-1:0]    next_pick;
  logic [TICKET_W-1:0]   serve_ticket [ENTRIES];
  logic [ENTRIES-1:0]    wake;
  logic [ENTRIES-1:0]    head_start_ok;
  logic [ENTRIES-1:0]    desc_hit;
  logic [ENTRIES-1:0]    desc_take;
  logic [ENTRIES-1:0]    desc_park;
  logic [ENTRIES-1:0]    released;
  logic [ENTRIES-1:0]    allocate;
  logic [ENTRIES-1:0]    free_entries;

  // PER-LANE TERMS
  logic [LANES-1:0]      credit_ok;
  logic [LANES-1:0]      has_wait;
  logic [LANES-1:0]      pick_lanes;
  logic [LANES-1:0]      pick_grant;
  logic [LANE_W-1:0]     pick_grant_index;
  logic [LANES-1:0]      waiting_start;

  // DECISIONS
  logic                  read_any;
  logic                  forward_any;
  logic                  writeback_priority;
  logic                  read_key_conflict;
  logic                  wake_any;
  logic                  wake_start;
  logic                  wake_join;
  logic [LANES-1:0]      wake_lane_hot;
  logic [P_W-1:0]        wake_head;
  logic                  wake_rest_nonempty;
  logic [7:0]            wake_rest_head;
  logic [7:0]            wake_rest_tail;
  logic [TICKET_W-1:0]   wake_ticket;
  logic                  desc_miss;
  logic                  desc_take_any;
  logic                  desc_park_any;
  logic                  desc_lane_ok;
  logic                  desc_read_start;
  logic                  desc_forward_start;
  logic                  desc_join;
  logic [3:0]            desc_take_index;
  logic [TICKET_W-1:0]   desc_ticket;
  logic                  park_waking;
  logic                  park_parked;
  logic                  park_rest_nonempty;
  logic [7:0]            park_rest_tail;
  logic                  park_append;
  logic                  park_new_list;
  logic [ENTRY_W-1:0]    allocate_index;
  logic [ENTRY_W-1:0]    wake_index;
  logic                  save_hit;
  logic [1:0]            save_status;
  logic [P_W-1:0]        save_owner;
  logic                  read_start;
  logic                  inject_pending;

  // WAITING PICK FIELDS
  logic [FLOW_W-1:0]     pick_flow;
  logic [P_W-1:0]        pick_packet;
  logic [ENTRY_W-1:0]    pick_index;
  logic [3:0]            pick_buffer_index;

  // DESCRIPTOR DECODE
  assign desc_flow = desc_data[D_FLOW_HI:D_FLOW_LO];
  assign desc_lane = desc_data[D_LANE_HI:D_LANE_LO];
  assign desc_key = desc_flow[2:0];
  assign desc_packet = {desc_data[D_LANE_HI:D_LANE_LO], desc_data[D_TAG_HI:D_TAG_LO], desc_data[D_LEN_HI:D_LEN_LO], desc_data[D_FIRST], desc_data[D_COOKIE_HI:D_COOKIE_LO]};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      desc_lane_hot[lane] = desc_lane == LANE_W'(lane);
    end
  end

  // A descriptor is taken only when a free entry and a spare parking slot
  // exist, whatever its match will be, so ready never waits on the match.
  assign free_entries = ~live;
  assign desc_ready = enable_xbar && !init_busy && !rst && |free_entries && spare_valid;
  assign desc_taken = desc_valid && desc_ready;

  // MATCH
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      desc_match[e] = live[e] && flow[e] == desc_flow;
      save_match[e] = save_valid && live[e] && state[e] == S_LANE
        && owner[e][P_LANE_LO +: LANE_W] == save_lane
        && owner[e][P_TAG_LO +: TAG_W] == save_tag;
      parked[e] = head_valid[e] || refill_pending[e];
      rest_nonempty[e] = rest_head[e] != rest_tail[e];
      serve_ticket[e] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        owner_lane_hot[e][lane] = owner[e][P_LANE_LO +: LANE_W] == LANE_W'(lane);
        head_lane_hot[e][lane] = head[e][P_LANE_LO +: LANE_W] == LANE_W'(lane);
        serve_ticket[e] |= {TICKET_W{owner_lane_hot[e][lane]}} & lane_serve[lane];
      end
      wait_head[e] = live[e] && state[e] == S_WAIT && ticket[e] == serve_ticket[e];
    end
  end

  // LANE STATE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_ok[lane] = credit[lane] != '0;
      has_wait[lane] = lane_issue[lane] != lane_serve[lane];
    end
  end

  // WAITING STARTS
  // Each lane's oldest waiting entry is a candidate when the lane has a
  // credit. The round robin over lanes picks one a cycle ahead, and the pick
  // starts if it is still a candidate, in the read or the forward slot by its
  // source. The pick is registered to keep the arbiter off the match path.
  assign writeback_priority = buffer_head_valid && buffer_full;

  always_comb begin
    pick_lanes = '0;
    waiting_start = '0;
    read_any = 1'b0;
    forward_any = 1'b0;
    read_key_conflict = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      start_candidate[e] = wait_head[e] && |(owner_lane_hot[e] & credit_ok)
        && (from_buffer[e] || !(writeback_priority && flow[e][2:0] == buffer_head_key));
      start_pick[e] = pick[e] && start_candidate[e];
      read_any |= start_pick[e] && !from_buffer[e];
      forward_any |= start_pick[e] && from_buffer[e];
      read_key_conflict |= start_pick[e] && !from_buffer[e] && flow[e][2:0] == buffer_head_key;
      waiting_start |= {LANES{start_pick[e]}} & owner_lane_hot[e];
      pick_lanes |= {LANES{start_candidate[e] && !start_pick[e]}} & owner_lane_hot[e];
    end
  end

  ctx_round_robin #(
    .WIDTH   (LANES),
    .INDEX_W (LANE_W)
  ) u_start_arbiter (
    .request     (pick_lanes),
    .last        (start_last),
    .grant       (pick_grant),
    .grant_index (pick_grant_index)
  );

  always_comb begin
    pick_flow = '0;
    pick_packet = '0;
    pick_index = '0;
    pick_buffer_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      next_pick[e] = start_candidate[e] && !start_pick[e] && |(owner_lane_hot[e] & pick_grant);
      pick_flow |= {FLOW_W{pick[e]}} & flow[e];
      pick_packet |= {P_W{pick[e]}} & owner[e];
      pick_index |= {ENTRY_W{pick[e]}} & ENTRY_W'(e);
      pick_buffer_index |= {4{pick[e]}} & buffer_index[e];
    end
  end

  // WRITE-BACK ARBITRATION
  // Reads go first on a macro unless the buffer is full. The check uses every
  // read that could start this cycle, so it stays off the match path.
  assign writeback_issue = buffer_head_valid
    && (buffer_full || !((desc_taken && desc_key == buffer_head_key) || read_key_conflict));

  // WAKE
  // A save whose entry has a cached head hands the flow to that packet.
  always_comb begin
    wake_lane_hot = '0;
    wake_head = '0;
    wake_rest_nonempty = 1'b0;
    wake_rest_head = '0;
    wake_rest_tail = '0;
    wake_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      wake[e] = save_match[e] && head_valid[e];
      head_start_ok[e] = |(head_lane_hot[e] & credit_ok & ~has_wait);
      wake_lane_hot |= {LANES{wake[e]}} & head_lane_hot[e];
      wake_head |= {P_W{wake[e]}} & head[e];
      wake_rest_nonempty |= wake[e] && rest_nonempty[e];
      wake_rest_head |= {8{wake[e]}} & rest_head[e];
      wake_rest_tail |= {8{wake[e]}} & rest_tail[e];
      wake_index |= {ENTRY_W{wake[e]}} & ENTRY_W'(e);
    end
  end

  assign wake_any = |wake;
  assign wake_start = !forward_any && |(wake & head_start_ok);
  assign wake_join = wake_any && !wake_start;

  // DESCRIPTOR OUTCOME
  // A hit on a buffered flow, or on the entry that the same cycle's save
  // leaves without a parked successor, takes the flow over. Any other hit parks.
  always_comb begin
    desc_take_index = buffer_tail;
    for (int e = 0; e < ENTRIES; e++) begin
      desc_hit[e] = desc_taken && desc_match[e];
      desc_take[e] = desc_hit[e] && (state[e] == S_BUFFER || (save_match[e] && !parked[e]));
      desc_park[e] = desc_hit[e] && !desc_take[e];
      if (desc_take[e] && state[e] == S_BUFFER) begin
        desc_take_index = buffer_index[e];
      end
    end
  end

  assign desc_miss = desc_taken && !(|desc_match);
  assign desc_take_any = |desc_take;
  assign desc_park_any = |desc_park;
  assign desc_lane_ok = |(desc_lane_hot & credit_ok & ~has_wait & ~wake_lane_hot);
  assign desc_read_start = desc_miss && desc_lane_ok && !read_any && !(writeback_priority && desc_key == buffer_head_key);
  assign desc_forward_start = desc_take_any && desc_lane_ok && !forward_any && !wake_start;
  assign desc_join = (desc_miss && !desc_read_start) || (desc_take_any && !desc_forward_start);

  // WAIT TICKETS
  // A new waiting entry takes its lane's next ticket. A woken head is older
  // than the descriptor of the same cycle, so it takes the lower one.
  always_comb begin
    wake_ticket = '0;
    desc_ticket = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      wake_ticket |= {TICKET_W{wake_lane_hot[lane]}} & lane_issue[lane];
      desc_ticket |= {TICKET_W{desc_lane_hot[lane]}} & lane_issue[lane];
    end
    if (wake_join && |(wake_lane_hot & desc_lane_hot)) begin
      desc_ticket = desc_ticket + TICKET_W'(1);
    end
  end

  // ALLOCATION
  assign allocate = free_entries & ~(free_entries - ENTRIES'(1));

  always_comb begin
    allocate_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      allocate_index |= {ENTRY_W{allocate[e]}} & ENTRY_W'(e);
    end
  end

  // PARKING
  // A list holds a spare slot at its tail from its first park on, so an append
  // is one full-word write and every parked descriptor owns exactly one slot.
  always_comb begin
    park_waking = 1'b0;
    park_parked = 1'b0;
    park_rest_nonempty = 1'b0;
    park_rest_tail = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      park_waking |= desc_park[e] && wake[e];
      park_parked |= desc_park[e] && parked[e];
      park_rest_nonempty |= desc_park[e] && rest_nonempty[e];
      park_rest_tail |= {8{desc_park[e]}} & rest_tail[e];
    end
  end

  assign park_append = desc_park_any && (park_waking ? park_rest_nonempty : park_parked);
  assign park_new_list = desc_park_any && !park_waking && !park_parked;
  assign spare_take = park_append || park_new_list;

  assign park_write_valid = park_append;
  assign park_write_slot = park_rest_tail;
  assign park_write_word = {14'd0, spare_slot, desc_packet};

  assign refill_read_valid = wake_any && wake_rest_nonempty;
  assign refill_read_slot = wake_rest_head;
  assign refill_read_entry = wake_index;

  // The woken head's slot is freed at once, or the list's spare slot when the
  // list empties and no descriptor of the same cycle reuses it.
  assign slot_free_valid = wake_any && (wake_rest_nonempty || !park_waking);
  assign slot_free = wake_rest_nonempty ? wake_rest_head : wake_rest_tail;

  // SAVE RESULT
  always_comb begin
    save_status = '0;
    save_owner = '0;
    buffer_write_flow = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      save_status |= {2{save_match[e]}} & status[e];
      save_owner |= {P_W{save_match[e]}} & owner[e];
      buffer_write_flow |= {FLOW_W{save_match[e]}} & flow[e];
    end
  end

  assign save_hit = |save_match;
  assign buffer_write = save_hit;

  assign cpl_write = save_valid;
  assign cpl_unknown = !save_hit;
  assign cpl_lane = save_lane;
  assign cpl_tag = save_tag;
  assign cpl_flow = buffer_write_flow;
  assign cpl_corrected = save_status[1];
  assign cpl_uncorrectable = save_status[0];
  assign cpl_cookie = save_owner[P_COOKIE_LO +: COOKIE_W];

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      head_valid <= '0;
      refill_pending <= '0;
    end
    else begin
      for (int e = 0; e < ENTRIES; e++) begin
        // ownership
        if (desc_miss && allocate[e]) begin
          live[e] <= 1'b1;
        end
        else if (released[e]) begin
          live[e] <= 1'b0;
        end

        // parking list
        if (desc_miss && allocate[e]) begin
          head_valid[e] <= 1'b0;
          refill_pending[e] <= 1'b0;
        end
        else if (refill_valid && refill_entry == ENTRY_W'(e)) begin
          head_valid[e] <= 1'b1;
          refill_pending[e] <= 1'b0;
        end
        else if (wake[e]) begin
          head_valid[e] <= desc_park[e] && !rest_nonempty[e];
          refill_pending[e] <= rest_nonempty[e];
        end
        else if (desc_park[e] && !parked[e]) begin
          head_valid[e] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      released[e] = live[e] && state[e] == S_BUFFER && writeback_issue && buffer_index[e] == buffer_head && !desc_take[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      // owner and state
      if (desc_miss && allocate[e]) begin
        flow[e] <= desc_flow;
        owner[e] <= desc_packet;
        status[e] <= '0;
        from_buffer[e] <= 1'b0;
        state[e] <= desc_read_start ? S_LANE : S_WAIT;
        ticket[e] <= desc_ticket;
      end
      else if (desc_take[e]) begin
        owner[e] <= desc_packet;
        status[e] <= '0;
        state[e] <= desc_forward_start ? S_LANE : S_WAIT;
        ticket[e] <= desc_ticket;
        if (state[e] == S_BUFFER) begin
          from_buffer[e] <= !(writeback_issue && buffer_index[e] == buffer_head);
        end
        else begin
          from_buffer[e] <= 1'b1;
          buffer_index[e] <= buffer_tail;
        end
      end
      else if (wake[e]) begin
        owner[e] <= head[e];
        status[e] <= '0;
        state[e] <= wake_start ? S_LANE : S_WAIT;
        ticket[e] <= wake_ticket;
        from_buffer[e] <= 1'b1;
        buffer_index[e] <= buffer_tail;
      end
      else if (save_match[e]) begin
        state[e] <= S_BUFFER;
        buffer_index[e] <= buffer_tail;
      end
      else if (start_pick[e]) begin
        state[e] <= S_LANE;
      end
      else begin
        // A waiting entry whose buffered version is written back reads the bank instead.
        if (state[e] == S_WAIT && from_buffer[e] && writeback_issue && buffer_index[e] == buffer_head) begin
          from_buffer[e] <= 1'b0;
        end
      end

      // restore status
      for (int b = 0; b < BANKS; b++) begin
        if (rs_valid[b] && rs_entry[b] == ENTRY_W'(e)) begin
          status[e] <= {rs_corrected[b], rs_uncorrectable[b]};
        end
      end

      // parked packet fields
      if (refill_valid && refill_entry == ENTRY_W'(e)) begin
        head[e] <= refill_word[P_W-1:0];
        rest_head[e] <= refill_word[P_NEXT_LO +: 8];
      end
      else if (desc_park[e] && (wake[e] ? !rest_nonempty[e] : !parked[e])) begin
        head[e] <= desc_packet;
      end
      if (desc_park[e] && !wake[e] && !parked[e]) begin
        rest_head[e] <= spare_slot;
      end
      if (desc_park[e] && !(wake[e] && !rest_nonempty[e])) begin
        rest_tail[e] <= spare_slot;
      end
    end
  end

  // LANE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= CREDIT_W'(PORT_DEPTH);
        lane_issue[lane] <= '0;
        lane_serve[lane] <= '0;
      end
      start_last <= '0;
      pick <= '0;
    end
    else begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= credit[lane]
          - CREDIT_W'(waiting_start[lane] || (wake_start && wake_lane_hot[lane]) || ((desc_read_start || desc_forward_start) && desc_lane_hot[lane]))
          + CREDIT_W'(lane_taken[lane]);
        lane_issue[lane] <= lane_issue[lane]
          + TICKET_W'(wake_join && wake_lane_hot[lane])
          + TICKET_W'(desc_join && desc_lane_hot[lane]);
        lane_serve[lane] <= lane_serve[lane] + TICKET_W'(waiting_start[lane]);
      end
      pick <= next_pick;
      if (|pick_lanes) begin
        start_last <= pick_grant_index;
      end
    end
  end

  // BANK READ REQUEST
  // inject_used is a registered pulse. The register decoder clears the mode
  // at the edge after the read, so the mode is masked for that one cycle to
  // keep a second read from using it.
  assign read_start = read_any || desc_read_start;
  assign inject_pending = !inject_used && (inject_mode == 2'd1 || inject_mode == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
      inject_used <= 1'b0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        rd_valid[b] <= read_start && (read_any ? pick_flow[1:0] : desc_flow[1:0]) == 2'(b);
      end
      inject_used <= read_start && inject_pending;
    end
  end

  always_ff @(posedge clk) begin
    rd_macro <= read_any ? pick_flow[2] : desc_flow[2];
    rd_word <= read_any ? pick_flow[FLOW_W-1:3] : desc_flow[FLOW_W-1:3];
    rd_entry <= read_any ? pick_index : allocate_index;
    rd_lane <= read_any ? pick_packet[P_LANE_LO +: LANE_W] : desc_packet[P_LANE_LO +: LANE_W];
    rd_tag <= read_any ? pick_packet[P_TAG_LO +: TAG_W] : desc_packet[P_TAG_LO +: TAG_W];
    rd_length <= read_any ? pick_packet[P_LENGTH_LO +: LEN_W] : desc_packet[P_LENGTH_LO +: LEN_W];
    rd_first <= read_any ? pick_packet[P_FIRST] : desc_packet[P_FIRST];
    rd_inject <= inject_pending ? inject_mode : 2'd0;
  end

  // FORWARD DECISION
  // Waiting entries go first, then the woken head, then the descriptor.
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= 1'b0;
    end
    else begin
      forward_valid <= forward_any || wake_start || desc_forward_start;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_any) begin
      forward_lane <= pick_packet[P_LANE_LO +: LANE_W];
      forward_tag <= pick_packet[P_TAG_LO +: TAG_W];
      forward_length <= pick_packet[P_LENGTH_LO +: LEN_W];
      forward_first <= pick_packet[P_FIRST];
      forward_index <= pick_buffer_index;
    end
    else if (wake_start) begin
      forward_lane <= wake_head[P_LANE_LO +: LANE_W];
      forward_tag <= wake_head[P_TAG_LO +: TAG_W];
      forward_length <= wake_head[P_LENGTH_LO +: LEN_W];
      forward_first <= wake_head[P_FIRST];
      forward_index <= buffer_tail;
    end
    else begin
      forward_lane <= desc_lane;
      forward_tag <= desc_packet[P_TAG_LO +: TAG_W];
      forward_length <= desc_packet[P_LENGTH_LO +: LEN_W];
      forward_first <= desc_packet[P_FIRST];
      forward_index <= desc_take_index;
    end
  end

  // COUNTS AND EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      live_count <= '0;
      ev_unknown_save <= 1'b0;
    end
    else begin
      live_count <= live_count + ENTRY_W'(desc_miss) - ENTRY_W'(|released);
      ev_unknown_save <= save_valid && !save_hit;
    end
  end

  always_comb begin
    wait_bank = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        wait_bank[b] |= live[e] && state[e] == S_WAIT && !from_buffer[e] && flow[e][1:0] == 2'(b);
      end
    end
  end

  always_comb begin
    busy = |rd_valid || forward_valid || ev_unknown_save || inject_used || |refill_pending;
    for (int lane = 0; lane < LANES; lane++) begin
      busy |= has_wait[lane];
    end
  end

  // ASSERTIONS
  a_one_match : assert property (@(posedge clk) disable iff (rst !== 1'b0) (desc_match & (desc_match - 1'b1)) == '0)
    else $error("flow held by two table entries");

  a_one_owner : assert property (@(posedge clk) disable iff (rst !== 1'b0) (save_match & (save_match - 1'b1)) == '0)
    else $error("lane and tag held by two table entries");

  a_save_during_refill : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(|(save_match & refill_pending)))
    else $error("save of a flow whose parked head is still being refilled");

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_checks
    logic [ENTRIES-1:0]  lane_wait_heads;
    logic [TICKET_W-1:0] lane_waiting;
    logic [TICKET_W-1:0] lane_span;

    always_comb begin
      lane_waiting = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        lane_wait_heads[e] = wait_head[e] && owner_lane_hot[e][lane];
        lane_waiting = lane_waiting + TICKET_W'(live[e] && state[e] == S_WAIT && owner_lane_hot[e][lane]);
      end
    end

    assign lane_span = lane_issue[lane] - lane_serve[lane];

    a_one_wait_head : assert property (@(posedge clk) disable iff (rst !== 1'b0) (lane_wait_heads & (lane_wait_heads - 1'b1)) == '0)
      else $error("lane %0d has two oldest waiting entries", lane);

    a_wait_count : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      lane_waiting == lane_span)
      else $error("lane %0d ticket span does not match its waiting entries", lane);
  end

  a_credit : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !((desc_read_start || desc_forward_start) && !(|(desc_lane_hot & credit_ok))))
    else $error("start without a credit");

endmodule
