const
  PORTS: 2;
  LINES: 2;
  ENTRIES: 2;
  READ_SLOTS: 1;
  CREDITS: 1;
  LINK_DEPTH: 1;
  REQUESTS: 2;
  AHB_ACCESSES: 1;
  CORE_RESETS: 1;
  FABRIC_RESETS: 1;

  -- 1 runs the AHB bridge, 0 applies each access as a register write at once
  BRIDGE: 0;

  -- rule switches, 1 is the specified rule
  PRED_TAIL: 1;
  DRAIN_ANY: 1;
  HELD_WORDS_KEPT: 1;

type
  port_t: scalarset(PORTS);
  line_t: scalarset(LINES);
  entry_t: scalarset(ENTRIES);
  slot_t: 0 .. READ_SLOTS - 1;
  lane_t: 0 .. 1;
  meta_t: 0 .. 1;
  mask_t: 1 .. 3;
  seq_t: 0 .. PORTS * REQUESTS;
  access_t: 0 .. AHB_ACCESSES - 1;
  lanes_t: array [lane_t] of boolean;

  entry_state_t: enum { FREE, OPEN, CLOSED, DRAINING };

  entry_rec: record
    state: entry_state_t;
    line: line_t;
    meta: meta_t;
    writers: array [port_t] of boolean;
    valid: lanes_t;
    data: lanes_t;
    read_dep: array [slot_t] of boolean;
    pred: array [entry_t] of boolean;
    queued: boolean;
    first: seq_t;
    last: seq_t;
  end;

  read_rec: record
    line: line_t;
    port: port_t;
    entry_dep: array [entry_t] of boolean;
    seq: seq_t;
  end;

  message_kind_t: enum { MEM_WR, MEM_RD };

  message_rec: record
    kind: message_kind_t;
    line: line_t;
    valid: lanes_t;
    data: lanes_t;
  end;

  port_state_t: enum { RUNNING, FENCED };
  command_t: enum { FLUSH, COMBINE_OFF, COMBINE_ON };
  started_t: enum { FLUSH_START, COMBINE_OFF_START };
  ahb_state_t: enum { AHB_IDLE, AHB_WAIT };
  core_side_t: enum { CORE_IDLE, CORE_ACK };

var
  -- core
  core_reset: boolean;
  combine_en: boolean;
  entry: array [entry_t] of entry_rec;
  read_queue: array [slot_t] of read_rec;
  read_head: slot_t;
  read_count: 0 .. READ_SLOTS;
  write_queue: array [0 .. ENTRIES - 1] of entry_t;
  write_count: 0 .. ENTRIES;
  credits: 0 .. CREDITS;

  -- requesters
  port_state: array [port_t] of port_state_t;
  budget: array [port_t] of 0 .. REQUESTS;

  -- link layer and memory
  link: array [0 .. LINK_DEPTH - 1] of message_rec;
  link_head: 0 .. LINK_DEPTH - 1;
  link_count: 0 .. LINK_DEPTH;
  owed: 0 .. CREDITS;
  memory: array [line_t] of lanes_t;

  -- bridge, hclk side
  fabric_reset: boolean;
  ahb_state: ahb_state_t;
  ahb_budget: 0 .. AHB_ACCESSES;
  request: boolean;
  held_command: command_t;
  held_id: access_t;
  held_valid: boolean;
  ack_sync: boolean;
  core_reset_sync: boolean;

  -- bridge, clk side
  core_side: core_side_t;
  ack: boolean;
  request_sync: boolean;
  seen_low: boolean;

  core_resets_left: 0 .. CORE_RESETS;
  fabric_resets_left: 0 .. FABRIC_RESETS;

  -- reference
  golden: array [line_t] of lanes_t;
  accepted: array [line_t] of seq_t;
  departed: array [line_t] of seq_t;
  last_of_port: array [port_t] of array [line_t] of seq_t;
  performed: array [access_t] of boolean;
  effect: boolean;

function mask_has(mask: mask_t; lane: lane_t): boolean;
begin
  return (lane = 0 & mask != 2) | (lane = 1 & mask != 1);
end;

function is_full(valid: lanes_t): boolean;
begin
  return valid[0] & valid[1];
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure close_entry(e: entry_t);
begin
  if entry[e].state = OPEN then
    entry[e].state := CLOSED;
    if DRAIN_ANY = 0 then
      entry[e].queued := false;
    end;
  end;
