-- SIZES

const
  LANE_COUNT: 2;
  FLOW_COUNT: 3;                   -- flows 0 and 1 in macro 0, flow 2 in macro 1
  TAG_COUNT: 3;                    -- tags per lane, one more than the credits
  CREDITS: 2;                      -- lane port queue entries
  FWD_DEPTH: 2;
  PARK_SLOTS: 2;
  OPEN_LIMIT: 4;                   -- open packets of both lanes together
  DRAIN_LIMIT: 20;                 -- cycles to the next completion when every lane acts
  VERSION_TOP: 7;
  READ_STAGES: 6;                  -- centre request, request, access, read, checked, restore
  ACCESS_STAGE: 2;                 -- SRAM sampled as a request enters this stage

-- TYPES

type
  lane_t: scalarset(LANE_COUNT);
  flow_t: 0..FLOW_COUNT-1;
  tag_t: 0..TAG_COUNT-1;
  slot_t: 0..FWD_DEPTH-1;
  park_t: 0..PARK_SLOTS-1;
  macro_t: 0..1;
  version_t: 0..VERSION_TOP;
  credit_t: 0..CREDITS;
  wait_t: 0..FLOW_COUNT;
  stage_t: 0..READ_STAGES-1;
  entry_state_t: enum { S_WAIT, S_LANE, S_BUFFER };
  lane_bits_t: array [lane_t] of boolean;

  packet_t: record
    lane: lane_t;
    tag: tag_t;
  end;

  -- Versions count the packets of a flow and are kept relative to the
  -- version in the flow's SRAM word, so the SRAM word is always version 0.
  restore_t: record
    valid: boolean;
    packet: packet_t;
    version: version_t;
  end;

  forward_t: record
    valid: boolean;
    packet: packet_t;
    index: slot_t;
  end;

  -- Tickets are kept relative to the lane's serve count, so the oldest
  -- waiting entry of a lane has ticket 0.
  entry_t: record
    live: boolean;
    state: entry_state_t;
    from_buffer: boolean;
    buffer_index: slot_t;
    owner: packet_t;
    ticket: 0..FLOW_COUNT-1;
    head_valid: boolean;
    refill_pending: boolean;
    head: packet_t;
    rest_head: park_t;
    rest_tail: park_t;
  end;

  buffer_entry_t: record
    valid: boolean;
    flow: flow_t;
    version: version_t;
  end;

  write_t: record
    valid: boolean;
    flow: flow_t;
    version: version_t;
  end;

  park_word_t: record
    packet: packet_t;
    next: park_t;
  end;

  port_t: record
    head: restore_t;
    second: restore_t;
    taken: boolean;
  end;

  save_t: record
    valid: boolean;
    packet: packet_t;
    version: version_t;
  end;

  open_t: record
    valid: boolean;
    accepted: boolean;
    flow: flow_t;
    seq: version_t;                -- version this packet must be restored with
  end;

  state_t: record
    -- INGRESS FIFO OUTPUT
    desc_valid: boolean;
    desc: packet_t;
    desc_flow: flow_t;

    -- TABLE
    entry: array [flow_t] of entry_t;
    credit: array [lane_t] of credit_t;
    waiting: array [lane_t] of wait_t;
    start_last: lane_t;
    pick_valid: boolean;           -- waiting entry picked to start in the next cycle
    pick_flow: flow_t;

    -- PARKING QUEUE
    park_mem: array [park_t] of park_word_t;
    free_map: array [park_t] of boolean;
    spare_valid: boolean;
    spare_slot: park_t;
    park_write_enable: boolean;
    park_write_slot: park_t;
    park_write_word: park_word_t;
    park_read_enable: boolean;
    park_read_slot: park_t;
    park_read_entry: flow_t;
    refill_valid: boolean;
    refill_entry: flow_t;
    refill_word: park_word_t;

    -- FORWARDING BUFFER
    buffer: array [slot_t] of buffer_entry_t;
    buffer_head: slot_t;
    buffer_tail: slot_t;
    buffer_count: 0..FWD_DEPTH;
    buffer_full: boolean;
    forward: forward_t;
    forward_out: restore_t;
    flight: restore_t;

    -- BANK
    read_pipe: array [stage_t] of restore_t;
    wr: write_t;
    write: write_t;

    -- LANE PORTS AND SAVE CROSSBAR
    port: array [lane_t] of port_t;
    save_ready: lane_bits_t;
    last_grant: lane_t;
    accepted: save_t;
    select: save_t;

    -- NOC, LANES AND CHECKS
    open: array [lane_t] of array [tag_t] of open_t;
    held: array [lane_t] of save_t;
    offer: array [lane_t] of save_t;
    accepted_count: array [flow_t] of version_t;
    restored: array [flow_t] of version_t;
  end;

var
  s: state_t;

-- HELPERS

function key(f: flow_t): macro_t;
begin
  return (f = 2) ? 1 : 0;
end;

function slot_next(i: slot_t): slot_t;
begin
  return (i + 1) % FWD_DEPTH;
end;

function slot_prev(i: slot_t): slot_t;
begin
  return (i + FWD_DEPTH - 1) % FWD_DEPTH;
end;

-- Round robin over two lanes: a lane that requests alone wins, and of two
-- the one that did not win last.
function round_robin(request: lane_bits_t; last: lane_t): lane_t;
begin
  for l: lane_t do
    if request[l] & l != last then return l; end;
  end;
  return last;
end;

function holds(r: restore_t; f: flow_t): boolean;
begin
  if r.valid then
    return s.open[r.packet.lane][r.packet.tag].flow = f;
  end;
  return false;
end;

function holds_save(v: save_t; f: flow_t): boolean;
begin
  if v.valid then
    return s.open[v.packet.lane][v.packet.tag].flow = f;
  end;
  return false;
end;

-- Packets of a flow that hold its context, from restore start to the save
-- lookup.
function holders(f: flow_t): 0..32;
var n: 0..32;
begin
  n := 0;
  for i: stage_t do
    if holds(s.read_pipe[i], f) then n := n + 1; end;
  end;
  if s.forward.valid then
    if s.open[s.forward.packet.lane][s.forward.packet.tag].flow = f then n := n + 1; end;
  end;
  if holds(s.forward_out, f) then n := n + 1; end;
  if holds(s.flight, f) then n := n + 1; end;
  for l: lane_t do
    if holds(s.port[l].head, f) then n := n + 1; end;
    if holds(s.port[l].second, f) then n := n + 1; end;
    if holds_save(s.held[l], f) then n := n + 1; end;
    if holds_save(s.offer[l], f) then n := n + 1; end;
  end;
  if holds_save(s.accepted, f) then n := n + 1; end;
  if holds_save(s.select, f) then n := n + 1; end;
  return n;
