-- SIZES

const
  LANE_COUNT: 2;
  FLOW_COUNT: 3;
  TAG_COUNT: 3;                    -- tags per lane, one more than the credits
  CREDITS: 2;                      -- lane port queue entries
  FWD_DEPTH: 2;
  PARK_SLOTS: 2;
  IN_FLIGHT: 4;                    -- LANE_COUNT * CREDITS
  OPEN_LIMIT: 4;                   -- open packets of both lanes together
  VERSION_TOP: 7;

-- TYPES

type
  lane_t: scalarset(LANE_COUNT);
  flow_t: scalarset(FLOW_COUNT);
  tag_t: scalarset(TAG_COUNT);
  slot_t: 0..FWD_DEPTH-1;
  version_t: 0..VERSION_TOP;
  credit_t: 0..CREDITS;

  -- Versions count the packets of a flow and are kept relative to the
  -- version in the flow's SRAM word, so the SRAM word is always version 0.
  packet_t: record
    flow: flow_t;
    lane: lane_t;
    tag: tag_t;
    seq: version_t;                -- version this packet must be restored with
  end;

  restore_t: record
    packet: packet_t;
    version: version_t;            -- version carried, after the counter update
  end;

  entry_state_t: enum { IDLE, WAITING, AT_LANE, BUFFERED };
  source_t: enum { FROM_BANK, FROM_BUFFER };

  entry_t: record
    state: entry_state_t;
    source: source_t;
    slot: slot_t;
    owner: packet_t;
    parked: array [0..PARK_SLOTS-1] of packet_t;
    parked_count: 0..PARK_SLOTS;
  end;

  buffer_entry_t: record
    valid: boolean;
    flow: flow_t;
    version: version_t;
  end;

  held_t: record
    valid: boolean;
    restore: restore_t;
  end;

  save_t: record
    valid: boolean;
    unknown: boolean;              -- tag that no open packet of this lane has
    tag: tag_t;
    version: version_t;
  end;

  open_t: record
    valid: boolean;
    flow: flow_t;
  end;

var
  -- NOC
  ingress_valid: boolean;
  ingress: packet_t;
  open: array [lane_t] of array [tag_t] of open_t;
  accepted: array [flow_t] of version_t;
  unknown_sent: boolean;

  -- TABLE
  table: array [flow_t] of entry_t;
  credits: array [lane_t] of credit_t;
  waiting: array [lane_t] of array [0..FLOW_COUNT-1] of flow_t;
  waiting_count: array [lane_t] of 0..FLOW_COUNT;

  -- FORWARDING BUFFER
  buffer: array [slot_t] of buffer_entry_t;
  buffer_head: slot_t;
  buffer_count: 0..FWD_DEPTH;

  -- BANK
  read_queue: array [0..IN_FLIGHT-1] of packet_t;
  read_count: 0..IN_FLIGHT;

  -- RESTORE PATHS
  forward_pipe: array [0..IN_FLIGHT-1] of restore_t;
  forward_count: 0..IN_FLIGHT;

  -- LANES
  port: array [lane_t] of array [0..CREDITS-1] of restore_t;
  port_count: array [lane_t] of 0..CREDITS;
  held: array [lane_t] of array [tag_t] of held_t;
  save_reg: array [lane_t] of save_t;

-- HELPERS

function slot_after(s: slot_t; n: 0..FWD_DEPTH): slot_t;
begin
  return (s + n) % FWD_DEPTH;
end;

function parked_total(): 0..FLOW_COUNT*PARK_SLOTS;
var n: 0..FLOW_COUNT*PARK_SLOTS;
begin
  n := 0;
  for f: flow_t do
    n := n + table[f].parked_count;
  end;
  return n;
end;

function open_total(): 0..LANE_COUNT*TAG_COUNT;
var n: 0..LANE_COUNT*TAG_COUNT;
begin
  n := 0;
  for l: lane_t do
    for t: tag_t do
      if open[l][t].valid then n := n + 1; end;
    end;
  end;
  return n;
end;

function lane_is_waiting(l: lane_t; f: flow_t): boolean;
begin
  for i := 0 to FLOW_COUNT-1 do
    if i < waiting_count[l] then
      if waiting[l][i] = f then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Packets of a flow that hold its context, from restore start to save.