end;

procedure accept(p: port_t; l: line_t; var seq: seq_t);
begin
  seq := accepted[l];
  accepted[l] := accepted[l] + 1;
  last_of_port[p][l] := seq + 1;
  budget[p] := budget[p] - 1;
end;

-- a line whose requests have all left restarts its counters
procedure depart(l: line_t; first: seq_t; last: seq_t);
begin
  assert first = departed[l] "request leaves ahead of an earlier one to its line";
  departed[l] := last + 1;
  if departed[l] = accepted[l] then
    accepted[l] := 0;
    departed[l] := 0;
    for p: port_t do
      last_of_port[p][l] := 0;
    end;
  else
    for p: port_t do
      if last_of_port[p][l] <= departed[l] then
        last_of_port[p][l] := 0;
      end;
    end;
  end;
end;

procedure push_link(kind: message_kind_t; l: line_t; valid: lanes_t; data: lanes_t);
var
  tail: 0 .. LINK_DEPTH - 1;
begin
  tail := (link_head + link_count) % LINK_DEPTH;
  link[tail].kind := kind;
  link[tail].line := l;
  if kind = MEM_WR then
    link[tail].valid := valid;
    for lane: lane_t do
      if valid[lane] then
        link[tail].data[lane] := data[lane];
      end;
    end;
  end;
  link_count := link_count + 1;
end;

function on_link(i: 0 .. LINK_DEPTH - 1): boolean;
begin
  return (i + LINK_DEPTH - link_head) % LINK_DEPTH < link_count;
end;

function free_entries(): 0 .. ENTRIES;
var
  count: 0 .. ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if entry[e].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function open_entry_exists(l: line_t): boolean;
begin
  return exists e: entry_t do entry[e].state = OPEN & entry[e].line = l endexists;
end;

function hit_exists(l: line_t; m: meta_t): boolean;
begin
  return combine_en & exists e: entry_t do
    entry[e].state = OPEN & entry[e].line = l & entry[e].meta = m
  endexists;
end;

function writes_on_link(): 0 .. LINK_DEPTH;
var
  count: 0 .. LINK_DEPTH;
begin
  count := 0;
  for i: 0 .. LINK_DEPTH - 1 do
    if on_link(i) & link[i].kind = MEM_WR then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure perform(command: command_t);
begin
  switch command
  case FLUSH:
    for e: entry_t do
      close_entry(e);
    end;
  case COMBINE_OFF:
    combine_en := false;
    for e: entry_t do
      close_entry(e);
    end;
  case COMBINE_ON:
    combine_en := true;
  end;
end;

startstate
begin
  undefine entry;
  undefine read_queue;
  undefine write_queue;
  undefine link;
  undefine held_command;
  undefine held_id;
  core_reset := false;
  combine_en := true;
  for e: entry_t do
    entry[e].state := FREE;
  end;
  read_head := 0;
  read_count := 0;
  write_count := 0;
  credits := 0;
  for p: port_t do
    port_state[p] := RUNNING;
    budget[p] := REQUESTS;
    for l: line_t do
      last_of_port[p][l] := 0;
    end;
  end;
  link_head := 0;
  link_count := 0;
  owed := CREDITS;
  for l: line_t do
    for lane: lane_t do
      memory[l][lane] := false;
      golden[l][lane] := false;
    end;
    accepted[l] := 0;
    departed[l] := 0;
  end;
  fabric_reset := false;
  ahb_state := AHB_IDLE;
  ahb_budget := AHB_ACCESSES;
  request := false;
  held_valid := false;
  ack_sync := false;
  core_reset_sync := false;
  core_side := CORE_IDLE;
  ack := false;
  request_sync := false;
  seen_low := true;
  core_resets_left := CORE_RESETS;
  fabric_resets_left := FABRIC_RESETS;
  for a: access_t do
    performed[a] := false;
  end;
  effect := false;
end;

-- requests