end;

-- Restores started for a lane whose credit has not yet returned.
function lane_in_flight(l: lane_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for i: stage_t do
    if s.read_pipe[i].valid then
      if s.read_pipe[i].packet.lane = l then n := n + 1; end;
    end;
  end;
  if s.forward.valid then
    if s.forward.packet.lane = l then n := n + 1; end;
  end;
  if s.forward_out.valid then
    if s.forward_out.packet.lane = l then n := n + 1; end;
  end;
  if s.flight.valid then
    if s.flight.packet.lane = l then n := n + 1; end;
  end;
  if s.port[l].head.valid then n := n + 1; end;
  if s.port[l].second.valid then n := n + 1; end;
  if s.port[l].taken then n := n + 1; end;
  return n;
end;

function buffered_versions(f: flow_t): 0..FWD_DEPTH;
var n: 0..FWD_DEPTH;
begin
  n := 0;
  for i: slot_t do
    if s.buffer[i].valid then
      if s.buffer[i].flow = f then n := n + 1; end;
    end;
  end;
  return n;
end;

function waiting_on_lane(l: lane_t): wait_t;
var n: wait_t;
begin
  n := 0;
  for f: flow_t do
    if s.entry[f].live then
      if s.entry[f].state = S_WAIT & s.entry[f].owner.lane = l then n := n + 1; end;
    end;
  end;
  return n;
end;

function open_total(): 0..LANE_COUNT*TAG_COUNT;
var n: 0..LANE_COUNT*TAG_COUNT;
begin
  n := 0;
  for l: lane_t do
    for t: tag_t do
      if s.open[l][t].valid then n := n + 1; end;
    end;
  end;
  return n;
end;

-- VERSION REBASE

procedure shift(var v: version_t; w: version_t);
begin
  if v < w then
    error "SRAM write of a version older than a live copy";
  end;
  v := v - w;
end;

procedure shift_restore(var r: restore_t; var c: state_t; f: flow_t; w: version_t);
begin
  if r.valid then
    if c.open[r.packet.lane][r.packet.tag].flow = f & !isundefined(r.version) then
      shift(r.version, w);
    end;
  end;
end;

procedure shift_save(var v: save_t; var c: state_t; f: flow_t; w: version_t);
begin
  if v.valid then
    if c.open[v.packet.lane][v.packet.tag].flow = f then
      shift(v.version, w);
    end;
  end;
end;

-- Called when the SRAM word of flow f takes version w, which then becomes
-- version 0. Every live version of f moves down by w.
procedure rebase(var c: state_t; f: flow_t; w: version_t);
begin
  shift(c.accepted_count[f], w);
  shift(c.restored[f], w);
  for l: lane_t do
    for t: tag_t do
      if c.open[l][t].valid & c.open[l][t].accepted & c.open[l][t].flow = f then
        shift(c.open[l][t].seq, w);
      end;
    end;
    shift_save(c.held[l], c, f, w);
    shift_save(c.offer[l], c, f, w);
    shift_restore(c.port[l].head, c, f, w);
    shift_restore(c.port[l].second, c, f, w);
  end;
  shift_save(c.accepted, c, f, w);
  shift_save(c.select, c, f, w);
  for i: slot_t do
    if !isundefined(c.buffer[i].flow) then
      if c.buffer[i].flow = f then shift(c.buffer[i].version, w); end;
    end;
  end;
  if c.wr.valid & c.wr.flow = f then shift(c.wr.version, w); end;
  if c.write.valid & c.write.flow = f then shift(c.write.version, w); end;
  for i: stage_t do
    shift_restore(c.read_pipe[i], c, f, w);
  end;
  shift_restore(c.forward_out, c, f, w);
  shift_restore(c.flight, c, f, w);
end;

-- CANONICAL NUMBERING

-- The buffer is a ring and the parking slots are handed out one at a time,
-- so renumbering either leaves the behaviour unchanged. The buffer head is
-- kept at 0 and the spare slot at 0.
procedure flip_slot(var i: slot_t);
begin
  if !isundefined(i) then
    i := (i + 1) % FWD_DEPTH;
  end;
end;

procedure rotate_buffer(var c: state_t);
var b: buffer_entry_t;
begin
  b := c.buffer[0];
  c.buffer[0] := c.buffer[1];
  c.buffer[1] := b;
  flip_slot(c.buffer_head);
  flip_slot(c.buffer_tail);
  for f: flow_t do
    flip_slot(c.entry[f].buffer_index);
  end;
  flip_slot(c.forward.index);
end;

procedure flip_park(var p: park_t);
begin
  if !isundefined(p) then
    p := 1 - p;
  end;
end;

procedure swap_park_slots(var c: state_t);
var w: park_word_t;
    m: boolean;
begin
  w := c.park_mem[0];
  c.park_mem[0] := c.park_mem[1];
  c.park_mem[1] := w;
  for p: park_t do
    flip_park(c.park_mem[p].next);
  end;
  m := c.free_map[0];
  c.free_map[0] := c.free_map[1];
  c.free_map[1] := m;
  flip_park(c.spare_slot);
  flip_park(c.park_write_slot);
  flip_park(c.park_write_word.next);
  flip_park(c.park_read_slot);
  flip_park(c.refill_word.next);
  for f: flow_t do
    flip_park(c.entry[f].rest_head);
    flip_park(c.entry[f].rest_tail);
  end;
end;

-- Tags are only compared, so the tags of a lane are renumbered in the
-- order of their packets (open before free, accepted before waiting at
-- the ingress, then by flow and version).
procedure swap_packet_tag(var p: packet_t; l: lane_t; t1: tag_t; t2: tag_t);
begin
  if !isundefined(p.lane) then
    if p.lane = l then
      if p.tag = t1 then
        p.tag := t2;
      elsif p.tag = t2 then
        p.tag := t1;
      end;
    end;
  end;
end;

procedure swap_tags(var c: state_t; l: lane_t; t1: tag_t; t2: tag_t);
var o: open_t;
begin
  o := c.open[l][t1];
  c.open[l][t1] := c.open[l][t2];
  c.open[l][t2] := o;
  swap_packet_tag(c.desc, l, t1, t2);
  for f: flow_t do
    swap_packet_tag(c.entry[f].owner, l, t1, t2);
    swap_packet_tag(c.entry[f].head, l, t1, t2);
  end;
  for p: park_t do
    swap_packet_tag(c.park_mem[p].packet, l, t1, t2);
  end;
  swap_packet_tag(c.park_write_word.packet, l, t1, t2);
  swap_packet_tag(c.refill_word.packet, l, t1, t2);
  for i: stage_t do
    swap_packet_tag(c.read_pipe[i].packet, l, t1, t2);
  end;
  swap_packet_tag(c.forward.packet, l, t1, t2);
  swap_packet_tag(c.forward_out.packet, l, t1, t2);
  swap_packet_tag(c.flight.packet, l, t1, t2);
  for k: lane_t do
    swap_packet_tag(c.port[k].head.packet, l, t1, t2);
    swap_packet_tag(c.port[k].second.packet, l, t1, t2);
    swap_packet_tag(c.held[k].packet, l, t1, t2);
    swap_packet_tag(c.offer[k].packet, l, t1, t2);
  end;
  swap_packet_tag(c.accepted.packet, l, t1, t2);
  swap_packet_tag(c.select.packet, l, t1, t2);
end;

function tag_key(o: open_t): 0..63;
begin
  if !o.valid then
    return 63;
  elsif !o.accepted then
    return 62;
  end;
  return o.flow * 8 + o.seq;
end;

procedure sort_tags(var c: state_t);
begin
  for l: lane_t do
    for pass := 1 to TAG_COUNT-1 do
      for t := 0 to TAG_COUNT-2 do
        if tag_key(c.open[l][t]) > tag_key(c.open[l][t+1]) then
          swap_tags(c, l, t, t+1);
        end;
      end;
    end;
  end;
end;

-- Flows 0 and 1 share a macro, so they can be exchanged. The flow with
-- the smaller entry key is kept as flow 0.
procedure flip_flow(var f: flow_t);
begin
  if !isundefined(f) then
    if f = 0 then
      f := 1;
    elsif f = 1 then
      f := 0;
    end;
  end;
end;

procedure swap_flows(var c: state_t);
var e: entry_t;
    v: version_t;
begin
  e := c.entry[0];
  c.entry[0] := c.entry[1];
  c.entry[1] := e;
  v := c.accepted_count[0];
  c.accepted_count[0] := c.accepted_count[1];
  c.accepted_count[1] := v;
  v := c.restored[0];
  c.restored[0] := c.restored[1];
  c.restored[1] := v;
  for l: lane_t do
    for t: tag_t do
      flip_flow(c.open[l][t].flow);
    end;
  end;
  for i: slot_t do
    flip_flow(c.buffer[i].flow);
  end;
  flip_flow(c.wr.flow);
  flip_flow(c.write.flow);
  flip_flow(c.desc_flow);
  flip_flow(c.park_read_entry);
  flip_flow(c.refill_entry);
  flip_flow(c.pick_flow);
end;

procedure flow_key(var c: state_t; f: flow_t; var k: 0..63);
begin
  k := c.accepted_count[f];
  if c.entry[f].live then
    switch c.entry[f].state
    case S_WAIT:
      k := k + 16;
    case S_LANE:
      k := k + 32;
    else
      k := k + 48;
    end;
  end;
end;

-- RESTORE ARRIVAL AT A LANE PORT

procedure check_arrival(var n: state_t; var c: state_t; r: restore_t);
var f: flow_t;
begin
  if !c.open[r.packet.lane][r.packet.tag].valid then
    error "restore for a tag that is not open";
  end;
  f := c.open[r.packet.lane][r.packet.tag].flow;
  if !c.entry[f].live | c.entry[f].state != S_LANE | c.entry[f].owner != r.packet then
    error "restore for a packet that does not own its flow";
  end;
  if c.open[r.packet.lane][r.packet.tag].seq != c.restored[f] + 1 then
    error "restore out of descriptor order";
  end;
  if r.version != c.open[r.packet.lane][r.packet.tag].seq then
    error "restore does not carry the newest version";
  end;
  n.restored[f] := c.restored[f] + 1;
end;

-- ONE CLOCK CYCLE

-- A lane that acts takes the restore at its port when it holds no packet,
-- or offers the save of the packet it holds.
procedure cycle(var state: state_t; act: lane_bits_t);
var
  c: state_t;
  n: state_t;
  ready: lane_bits_t;

  -- descriptor
  d_valid: boolean;
  d_flow: flow_t;
  d_packet: packet_t;
  d_key: macro_t;
  d_miss: boolean;
  d_take_any: boolean;
  d_park_any: boolean;
  d_take_index: slot_t;
  d_lane_ok: boolean;
  d_read_start: boolean;
  d_forward_start: boolean;
  d_join: boolean;
  d_ticket: wait_t;

  -- per entry
  s_match: array [flow_t] of boolean;
  parked: array [flow_t] of boolean;
  rest_more: array [flow_t] of boolean;
  wait_head: array [flow_t] of boolean;
  start_candidate: array [flow_t] of boolean;
  start_pick: array [flow_t] of boolean;
  wake: array [flow_t] of boolean;
  d_take: array [flow_t] of boolean;
  d_park: array [flow_t] of boolean;
  released: array [flow_t] of boolean;

  -- per lane
  credit_ok: lane_bits_t;
  has_wait: lane_bits_t;
  pick_lanes: lane_bits_t;
  pick_grant: lane_t;
  pick_any: boolean;
  started: lane_bits_t;

  -- decisions
  head_valid: boolean;
  head_key: macro_t;
  writeback_priority: boolean;
  writeback_issue: boolean;
  read_key_conflict: boolean;
  start_any: boolean;
  start_from_buffer: boolean;
  read_any: boolean;
  forward_any: boolean;
  pick: flow_t;
  wake_any: boolean;
  wake_flow: flow_t;
  wake_lane: lane_t;
  wake_start: boolean;
  wake_join: boolean;
  wake_ticket: wait_t;
  save_hit: boolean;
  hit_flow: flow_t;
  park_waking: boolean;
  park_parked: boolean;
  park_append: boolean;
  park_new_list: boolean;
  spare_take: boolean;
  spare_load: boolean;
  refill_read_valid: boolean;
  slot_free_valid: boolean;
  slot_free: park_t;

  -- save crossbar
  in_flight: 0..3;
  buffer_in_use: 0..FWD_DEPTH+3;
  buffer_room: boolean;
  candidate: lane_bits_t;
  any_candidate: boolean;
  save_grant: lane_t;
  release: 0..1;

  -- port queue
  bank_arrival: restore_t;
  forward_arrival: restore_t;
  arrival: restore_t;
  hold_head: boolean;

  -- canonical numbering
  key0: 0..63;
  key1: 0..63;
begin
  c := state;
  d_flow := 0;
  d_key := 0;
  head_key := 0;
  pick := 0;
  wake_flow := 0;
  hit_flow := 0;
  wake_ticket := 0;
  d_ticket := 0;
  slot_free := 0;

  -- LANE INPUTS
  for l: lane_t do
    ready[l] := false;
    if act[l] then
      if c.held[l].valid then
        c.offer[l] := c.held[l];
        undefine c.held[l];
        c.held[l].valid := false;
      else
        ready[l] := true;
      end;
    end;
  end;
  n := c;

  -- DESCRIPTOR
  d_valid := c.desc_valid & c.spare_valid & exists f: flow_t do !c.entry[f].live end;
  if c.desc_valid then
    d_flow := c.desc_flow;
    d_packet := c.desc;
    d_key := key(d_flow);
  end;

  -- MATCH
  for f: flow_t do
    s_match[f] := c.select.valid & c.entry[f].live & c.entry[f].state = S_LANE &
                  c.entry[f].owner = c.select.packet;
    parked[f] := c.entry[f].head_valid | c.entry[f].refill_pending;
    rest_more[f] := parked[f] & c.entry[f].rest_head != c.entry[f].rest_tail;
    wait_head[f] := c.entry[f].live & c.entry[f].state = S_WAIT & c.entry[f].ticket = 0;
  end;
  for l: lane_t do
    credit_ok[l] := c.credit[l] != 0;
    has_wait[l] := c.waiting[l] != 0;
  end;

  -- WAITING STARTS
  -- The entry picked at the last edge starts if it is still a candidate,
  -- and the round robin picks the next one among the other candidates.
  head_valid := c.buffer_count != 0;
  if head_valid then
    head_key := key(c.buffer[c.buffer_head].flow);
  end;
  writeback_priority := head_valid & c.buffer_full;
  read_key_conflict := false;
  start_any := false;
  start_from_buffer := false;
  for l: lane_t do
    pick_lanes[l] := false;
    started[l] := false;
  end;
  for f: flow_t do
    start_candidate[f] := wait_head[f];
    if wait_head[f] then
      start_candidate[f] := credit_ok[c.entry[f].owner.lane] &
        (c.entry[f].from_buffer | !(writeback_priority & key(f) = head_key));
    end;
    start_pick[f] := start_candidate[f] & c.pick_valid;
    if start_pick[f] then
      start_pick[f] := c.pick_flow = f;
    end;
    if start_pick[f] then
      start_any := true;
      pick := f;
      start_from_buffer := c.entry[f].from_buffer;
      started[c.entry[f].owner.lane] := true;
      if !c.entry[f].from_buffer & head_valid then
        if key(f) = head_key then read_key_conflict := true; end;
      end;
    end;
    if start_candidate[f] & !start_pick[f] then
      pick_lanes[c.entry[f].owner.lane] := true;
    end;
  end;
  read_any := start_any & !start_from_buffer;
  forward_any := start_any & start_from_buffer;
  pick_any := exists l: lane_t do pick_lanes[l] end;
  if pick_any then
    pick_grant := round_robin(pick_lanes, c.start_last);
    n.start_last := pick_grant;
    n.pick_valid := true;
    for f: flow_t do
      if start_candidate[f] & !start_pick[f] then
        if c.entry[f].owner.lane = pick_grant then
          n.pick_flow := f;
        end;
      end;
    end;
  else
    n.pick_valid := false;
    undefine n.pick_flow;
  end;

  -- WRITE-BACK ARBITRATION
  writeback_issue := head_valid;
  if head_valid & !c.buffer_full then
    if (d_valid & d_key = head_key) | read_key_conflict then
      writeback_issue := false;
    end;
  end;

  -- WAKE
  wake_any := false;
  for f: flow_t do
    wake[f] := s_match[f] & c.entry[f].head_valid;
    if wake[f] then
      wake_any := true;
      wake_flow := f;
      wake_lane := c.entry[f].head.lane;
    end;
  end;
  wake_start := false;
  if wake_any & !forward_any then
    wake_start := credit_ok[wake_lane] & !has_wait[wake_lane];
  end;
  wake_join := wake_any & !wake_start;

  -- DESCRIPTOR OUTCOME
  d_take_any := false;
  d_park_any := false;
  d_take_index := c.buffer_tail;
  for f: flow_t do
    d_take[f] := false;
    d_park[f] := false;
    if d_valid & f = d_flow & c.entry[f].live then
      d_take[f] := c.entry[f].state = S_BUFFER | (s_match[f] & !parked[f]);
      d_park[f] := !d_take[f];
      if d_take[f] & c.entry[f].state = S_BUFFER then
        d_take_index := c.entry[f].buffer_index;
      end;
    end;
    d_take_any := d_take_any | d_take[f];
    d_park_any := d_park_any | d_park[f];
  end;
  d_miss := d_valid & !c.entry[d_flow].live;
  d_lane_ok := false;
  if d_valid then
    d_lane_ok := credit_ok[d_packet.lane] & !has_wait[d_packet.lane] &
                 !(wake_any & wake_lane = d_packet.lane);
  end;
  d_read_start := d_miss & d_lane_ok & !read_any;
  if d_read_start & writeback_priority then
    if d_key = head_key then d_read_start := false; end;
  end;
  d_forward_start := d_take_any & d_lane_ok & !forward_any & !wake_start;
  d_join := (d_miss & !d_read_start) | (d_take_any & !d_forward_start);

  -- WAIT TICKETS
  if wake_any then
    wake_ticket := c.waiting[wake_lane];
  end;
  if d_valid then
    d_ticket := c.waiting[d_packet.lane];
    if wake_join & wake_lane = d_packet.lane then
      d_ticket := d_ticket + 1;
    end;
  end;

  -- PARKING
  park_waking := d_park_any & wake_any & d_flow = wake_flow;
  park_parked := d_park_any & parked[d_flow];
  park_append := false;
  if d_park_any then
    park_append := park_waking ? rest_more[d_flow] : park_parked;
  end;
  park_new_list := d_park_any & !park_waking & !park_parked;
  spare_take := park_append | park_new_list;
  if spare_take & !c.spare_valid then
    error "park without a spare slot";
  end;
  refill_read_valid := wake_any & rest_more[wake_flow];
  slot_free_valid := wake_any & (refill_read_valid | !park_waking);
  if slot_free_valid then
    slot_free := refill_read_valid ? c.entry[wake_flow].rest_head : c.entry[wake_flow].rest_tail;
  end;

  -- SAVE RESULT
  save_hit := false;
  for f: flow_t do
    if s_match[f] then
      if save_hit then
        error "lane and tag held by two table entries";
      end;
      save_hit := true;
      hit_flow := f;
    end;
  end;
  if c.select.valid & !save_hit then
    error "save of an open packet matches no entry";
  end;
  for f: flow_t do
    if s_match[f] & c.entry[f].refill_pending then
      error "save of a flow whose parked head is still being refilled";
    end;
  end;

  -- HAZARDS REACHED
  cover "descriptor and save of one flow in one cycle, descriptor takes over"
    d_take_any & save_hit & d_flow = hit_flow;
  cover "descriptor and save of one flow in one cycle, descriptor parks"
    park_waking;
  cover "descriptor in the cycle its flow's buffered version is written back"
    d_take_any & writeback_issue & c.entry[d_flow].state = S_BUFFER &
    c.entry[d_flow].buffer_index = c.buffer_head;
  cover "descriptor parks while its list head is refilled"
    d_park_any & c.entry[d_flow].refill_pending;
  cover "save wakes a parked head and refills the next one"
    refill_read_valid;
  cover "woken successor waits for a credit"
    wake_join;
  cover "descriptor waits for a credit"
    d_join & d_miss;
  cover "waiting successor forwarded from an entry freed in the same cycle"
    forward_any & writeback_issue & c.entry[pick].buffer_index = c.buffer_head;
  cover "write-back wins over a read of its macro on a full buffer"
    writeback_issue & c.buffer_full & d_valid & d_miss & d_key = head_key;
  cover "bank read and write-back issued in one cycle"
    (read_any | d_read_start) & writeback_issue;

  -- RELEASE
  for f: flow_t do
    released[f] := c.entry[f].live & c.entry[f].state = S_BUFFER & writeback_issue &
                   c.entry[f].buffer_index = c.buffer_head & !d_take[f];
  end;

  -- ENTRY UPDATE
  for f: flow_t do
    if d_miss & f = d_flow then
      n.entry[f].live := true;
      n.entry[f].head_valid := false;
      n.entry[f].refill_pending := false;
      undefine n.entry[f].head;
      undefine n.entry[f].rest_head;
      undefine n.entry[f].rest_tail;
    elsif released[f] then
      undefine n.entry[f];
      n.entry[f].live := false;
      n.entry[f].head_valid := false;
      n.entry[f].refill_pending := false;
    end;

    if !(d_miss & f = d_flow) then
      if c.refill_valid & c.refill_entry = f then
        n.entry[f].head_valid := true;
        n.entry[f].refill_pending := false;
      elsif wake[f] then
        n.entry[f].head_valid := d_park[f] & !rest_more[f];
        n.entry[f].refill_pending := rest_more[f];
      elsif d_park[f] & !parked[f] then
        n.entry[f].head_valid := true;
      end;
    end;

    if d_miss & f = d_flow then
      n.entry[f].owner := d_packet;
      n.entry[f].from_buffer := false;
      undefine n.entry[f].buffer_index;
      n.entry[f].state := d_read_start ? S_LANE : S_WAIT;
      n.entry[f].ticket := d_read_start ? 0 : d_ticket;
    elsif d_take[f] then
      n.entry[f].owner := d_packet;
      n.entry[f].state := d_forward_start ? S_LANE : S_WAIT;
      n.entry[f].ticket := d_forward_start ? 0 : d_ticket;
      if c.entry[f].state = S_BUFFER then
        n.entry[f].from_buffer := !(writeback_issue & c.entry[f].buffer_index = c.buffer_head);
      else
        n.entry[f].from_buffer := true;
        n.entry[f].buffer_index := c.buffer_tail;
      end;
    elsif wake[f] then
      n.entry[f].owner := c.entry[f].head;
      n.entry[f].state := wake_start ? S_LANE : S_WAIT;
      n.entry[f].ticket := wake_start ? 0 : wake_ticket;
      n.entry[f].from_buffer := true;
      n.entry[f].buffer_index := c.buffer_tail;
    elsif s_match[f] then
      n.entry[f].state := S_BUFFER;
      n.entry[f].buffer_index := c.buffer_tail;
    elsif start_pick[f] then
      n.entry[f].state := S_LANE;
    elsif c.entry[f].live & c.entry[f].state = S_WAIT & c.entry[f].from_buffer &
          writeback_issue & c.entry[f].buffer_index = c.buffer_head then
      -- the buffered context is written back, so the waiting entry reads the bank
      cover "waiting successor switches to the bank" true;
      n.entry[f].from_buffer := false;
    end;

    if c.refill_valid & c.refill_entry = f then
      n.entry[f].head := c.refill_word.packet;
      n.entry[f].rest_head := c.refill_word.next;
    elsif d_park[f] & (wake[f] ? !rest_more[f] : !parked[f]) then
      n.entry[f].head := d_packet;
    end;
    if d_park[f] & !wake[f] & !parked[f] then
      n.entry[f].rest_head := c.spare_slot;
    end;
    if d_park[f] & !(wake[f] & !rest_more[f]) then
      n.entry[f].rest_tail := c.spare_slot;
    end;
  end;

  -- tickets follow the serve count, and fields that the state does not
  -- use are cleared
  for f: flow_t do
    if n.entry[f].live then
      if n.entry[f].state != S_WAIT then
        undefine n.entry[f].ticket;
        undefine n.entry[f].from_buffer;
      elsif started[n.entry[f].owner.lane] then
        n.entry[f].ticket := n.entry[f].ticket - 1;
      end;
      if n.entry[f].state = S_BUFFER then
        undefine n.entry[f].owner;
      end;
      if n.entry[f].state = S_LANE |
         (n.entry[f].state = S_WAIT & !n.entry[f].from_buffer) then
        undefine n.entry[f].buffer_index;
      end;
      if !n.entry[f].head_valid then
        undefine n.entry[f].head;
        if !n.entry[f].refill_pending then
          undefine n.entry[f].rest_head;
          undefine n.entry[f].rest_tail;
        end;
      end;
    end;
  end;

  -- LANE UPDATE
  for l: lane_t do
    if (started[l] | (wake_start & wake_lane = l) |
        ((d_read_start | d_forward_start) & d_packet.lane = l)) & !credit_ok[l] then
      error "start without a credit";
    end;
    n.credit[l] := c.credit[l] + (c.port[l].taken ? 1 : 0)
      - ((started[l] | (wake_start & wake_lane = l) |
          ((d_read_start | d_forward_start) & d_packet.lane = l)) ? 1 : 0);
    n.waiting[l] := c.waiting[l]
      + ((wake_join & wake_lane = l) ? 1 : 0)
      + ((d_join & d_valid & d_packet.lane = l) ? 1 : 0)
      - (started[l] ? 1 : 0);
  end;

  -- PARKING QUEUE
  if c.park_write_enable then
    if c.park_read_enable & c.park_read_slot = c.park_write_slot then
      error "refill reads the slot being written";
    end;
    n.park_mem[c.park_write_slot] := c.park_write_word;
  end;
  n.park_write_enable := park_append;
  if park_append then
    n.park_write_slot := c.entry[d_flow].rest_tail;
    n.park_write_word.packet := d_packet;
    n.park_write_word.next := c.spare_slot;
  else
    undefine n.park_write_slot;
    undefine n.park_write_word;
  end;
  n.park_read_enable := refill_read_valid;
  if refill_read_valid then
    n.park_read_slot := c.entry[wake_flow].rest_head;
    n.park_read_entry := wake_flow;
  else
    undefine n.park_read_slot;
    undefine n.park_read_entry;
  end;
  n.refill_valid := c.park_read_enable;
  if c.park_read_enable then
    n.refill_entry := c.park_read_entry;
    n.refill_word := c.park_mem[c.park_read_slot];
  else
    undefine n.refill_entry;
    undefine n.refill_word;
  end;

  -- free map and spare slot
  spare_load := (!c.spare_valid | spare_take) & exists p: park_t do c.free_map[p] end;
  if spare_load then
    for p: park_t do
      if c.free_map[p] & !(exists q: park_t do q < p & c.free_map[q] end) then
        n.free_map[p] := false;
        n.spare_slot := p;
      end;
    end;
  end;
  if slot_free_valid then
    if c.free_map[slot_free] then
      error "parking slot freed twice";
    end;
    if !(spare_load & n.spare_slot = slot_free) then
      n.free_map[slot_free] := true;
    end;
  end;
  n.spare_valid := (c.spare_valid & !spare_take) | spare_load;
  if !n.spare_valid then
    undefine n.spare_slot;
  end;
  -- Only slots inside a list hold a descriptor. A free slot, the spare and
  -- the spare at a list tail are cleared once no refill reads them.
  for p: park_t do
    if (n.free_map[p] | (n.spare_valid & n.spare_slot = p) |
        exists f: flow_t do
          (n.entry[f].head_valid | n.entry[f].refill_pending) & n.entry[f].rest_tail = p
        end) &
       !(n.park_read_enable & n.park_read_slot = p) then
      undefine n.park_mem[p];
    end;
  end;

  -- BANK READ REQUEST
  for i := 1 to READ_STAGES-1 do
    n.read_pipe[i] := c.read_pipe[i-1];
  end;
  if c.read_pipe[ACCESS_STAGE-1].valid then
    n.read_pipe[ACCESS_STAGE].version := 1;
  end;
  if read_any | d_read_start then
    n.read_pipe[0].valid := true;
    n.read_pipe[0].packet := read_any ? c.entry[pick].owner : d_packet;
    undefine n.read_pipe[0].version;
  else
    undefine n.read_pipe[0];
    n.read_pipe[0].valid := false;
  end;

  -- FORWARD DECISION
  n.forward.valid := forward_any | wake_start | d_forward_start;
  if forward_any then
    n.forward.packet := c.entry[pick].owner;
    n.forward.index := c.entry[pick].buffer_index;
  elsif wake_start then
    n.forward.packet := c.entry[wake_flow].head;
    n.forward.index := c.buffer_tail;
  elsif d_forward_start then
    n.forward.packet := d_packet;
    n.forward.index := d_take_index;
  else
    undefine n.forward;
    n.forward.valid := false;
  end;

  -- FORWARDING BUFFER
  -- The forward reads its entry in the cycle after the decision, before
  -- this edge writes the buffer.
  if c.forward.valid then
    if !c.buffer[c.forward.index].valid &
       !(c.wr.valid & slot_prev(c.buffer_head) = c.forward.index) then
      error "forward from a buffer entry that was free before the decision";
    end;
    n.forward_out.valid := true;
    n.forward_out.packet := c.forward.packet;
    n.forward_out.version := c.buffer[c.forward.index].version + 1;
  else
    undefine n.forward_out;
    n.forward_out.valid := false;
  end;
  n.flight := c.forward_out;

  if save_hit then
    if c.buffer_count = FWD_DEPTH then
      error "forwarding buffer overflow";
    end;
    n.buffer[c.buffer_tail].valid := true;
    n.buffer[c.buffer_tail].flow := hit_flow;
    n.buffer[c.buffer_tail].version := c.select.version;
  end;
  if writeback_issue then
    if !(save_hit & c.buffer_tail = c.buffer_head) then
      n.buffer[c.buffer_head].valid := false;
    end;
    n.buffer_head := slot_next(c.buffer_head);
    n.wr.valid := true;
    n.wr.flow := c.buffer[c.buffer_head].flow;
    n.wr.version := c.buffer[c.buffer_head].version;
  else
    undefine n.wr;
    n.wr.valid := false;
  end;
  if save_hit then
    n.buffer_tail := slot_next(c.buffer_tail);
  end;
  n.buffer_count := c.buffer_count + (save_hit ? 1 : 0) - (writeback_issue ? 1 : 0);
  for i: slot_t do
    if !n.buffer[i].valid & !(n.forward.valid & n.forward.index = i) then
      undefine n.buffer[i].flow;
      undefine n.buffer[i].version;
    end;
  end;

  -- BANK WRITE
  n.write := c.wr;
  if c.write.valid & c.read_pipe[ACCESS_STAGE-1].valid then
    if key(c.write.flow) = key(c.open[c.read_pipe[ACCESS_STAGE-1].packet.lane][c.read_pipe[ACCESS_STAGE-1].packet.tag].flow) then
      error "read and write on one macro in one cycle";
    end;
  end;

  -- LANE PORTS
  for l: lane_t do
    bank_arrival := c.read_pipe[READ_STAGES-1];
    if bank_arrival.valid & bank_arrival.packet.lane != l then
      bank_arrival.valid := false;
    end;
    forward_arrival := c.flight;
    if forward_arrival.valid & forward_arrival.packet.lane != l then
      forward_arrival.valid := false;
    end;
    if bank_arrival.valid then
      check_arrival(n, c, bank_arrival);
    end;
    if forward_arrival.valid then
      check_arrival(n, c, forward_arrival);
    end;
    cover "bank restore and forward reach one lane port in one cycle"
      bank_arrival.valid & forward_arrival.valid;
    arrival := bank_arrival.valid ? bank_arrival : forward_arrival;

    hold_head := c.port[l].head.valid & !ready[l];
    if hold_head & c.port[l].second.valid & (bank_arrival.valid | forward_arrival.valid) then
      error "restore reaches a full lane port queue";
    end;
    if (c.port[l].head.valid | c.port[l].second.valid) & bank_arrival.valid & forward_arrival.valid &
       !(c.port[l].head.valid & ready[l] & !c.port[l].second.valid) then
      error "lane port queue takes two arrivals while occupied";
    end;
    if hold_head then
      if !c.port[l].second.valid then
        n.port[l].second := arrival;
      end;
    elsif c.port[l].second.valid then
      n.port[l].head := c.port[l].second;
      n.port[l].second := arrival;
    else
      n.port[l].head := arrival;
      if bank_arrival.valid & forward_arrival.valid then
        n.port[l].second := forward_arrival;
      else
        undefine n.port[l].second;
        n.port[l].second.valid := false;
      end;
    end;
    if !n.port[l].head.valid then
      undefine n.port[l].head;
      n.port[l].head.valid := false;
    end;
    if !n.port[l].second.valid then
      undefine n.port[l].second;
      n.port[l].second.valid := false;
    end;
    n.port[l].taken := c.port[l].head.valid & ready[l];

    -- hand-off to the lane
    if c.port[l].head.valid & ready[l] then
      n.held[l].valid := true;
      n.held[l].packet := c.port[l].head.packet;
      n.held[l].version := c.port[l].head.version;
    end;
  end;

  -- SAVE CROSSBAR
  in_flight := ((exists l: lane_t do c.save_ready[l] end) ? 1 : 0) +
               (c.accepted.valid ? 1 : 0) + (c.select.valid ? 1 : 0);
  buffer_in_use := c.buffer_count + in_flight;
  release := writeback_issue ? 1 : 0;
  buffer_room := buffer_in_use - release < FWD_DEPTH;
  -- Three saves can be in flight, so below a depth of four a grant can
  -- wait for the buffer.
  if !buffer_room & FWD_DEPTH > 3 then
    error "save grant held by a full forwarding buffer";
  end;
  any_candidate := false;
  for l: lane_t do
    candidate[l] := c.offer[l].valid & !c.save_ready[l];
    any_candidate := any_candidate | candidate[l];
  end;
  save_grant := round_robin(candidate, c.last_grant);
  cover "two saves offered in one cycle"
    forall l: lane_t do candidate[l] end;
  n.buffer_full := buffer_in_use + ((buffer_room & any_candidate) ? 1 : 0) - release >= FWD_DEPTH;
  for l: lane_t do
    n.save_ready[l] := buffer_room & any_candidate & save_grant = l;
  end;
  if buffer_room & any_candidate then
    n.last_grant := save_grant;
  end;
  undefine n.accepted;
  n.accepted.valid := false;
  for l: lane_t do
    if c.offer[l].valid & c.save_ready[l] then
      n.accepted := c.offer[l];
      undefine n.offer[l];
      n.offer[l].valid := false;
    end;
  end;
  n.select := c.accepted;

  -- COMPLETION
  if c.select.valid then
    if c.select.version != c.open[c.select.packet.lane][c.select.packet.tag].seq then
      error "save carries another version than its restore";
    end;
    undefine n.open[c.select.packet.lane][c.select.packet.tag];
    n.open[c.select.packet.lane][c.select.packet.tag].valid := false;
  end;

  -- DESCRIPTOR ACCEPTANCE
  if d_valid then
    n.accepted_count[d_flow] := c.accepted_count[d_flow] + 1;
    n.open[d_packet.lane][d_packet.tag].accepted := true;
    n.open[d_packet.lane][d_packet.tag].seq := c.accepted_count[d_flow] + 1;
    n.desc_valid := false;
    undefine n.desc;
    undefine n.desc_flow;
  end;

  -- SRAM WRITE
  if c.write.valid then
    rebase(n, c.write.flow, c.write.version);
  end;

  -- CANONICAL NUMBERING
  flow_key(n, 0, key0);
  flow_key(n, 1, key1);
  if key1 < key0 then
    swap_flows(n);
  end;
  sort_tags(n);
  if n.buffer_head != 0 then
    rotate_buffer(n);
  end;
  if n.spare_valid & n.spare_slot != 0 then
    swap_park_slots(n);
  end;

  state := n;
end;

-- NEXT DESCRIPTOR

-- The NoC loads a descriptor into the output register when it is free or
-- taken in this cycle. The lowest free tag of the lane stands for any free
-- tag.
function descriptor_ok(l: lane_t): boolean;
var closing: 0..1;
begin
  if s.desc_valid & !(s.spare_valid & exists f: flow_t do !s.entry[f].live end) then
    return false;
  end;
  closing := s.select.valid ? 1 : 0;
  if open_total() >= OPEN_LIMIT + closing then
    return false;
  end;
  if forall t: tag_t do s.open[l][t].valid end then
    return s.select.valid & s.select.packet.lane = l;
  end;
  return true;
end;

procedure load_descriptor(var c: state_t; f: flow_t; l: lane_t);
var t: 0..TAG_COUNT;
begin
  t := TAG_COUNT;
  for u: tag_t do
    if t = TAG_COUNT & !c.open[l][u].valid then t := u; end;
  end;
  c.desc_valid := true;
  c.desc.lane := l;
  c.desc.tag := t;
  c.desc_flow := f;
  c.open[l][t].valid := true;
  c.open[l][t].accepted := false;
  c.open[l][t].flow := f;
  undefine c.open[l][t].seq;
end;

function act_ok(l: lane_t): boolean;
begin
  if s.offer[l].valid then return false; end;
  return s.held[l].valid | s.port[l].head.valid;
end;

-- INITIAL STATE

startstate "reset"
begin
  undefine s;
  s.desc_valid := false;
  for f: flow_t do
    s.entry[f].live := false;
    s.entry[f].head_valid := false;
    s.entry[f].refill_pending := false;
    s.accepted_count[f] := 0;
    s.restored[f] := 0;
  end;
  for l: lane_t do
    s.credit[l] := CREDITS;
    s.waiting[l] := 0;
    s.port[l].head.valid := false;
    s.port[l].second.valid := false;
    s.port[l].taken := false;
    s.save_ready[l] := false;
    s.held[l].valid := false;
    s.offer[l].valid := false;
    for t: tag_t do
      s.open[l][t].valid := false;
    end;
    s.start_last := l;
    s.last_grant := l;
  end;
  s.pick_valid := false;
  for p: park_t do
    s.free_map[p] := true;
  end;
  s.spare_valid := false;
  s.park_write_enable := false;
  s.park_read_enable := false;
  s.refill_valid := false;
  for i: slot_t do
    s.buffer[i].valid := false;
  end;
  s.buffer_head := 0;
  s.buffer_tail := 0;
  s.buffer_count := 0;
  s.buffer_full := false;
  s.forward.valid := false;
  s.forward_out.valid := false;
  s.flight.valid := false;
  for i: stage_t do
    s.read_pipe[i].valid := false;
  end;
  s.wr.valid := false;
  s.write.valid := false;
  s.accepted.valid := false;
  s.select.valid := false;
end;

-- CLOCK

rule "cycle"
  true
==>
var act: lane_bits_t;
begin
  for l: lane_t do act[l] := false; end;
  cycle(s, act);
end;

ruleset a: lane_t do
  rule "cycle, one lane acts"
    act_ok(a)
  ==>
  var act: lane_bits_t;
  begin
    for l: lane_t do act[l] := l = a; end;
    cycle(s, act);
  end;
end;

rule "cycle, both lanes act"
  forall l: lane_t do act_ok(l) end
==>
var act: lane_bits_t;
begin
  for l: lane_t do act[l] := true; end;
  cycle(s, act);
end;

ruleset f: flow_t; d: lane_t do
  rule "cycle and descriptor"
    descriptor_ok(d)
  ==>
  var act: lane_bits_t;
  begin
    for l: lane_t do act[l] := false; end;
    cycle(s, act);
    load_descriptor(s, f, d);
  end;

  rule "cycle, both lanes act, and descriptor"
    descriptor_ok(d) & forall l: lane_t do act_ok(l) end
  ==>
  var act: lane_bits_t;
  begin
    for l: lane_t do act[l] := true; end;
    cycle(s, act);
    load_descriptor(s, f, d);
  end;
end;

ruleset f: flow_t; d: lane_t; a: lane_t do
  rule "cycle, one lane acts, and descriptor"
    descriptor_ok(d) & act_ok(a)
  ==>
  var act: lane_bits_t;
  begin
    for l: lane_t do act[l] := l = a; end;
    cycle(s, act);
    load_descriptor(s, f, d);
  end;
end;

-- OWNERSHIP

invariant "one holder per flow, at a lane"
  forall f: flow_t do
    holders(f) = 0 | (holders(f) = 1 & s.entry[f].live & s.entry[f].state = S_LANE)
  end;

invariant "released flow has no buffered version"
  forall f: flow_t do
    !s.entry[f].live -> buffered_versions(f) = 0
  end;

invariant "buffered flow points at its newest version"
  forall f: flow_t do
    (s.entry[f].live & s.entry[f].state = S_BUFFER) ->
      (s.buffer[s.entry[f].buffer_index].valid &
       s.buffer[s.entry[f].buffer_index].flow = f &
       s.buffer[s.entry[f].buffer_index].version = s.accepted_count[f])
  end;

invariant "waiting entry from the buffer points at its predecessor"
  forall f: flow_t do
    (s.entry[f].live & s.entry[f].state = S_WAIT & s.entry[f].from_buffer) ->
      (s.buffer[s.entry[f].buffer_index].valid &
       s.buffer[s.entry[f].buffer_index].flow = f &
       s.buffer[s.entry[f].buffer_index].version + 1 =
         s.open[s.entry[f].owner.lane][s.entry[f].owner.tag].seq)
  end;

invariant "waiting entry from the bank has no buffered version"
  forall f: flow_t do
    (s.entry[f].live & s.entry[f].state = S_WAIT & !s.entry[f].from_buffer) ->
      buffered_versions(f) = 0
  end;

invariant "waiting count matches the waiting entries"
  forall l: lane_t do s.waiting[l] = waiting_on_lane(l) end;

invariant "one oldest waiting entry per lane"
  forall f: flow_t do forall g: flow_t do
    (f != g & s.entry[f].live & s.entry[g].live &
     s.entry[f].state = S_WAIT & s.entry[g].state = S_WAIT &
     s.entry[f].owner.lane = s.entry[g].owner.lane) ->
      s.entry[f].ticket != s.entry[g].ticket
  end end;

invariant "credits are conserved"
  forall l: lane_t do s.credit[l] + lane_in_flight(l) = CREDITS end;

-- PROGRESS

-- Lanes that take every restore and save at once must complete the next
-- packet within DRAIN_LIMIT cycles. The drain ends in a state that the
-- cycle rules reach as well, so the check covers the whole drain.
rule "lanes drain to the next completion"
  open_total() > 0
==>
var
  act: lane_bits_t;
  before: 0..LANE_COUNT*TAG_COUNT;
  steps: 0..DRAIN_LIMIT;
begin
  before := open_total();
  steps := 0;
  while open_total() = before do
    if steps = DRAIN_LIMIT then
      error "an open packet does not complete while every lane takes and saves";
    end;
    for l: lane_t do act[l] := act_ok(l); end;
    cycle(s, act);
    steps := steps + 1;
  end;
end;