function holders(f: flow_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for i := 0 to IN_FLIGHT-1 do
    if i < read_count then
      if read_queue[i].flow = f then n := n + 1; end;
    end;
    if i < forward_count then
      if forward_pipe[i].packet.flow = f then n := n + 1; end;
    end;
  end;
  for l: lane_t do
    for i := 0 to CREDITS-1 do
      if i < port_count[l] then
        if port[l][i].packet.flow = f then n := n + 1; end;
      end;
    end;
    for t: tag_t do
      if held[l][t].valid then
        if held[l][t].restore.packet.flow = f then n := n + 1; end;
      end;
    end;
    if save_reg[l].valid & !save_reg[l].unknown then
      if open[l][save_reg[l].tag].flow = f then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Restores started for a lane and not yet taken by it.
function lane_in_flight(l: lane_t): 0..16;
var n: 0..16;
begin
  n := port_count[l];
  for i := 0 to IN_FLIGHT-1 do
    if i < read_count then
      if read_queue[i].lane = l then n := n + 1; end;
    end;
    if i < forward_count then
      if forward_pipe[i].packet.lane = l then n := n + 1; end;
    end;
  end;
  return n;
end;

function buffered_versions(f: flow_t): 0..FWD_DEPTH;
var n: 0..FWD_DEPTH;
begin
  n := 0;
  for s: slot_t do
    if buffer[s].valid then
      if buffer[s].flow = f then n := n + 1; end;
    end;
  end;
  return n;
end;

-- VERSION REBASE

procedure shift(var v: version_t; w: version_t);
begin
  if v < w then
    error "write-back of a version older than a live copy";
  end;
  v := v - w;
end;

-- Called when the bank writes version w of flow f, which then becomes the
-- SRAM version 0. Every live version of f moves down by w.
procedure rebase(f: flow_t; w: version_t);
begin
  shift(accepted[f], w);
  if table[f].state = WAITING | table[f].state = AT_LANE then
    shift(table[f].owner.seq, w);
  end;
  for i := 0 to PARK_SLOTS-1 do
    if i < table[f].parked_count then
      shift(table[f].parked[i].seq, w);
    end;
  end;
  for s: slot_t do
    if buffer[s].valid then
      if buffer[s].flow = f then
        shift(buffer[s].version, w);
      end;
    end;
  end;
  for i := 0 to IN_FLIGHT-1 do
    if i < read_count then
      if read_queue[i].flow = f then shift(read_queue[i].seq, w); end;
    end;
    if i < forward_count then
      if forward_pipe[i].packet.flow = f then
        shift(forward_pipe[i].packet.seq, w);
        shift(forward_pipe[i].version, w);
      end;
    end;
  end;
  for l: lane_t do
    for i := 0 to CREDITS-1 do
      if i < port_count[l] then
        if port[l][i].packet.flow = f then
          shift(port[l][i].packet.seq, w);
          shift(port[l][i].version, w);
        end;
      end;
    end;
    for t: tag_t do
      if held[l][t].valid then
        if held[l][t].restore.packet.flow = f then
          shift(held[l][t].restore.packet.seq, w);
          shift(held[l][t].restore.version, w);
        end;
      end;
    end;
    if save_reg[l].valid & !save_reg[l].unknown then
      if open[l][save_reg[l].tag].flow = f then
        shift(save_reg[l].version, w);
      end;
    end;
  end;
end;

-- TABLE ACTIONS

procedure clear_entry(f: flow_t);
begin
  undefine table[f];
  table[f].state := IDLE;
  table[f].parked_count := 0;
end;

procedure add_waiting(l: lane_t; f: flow_t);
begin
  assert waiting_count[l] < FLOW_COUNT "waiting list overflow";
  waiting[l][waiting_count[l]] := f;
  waiting_count[l] := waiting_count[l] + 1;
end;

procedure start_read(f: flow_t);
begin
  assert credits[table[f].owner.lane] > 0 "bank read without a credit";
  assert read_count < IN_FLIGHT "read queue overflow";
  credits[table[f].owner.lane] := credits[table[f].owner.lane] - 1;
  read_queue[read_count] := table[f].owner;
  read_count := read_count + 1;
  table[f].state := AT_LANE;
  undefine table[f].source;
  undefine table[f].slot;
end;

-- The forward reads the buffer entry in the same table step that decides
-- it. The pipeline model checks that no write-back frees the entry between
-- the decision and the read.
procedure start_forward(f: flow_t; s: slot_t);
begin
  assert credits[table[f].owner.lane] > 0 "forward without a credit";
  assert buffer[s].valid "forward from a free buffer entry";
  assert buffer[s].flow = f "forward from an entry of another flow";
  assert forward_count < IN_FLIGHT "forward path overflow";
  credits[table[f].owner.lane] := credits[table[f].owner.lane] - 1;
  forward_pipe[forward_count].packet := table[f].owner;
  forward_pipe[forward_count].version := buffer[s].version + 1;
  forward_count := forward_count + 1;
  table[f].state := AT_LANE;
  undefine table[f].source;
  undefine table[f].slot;
end;

-- A new owner starts at once if its lane has a credit and no older
-- waiting entry, otherwise it joins the lane's waiting list.
procedure take_owner(f: flow_t; p: packet_t; src: source_t; s: slot_t);
begin
  table[f].owner := p;
  table[f].state := WAITING;
  table[f].source := src;
  if src = FROM_BUFFER then
    table[f].slot := s;
  else
    undefine table[f].slot;
  end;
  cover "owner waits behind an older entry with a credit free"
    credits[p.lane] > 0 & waiting_count[p.lane] > 0;
  cover "owner waits for a credit"
    credits[p.lane] = 0;
  if credits[p.lane] > 0 & waiting_count[p.lane] = 0 then
    if src = FROM_BANK then
      start_read(f);
    else
      start_forward(f, s);
    end;
  else
    add_waiting(p.lane, f);
  end;
end;

-- DELIVERY AT A LANE PORT

procedure deliver(r: restore_t);
var l: lane_t;
    f: flow_t;
begin
  l := r.packet.lane;
  f := r.packet.flow;
  if port_count[l] = CREDITS then
    error "restore reaches a full lane port queue";
  end;

  if !open[l][r.packet.tag].valid then
    error "restore for a tag that is not open";
  end;
  if open[l][r.packet.tag].flow != f then
    error "restore for a tag of another flow";
  end;
  if table[f].state != AT_LANE | table[f].owner.tag != r.packet.tag |
     table[f].owner.lane != l |
     r.packet.seq + table[f].parked_count != accepted[f] then
    error "restore out of descriptor order";
  end;
  if r.version != r.packet.seq then
    error "restore does not carry the newest version";
  end;
  port[l][port_count[l]] := r;
  port_count[l] := port_count[l] + 1;
end;

-- INITIAL STATE

startstate "reset"
begin
  ingress_valid := false;
  undefine ingress;
  unknown_sent := false;
  for l: lane_t do
    for t: tag_t do
      undefine open[l][t];
      open[l][t].valid := false;
      undefine held[l][t];
      held[l][t].valid := false;
    end;
    credits[l] := CREDITS;
    undefine waiting[l];
    waiting_count[l] := 0;
    undefine port[l];
    port_count[l] := 0;
    undefine save_reg[l];
    save_reg[l].valid := false;
  end;
  for f: flow_t do
    accepted[f] := 0;
    clear_entry(f);
  end;
  for s: slot_t do
    undefine buffer[s];
    buffer[s].valid := false;
  end;
  buffer_head := 0;
  buffer_count := 0;
  undefine read_queue;
  read_count := 0;
  undefine forward_pipe;
  forward_count := 0;
end;

-- NOC SENDS A DESCRIPTOR

ruleset f: flow_t; l: lane_t; t: tag_t do
  rule "noc sends descriptor"
    !ingress_valid & !open[l][t].valid & open_total() < OPEN_LIMIT &
    !(save_reg[l].valid & save_reg[l].unknown & save_reg[l].tag = t)
  ==>
  begin
    open[l][t].valid := true;
    open[l][t].flow := f;
    ingress_valid := true;
    ingress.flow := f;
    ingress.lane := l;
    ingress.tag := t;
  end;
end;

-- TABLE TAKES A DESCRIPTOR

rule "table takes descriptor"
  ingress_valid &
  (table[ingress.flow].state = IDLE | table[ingress.flow].state = BUFFERED |
   parked_total() < PARK_SLOTS)
==>
var f: flow_t;
    p: packet_t;
begin
  p := ingress;
  f := p.flow;
  accepted[f] := accepted[f] + 1;
  p.seq := accepted[f];
  ingress_valid := false;
  undefine ingress;

  switch table[f].state
  case IDLE:
    take_owner(f, p, FROM_BANK, 0);
  case BUFFERED:
    cover "descriptor takes over a buffered flow" true;
    take_owner(f, p, FROM_BUFFER, table[f].slot);
  else
    table[f].parked[table[f].parked_count] := p;
    table[f].parked_count := table[f].parked_count + 1;
  end;
end;

-- TABLE TAKES A SAVE

ruleset l: lane_t do
  rule "table takes save"
    save_reg[l].valid & buffer_count < FWD_DEPTH
  ==>
  var f: flow_t;
      s: slot_t;
      found: boolean;
      p: packet_t;
  begin
    found := false;
    for g: flow_t do
      if table[g].state = AT_LANE then
        if table[g].owner.lane = l & table[g].owner.tag = save_reg[l].tag then
          found := true;
          f := g;
        end;
      end;
    end;

    -- unknown save
    if save_reg[l].unknown then
      cover "save with an unknown tag dropped" true;
      if found then
        error "save with an unknown tag matches an entry";
      end;
      undefine save_reg[l];
      save_reg[l].valid := false;
      unknown_sent := false;
    else
    if !found then
      error "save of an open packet matches no entry";
    end;
    if save_reg[l].version != table[f].owner.seq then
      error "save carries another version than its restore";
    end;

    -- buffer write at the tail
    s := slot_after(buffer_head, buffer_count);
    buffer[s].valid := true;
    buffer[s].flow := f;
    buffer[s].version := save_reg[l].version;
    buffer_count := buffer_count + 1;

    -- completion closes the tag
    if !open[l][save_reg[l].tag].valid | open[l][save_reg[l].tag].flow != f then
      error "completion for a tag that is not open";
    end;
    undefine open[l][save_reg[l].tag];
    open[l][save_reg[l].tag].valid := false;
    undefine save_reg[l];
    save_reg[l].valid := false;

    -- successor
    cover "save finds two parked successors" table[f].parked_count = PARK_SLOTS;
    if table[f].parked_count > 0 then
      p := table[f].parked[0];
      for i := 0 to PARK_SLOTS-2 do
        if i+1 < table[f].parked_count then
          table[f].parked[i] := table[f].parked[i+1];
        else
          undefine table[f].parked[i];
        end;
      end;
      undefine table[f].parked[PARK_SLOTS-1];
      table[f].parked_count := table[f].parked_count - 1;
      take_owner(f, p, FROM_BUFFER, s);
    else
      undefine table[f].owner;
      table[f].state := BUFFERED;
      table[f].source := FROM_BUFFER;
      table[f].slot := s;
    end;
    end;
  end;
end;

-- TABLE STARTS A WAITING ENTRY

ruleset l: lane_t do
  rule "table starts oldest waiting entry"
    waiting_count[l] > 0 & credits[l] > 0
  ==>
  var f: flow_t;
  begin
    f := waiting[l][0];
    for i := 0 to FLOW_COUNT-2 do
      if i+1 < waiting_count[l] then
        waiting[l][i] := waiting[l][i+1];
      else
        undefine waiting[l][i];
      end;
    end;
    undefine waiting[l][FLOW_COUNT-1];
    waiting_count[l] := waiting_count[l] - 1;
    if table[f].state != WAITING then
      error "waiting list names an entry that is not waiting";
    end;
    if table[f].source = FROM_BANK then
      start_read(f);
    else
      start_forward(f, table[f].slot);
    end;
  end;
end;

-- WRITE-BACK OF THE BUFFER HEAD

-- The bank writes the head entry and the table frees it in one step. A
-- flow whose newest version this was returns to its SRAM word, and a
-- successor waiting on it switches its source to the bank.
rule "write-back of buffer head"
  buffer_count > 0
==>
var s: slot_t;
    f: flow_t;
begin
  s := buffer_head;
  f := buffer[s].flow;
  if buffer[s].version = 0 then
    error "write-back of the version the SRAM already holds";
  end;
  rebase(f, buffer[s].version);

  if table[f].state = BUFFERED then
    if table[f].slot = s then
      clear_entry(f);
    end;
  elsif table[f].state = WAITING & table[f].source = FROM_BUFFER then
    if table[f].slot = s then
      cover "waiting successor switches to the bank" true;
      table[f].source := FROM_BANK;
      undefine table[f].slot;
    end;
  end;

  undefine buffer[s];
  buffer[s].valid := false;
  buffer_count := buffer_count - 1;
  if buffer_count = 0 then
    buffer_head := 0;
  else
    buffer_head := slot_after(buffer_head, 1);
  end;
end;

-- BANK RESTORE AND FORWARD REACH THE LANE PORTS

-- The SRAM word is read as the restore reaches the port, which covers every
-- read time from the request to the port.
rule "bank restore reaches lane port"
  read_count > 0
==>
var r: restore_t;
begin
  r.packet := read_queue[0];
  r.version := 1;
  for i := 0 to IN_FLIGHT-2 do
    if i+1 < read_count then
      read_queue[i] := read_queue[i+1];
    else
      undefine read_queue[i];
    end;
  end;
  undefine read_queue[IN_FLIGHT-1];
  read_count := read_count - 1;
  cover "bank restore reaches a lane while a forward to it is in flight"
    exists i: 0..IN_FLIGHT-1 do i < forward_count & forward_pipe[i].packet.lane = r.packet.lane end;
  deliver(r);
end;

rule "forward reaches lane port"
  forward_count > 0
==>
var r: restore_t;
begin
  r := forward_pipe[0];
  for i := 0 to IN_FLIGHT-2 do
    if i+1 < forward_count then
      forward_pipe[i] := forward_pipe[i+1];
    else
      undefine forward_pipe[i];
    end;
  end;
  undefine forward_pipe[IN_FLIGHT-1];
  forward_count := forward_count - 1;
  deliver(r);
end;

-- LANES

-- Taking a restore frees a port queue entry and returns its credit.
ruleset l: lane_t do
  rule "lane takes restore"
    port_count[l] > 0
  ==>
  var r: restore_t;
  begin
    r := port[l][0];
    for i := 0 to CREDITS-2 do
      if i+1 < port_count[l] then
        port[l][i] := port[l][i+1];
      else
        undefine port[l][i];
      end;
    end;
    undefine port[l][CREDITS-1];
    port_count[l] := port_count[l] - 1;
    if held[l][r.packet.tag].valid then
      error "lane gets a second restore for one tag";
    end;
    held[l][r.packet.tag].valid := true;
    held[l][r.packet.tag].restore := r;
    credits[l] := credits[l] + 1;
  end;
end;

ruleset l: lane_t; t: tag_t do
  rule "lane saves"
    held[l][t].valid & !save_reg[l].valid
  ==>
  begin
    save_reg[l].valid := true;
    save_reg[l].unknown := false;
    save_reg[l].tag := t;
    save_reg[l].version := held[l][t].restore.version;
    undefine held[l][t];
    held[l][t].valid := false;
  end;
end;

-- One save with a tag that is open at no packet of its lane at a time.
ruleset l: lane_t; t: tag_t do
  rule "lane saves unknown tag"
    !unknown_sent & !save_reg[l].valid & !open[l][t].valid
  ==>
  begin
    unknown_sent := true;
    save_reg[l].valid := true;
    save_reg[l].unknown := true;
    save_reg[l].tag := t;
    undefine save_reg[l].version;
  end;
end;

-- OWNERSHIP

invariant "one holder per flow"
  forall f: flow_t do holders(f) <= 1 end;

invariant "holder only while the entry is at a lane"
  forall f: flow_t do
    holders(f) = 1 -> table[f].state = AT_LANE
  end;

invariant "idle flow lives in its SRAM word"
  forall f: flow_t do
    table[f].state = IDLE ->
      (buffered_versions(f) = 0 & accepted[f] = 0)
  end;

invariant "buffered flow points at its newest version"
  forall f: flow_t do
    table[f].state = BUFFERED ->
      (buffer[table[f].slot].valid &
       buffer[table[f].slot].flow = f &
       buffer[table[f].slot].version = accepted[f])
  end;

invariant "waiting entry points at its predecessor"
  forall f: flow_t do
    table[f].state = WAITING ->
      (table[f].source = FROM_BANK ->
         (buffered_versions(f) = 0 & table[f].owner.seq = 1)) &
      (table[f].source = FROM_BUFFER ->
         (buffer[table[f].slot].valid &
          buffer[table[f].slot].flow = f &
          buffer[table[f].slot].version + 1 = table[f].owner.seq))
  end;

invariant "waiting entries are listed at their lane"
  forall f: flow_t do
    table[f].state = WAITING -> lane_is_waiting(table[f].owner.lane, f)
  end;

invariant "credits are conserved"
  forall l: lane_t do credits[l] + lane_in_flight(l) = CREDITS end;

invariant "parking queue holds at most its slots"
  parked_total() <= PARK_SLOTS;

-- PROGRESS

liveness "every open packet completes"
  !ingress_valid &
  forall l: lane_t do forall t: tag_t do !open[l][t].valid end end;