ruleset p: port_t; l: line_t; m: meta_t; mask: mask_t do
  rule "write merges"
    !core_reset & port_state[p] = RUNNING & budget[p] > 0 & hit_exists(l, m)
  ==>
  var
    seq: seq_t;
  begin
    accept(p, l, seq);
    for e: entry_t do
      if entry[e].state = OPEN & entry[e].line = l & entry[e].meta = m then
        for lane: lane_t do
          if mask_has(mask, lane) then
            golden[l][lane] := !golden[l][lane];
            entry[e].valid[lane] := true;
            entry[e].data[lane] := golden[l][lane];
          end;
        end;
        entry[e].writers[p] := true;
        entry[e].last := seq;
        if is_full(entry[e].valid) then
          close_entry(e);
        end;
      end;
    end;
  end;
end;

ruleset p: port_t; l: line_t; m: meta_t; mask: mask_t; f: entry_t do
  rule "write opens an entry"
    !core_reset & port_state[p] = RUNNING & budget[p] > 0 & !hit_exists(l, m)
    & entry[f].state = FREE
  ==>
  var
    seq: seq_t;
    closed_by_write: entry_t;
  begin
    accept(p, l, seq);
    undefine closed_by_write;
    for e: entry_t do
      if entry[e].state = OPEN & entry[e].line = l then
        close_entry(e);
        closed_by_write := e;
      end;
    end;

    entry[f].state := OPEN;
    entry[f].line := l;
    entry[f].meta := m;
    for q: port_t do
      entry[f].writers[q] := (q = p);
    end;
    for lane: lane_t do
      entry[f].valid[lane] := mask_has(mask, lane);
      if mask_has(mask, lane) then
        golden[l][lane] := !golden[l][lane];
        entry[f].data[lane] := golden[l][lane];
      end;
    end;
    for s: slot_t do
      entry[f].read_dep[s] := !isundefined(read_queue[s].line) & read_queue[s].line = l;
    end;
    for e: entry_t do
      if PRED_TAIL = 1 then
        entry[f].pred[e] := e != f & entry[e].state = CLOSED & entry[e].line = l;
      else
        entry[f].pred[e] := !isundefined(closed_by_write) & e = closed_by_write;
      end;
    end;
    entry[f].first := seq;
    entry[f].last := seq;
    if is_full(entry[f].valid) | !combine_en then
      close_entry(f);
    end;
  end;
end;

ruleset p: port_t; l: line_t do
  rule "read is queued"
    !core_reset & port_state[p] = RUNNING & budget[p] > 0 & read_count < READ_SLOTS
  ==>
  var
    seq: seq_t;
    s: slot_t;
  begin
    accept(p, l, seq);
    s := (read_head + read_count) % READ_SLOTS;
    read_queue[s].line := l;
    read_queue[s].port := p;
    read_queue[s].seq := seq;
    for e: entry_t do
      read_queue[s].entry_dep[e] :=
        (entry[e].state = OPEN | entry[e].state = CLOSED) & entry[e].line = l;
      if entry[e].state != FREE & entry[e].line = l then
        close_entry(e);
      end;
    end;
    read_count := read_count + 1;
  end;
end;

ruleset p: port_t do
  rule "fence"
    !core_reset & port_state[p] = RUNNING & budget[p] > 0
  ==>
  begin
    budget[p] := budget[p] - 1;
    port_state[p] := FENCED;
    for e: entry_t do
      if entry[e].state = OPEN & entry[e].writers[p] then
        close_entry(e);
      end;
    end;
  end;

  rule "fence completes"
    !core_reset & port_state[p] = FENCED
    & forall e: entry_t do entry[e].state = FREE | !entry[e].writers[p] endforall
    & forall i: 0 .. READ_SLOTS - 1 do
        i >= read_count | read_queue[(read_head + i) % READ_SLOTS].port != p
      endforall
  ==>
  begin
    for l: line_t do
      assert last_of_port[p][l] = 0 "fence completes before an earlier request of its port left";
    end;
    port_state[p] := RUNNING;
  end;
end;

-- closes that do not come from a request

ruleset e: entry_t do
  rule "age close"
    !core_reset & entry[e].state = OPEN
  ==>
  begin
    close_entry(e);
  end;
end;

-- write queue of the original plan, never pushed ahead of a predecessor
ruleset e: entry_t do
  rule "write queue push"
    !core_reset & DRAIN_ANY = 0 & entry[e].state = CLOSED & !entry[e].queued
    & forall x: entry_t do !entry[e].pred[x] | entry[x].queued endforall
  ==>
  begin
    write_queue[write_count] := e;
    write_count := write_count + 1;
    entry[e].queued := true;
  end;
end;

-- drain

ruleset e: entry_t do
  rule "drain takes an entry"
    !core_reset & entry[e].state = CLOSED & credits > 0 & link_count < LINK_DEPTH
    & forall s: slot_t do !entry[e].read_dep[s] endforall
    & forall x: entry_t do !entry[e].pred[x] endforall
    & (DRAIN_ANY = 1 | (write_count > 0 & write_queue[0] = e))
  ==>
  begin
    depart(entry[e].line, entry[e].first, entry[e].last);
    for x: entry_t do
      if entry[x].state != FREE then
        entry[x].pred[e] := false;
      end;
    end;
    for s: slot_t do
      if !isundefined(read_queue[s].line) then
        read_queue[s].entry_dep[e] := false;
      end;
    end;
    if DRAIN_ANY = 0 then
      for i: 0 .. ENTRIES - 1 do
        if i < write_count - 1 then
          write_queue[i] := write_queue[i + 1];
        end;
      end;
      write_count := write_count - 1;
      undefine write_queue[write_count];
    end;
    credits := credits - 1;
    push_link(MEM_WR, entry[e].line, entry[e].valid, entry[e].data);
    entry[e].state := DRAINING;
    undefine entry[e].first;
    undefine entry[e].last;
    undefine entry[e].queued;
  end;

  rule "drain read completes"
    !core_reset & entry[e].state = DRAINING
  ==>
  begin
    clear_entry(e);
  end;
end;

rule "read leaves"
  !core_reset & read_count > 0 & link_count < LINK_DEPTH
  & forall x: entry_t do !read_queue[read_head].entry_dep[x] endforall
==>
begin
  depart(read_queue[read_head].line, read_queue[read_head].seq, read_queue[read_head].seq);
  for x: entry_t do
    if entry[x].state != FREE then
      entry[x].read_dep[read_head] := false;
    end;
  end;
  push_link(MEM_RD, read_queue[read_head].line, golden[read_queue[read_head].line], golden[read_queue[read_head].line]);
  undefine read_queue[read_head];
  read_head := (read_head + 1) % READ_SLOTS;
  read_count := read_count - 1;
end;

-- link layer and memory

rule "memory takes a message"
  link_count > 0
==>
var
  l: line_t;
  h: 0 .. LINK_DEPTH - 1;
begin
  h := link_head;
  l := link[h].line;
  if link[h].kind = MEM_WR then
    for lane: lane_t do
      if link[h].valid[lane] then
        assert !isundefined(link[h].data[lane]) "stale byte sent";
        memory[l][lane] := link[h].data[lane];
      end;
    end;
    assert owed < CREDITS "credit returned that was never used";
    owed := owed + 1;
  end;
  undefine link[h];
  link_count := link_count - 1;
  link_head := (link_count = 0 ? 0 : (h + 1) % LINK_DEPTH);

  if departed[l] = accepted[l]
     & forall i: 0 .. LINK_DEPTH - 1 do !on_link(i) | link[i].line != l endforall then
    assert memory[l][0] = golden[l][0] & memory[l][1] = golden[l][1]
      "memory differs from the ordered merge of the writes";
    -- relabel the line so that equal images become one state
    for lane: lane_t do
      memory[l][lane] := false;
      golden[l][lane] := false;
    end;
  end;
end;

rule "credit returned"
  !core_reset & owed > 0
==>
begin
  assert credits < CREDITS "credit beyond the count the block holds";
  owed := owed - 1;
  credits := credits + 1;
end;

-- AHB bridge, hclk side

ruleset start: started_t do
  rule "AHB access starts"
    BRIDGE = 1 & !fabric_reset & ahb_state = AHB_IDLE & ahb_budget > 0 & !ack_sync
  ==>
  var
    id: access_t;
  begin
    id := AHB_ACCESSES - ahb_budget;
    ahb_budget := ahb_budget - 1;
    if !core_reset_sync then
      held_command := (start = FLUSH_START ? FLUSH : COMBINE_OFF);
      held_id := id;
      held_valid := true;
      request := true;
      ahb_state := AHB_WAIT;
    end;
  end;
end;

ruleset start: started_t do
  rule "register written without the bridge"
    BRIDGE = 0 & !core_reset & ahb_budget > 0
  ==>
  begin
    ahb_budget := ahb_budget - 1;
    perform(start = FLUSH_START ? FLUSH : COMBINE_OFF);
  end;
end;

rule "AHB access completes"
  !fabric_reset & ahb_state = AHB_WAIT & ack_sync
==>
begin
  assert performed[held_id] "OKAY for an access never made";
  request := false;
  ahb_state := AHB_IDLE;
end;

rule "AHB access aborted"
  !fabric_reset & ahb_state = AHB_WAIT & core_reset_sync
==>
begin
  assert !effect "ERROR for an access that took effect";
  request := false;
  ahb_state := AHB_IDLE;
end;

rule "ack crosses to hclk"
  !fabric_reset & ack_sync != ack
==>
begin
  ack_sync := ack;
end;

rule "core reset crosses to hclk"
  BRIDGE = 1 & core_reset_sync != core_reset
==>
begin
  core_reset_sync := core_reset;
end;

-- AHB bridge, clk side

rule "request crosses to clk"
  !core_reset & request_sync != request
==>
begin
  request_sync := request;
  if !request then
    seen_low := true;
  end;
end;

rule "core performs the access"
  !core_reset & core_side = CORE_IDLE & request_sync & seen_low
==>
begin
  assert held_valid "access made with reset-valued words";
  assert !performed[held_id] "access made twice";
  performed[held_id] := true;
  effect := true;
  perform(held_command);
  ack := true;
  seen_low := false;
  core_side := CORE_ACK;
end;

rule "core drops ack"
  !core_reset & core_side = CORE_ACK & !request_sync
==>
begin
  ack := false;
  core_side := CORE_IDLE;
end;

-- resets

rule "core reset asserted"
  !core_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_reset := true;
  combine_en := true;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine read_queue;
  read_head := 0;
  read_count := 0;
  undefine write_queue;
  write_count := 0;
  credits := 0;
  for p: port_t do
    port_state[p] := RUNNING;
    for l: line_t do
      last_of_port[p][l] := 0;
    end;
  end;

  -- the link layer's transmit side is reset too and grants its full count again
  undefine link;
  link_head := 0;
  link_count := 0;
  owed := CREDITS;

  core_side := CORE_IDLE;
  ack := false;
  request_sync := false;
  seen_low := true;
  effect := false;

  for l: line_t do
    accepted[l] := 0;
    departed[l] := 0;
    for lane: lane_t do
      memory[l][lane] := false;
      golden[l][lane] := false;
    end;
  end;
end;

-- the minimum reset length lets the hclk side see the reset and drop its request
rule "core reset released"
  core_reset & (BRIDGE = 0 | core_reset_sync & !request)
==>
begin
  core_reset := false;
end;

rule "fabric reset asserted"
  BRIDGE = 1 & !fabric_reset & fabric_resets_left > 0
==>
begin
  fabric_resets_left := fabric_resets_left - 1;
  fabric_reset := true;
  ahb_state := AHB_IDLE;
  request := false;
  ack_sync := false;
  if HELD_WORDS_KEPT = 0 then
    held_valid := false;
  end;
end;

-- the minimum reset length lets the clk side see the request low and drop ack
rule "fabric reset released"
  fabric_reset & !request_sync & !ack
==>
begin
  fabric_reset := false;
end;

-- properties

invariant "one open entry a line"
  forall a: entry_t do forall b: entry_t do
    a = b | entry[a].state != OPEN | entry[b].state != OPEN | entry[a].line != entry[b].line
  endforall endforall;

invariant "credits are conserved"
  credits + owed + writes_on_link() = CREDITS;

invariant "no dependency on a free slot or entry"
  forall e: entry_t do
    entry[e].state = FREE
    | (forall s: slot_t do !entry[e].read_dep[s] | !isundefined(read_queue[s].line) endforall
       & forall x: entry_t do !entry[e].pred[x] | entry[x].state = CLOSED endforall)
  endforall;

liveness "every request and access can finish"
  !core_reset & !fabric_reset
  & forall p: port_t do budget[p] = 0 & port_state[p] = RUNNING endforall
  & forall e: entry_t do entry[e].state = FREE endforall
  & read_count = 0 & link_count = 0
  & ahb_budget = 0 & ahb_state = AHB_IDLE;
