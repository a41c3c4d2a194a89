const
  PORTS: 2;
  LINES: 2;
  ENTRIES: 2;
  READ_SLOTS: 1;
  CREDITS: 1;
  REQUESTS: 3;
  CONTROL_WRITES: 1;
  STUCK_LIMIT: 4;

  -- rule switches, 1 is the specified rule
  ALLOCATE_FLAG: 1;
  PRED_TAIL: 1;

type
  port_t: 0 .. PORTS - 1;
  line_t: 0 .. LINES - 1;
  entry_t: 0 .. ENTRIES - 1;
  entry_or_none_t: 0 .. ENTRIES;
  slot_t: 0 .. READ_SLOTS - 1;
  lane_t: 0 .. 1;
  meta_t: 0 .. 1;
  mask_t: 0 .. 3;
  seq_t: 0 .. REQUESTS;
  lanes_t: array [lane_t] of boolean;

  opcode_t: enum { WRITE, READ, FENCE, NONE };
  control_t: enum { NO_WRITE, FLUSH, COMBINE_OFF, COMBINE_ON };
  entry_state_t: enum { FREE, OPEN, CLOSED, DRAINING };
  action_t: enum { MERGE, ALLOCATE, QUEUE_READ, CLOSE_FOR_FENCE };
  item_t: enum { ITEM_WRITE, ITEM_READ };

  entry_rec: record
    state: entry_state_t;
    line: line_t;
    meta: meta_t;
    writers: array [port_t] of boolean;
    full: boolean;
    written: lanes_t;
    data: lanes_t;
    read_dep: array [slot_t] of boolean;
    pred: array [entry_t] of boolean;
    first: seq_t;
    last: seq_t;
  end;

  stage_rec: record
    valid: boolean;
    port: port_t;
    opcode: opcode_t;
    line: line_t;
    meta: meta_t;
    mask: mask_t;
    data: lanes_t;
    seq: seq_t;
    action: action_t;
    target: entry_t;
    valid_word: mask_t;
  end;

  forward_rec: record
    valid: boolean;
    target: entry_t;
    mask: mask_t;
    allocated: boolean;
  end;

  read_rec: record
    line: line_t;
    port: port_t;
    entry_dep: array [entry_t] of boolean;
    seq: seq_t;
  end;

  drain_rec: record
    valid: boolean;
    item: item_t;
    target: entry_t;
    line: line_t;
    mask: mask_t;
    data: lanes_t;
  end;

var
  entry: array [entry_t] of entry_rec;
  valid_macro: array [entry_t] of mask_t;
  l1: stage_rec;
  l2: stage_rec;
  l3: stage_rec;
  forward: forward_rec;
  read_queue: array [slot_t] of read_rec;
  read_head: slot_t;
  read_count: 0 .. READ_SLOTS;
  read_stage: drain_rec;
  message: drain_rec;
  drain_pointer: entry_t;
  read_turn: boolean;
  credits: 0 .. CREDITS;
  owed: 0 .. CREDITS;
  combine_en: boolean;
  control_left: 0 .. CONTROL_WRITES;
  requests_left: 0 .. REQUESTS;
  fenced: array [port_t] of boolean;
  fence_in_l3: array [port_t] of boolean;

  -- reference
  memory: array [line_t] of lanes_t;
  golden: array [line_t] of lanes_t;
  accepted: array [line_t] of seq_t;
  departed: array [line_t] of seq_t;
  last_of_port: array [port_t] of array [line_t] of seq_t;
  stuck_cycles: 0 .. STUCK_LIMIT;

function has(mask: mask_t; lane: lane_t): boolean;
begin
  return (lane = 0 & (mask = 1 | mask = 3)) | (lane = 1 & (mask = 2 | mask = 3));
end;

function merged(a: mask_t; b: mask_t): mask_t;
var
  result: mask_t;
begin
  result := 0;
  for lane: lane_t do
    if has(a, lane) | has(b, lane) then
      result := result + (lane = 0 ? 1 : 2);
    end;
  end;
  return result;
end;

function written_mask(e: entry_t): mask_t;
begin
  return (entry[e].written[0] ? 1 : 0) + (entry[e].written[1] ? 2 : 0);
end;

function read_valid(s: slot_t): boolean;
begin
  return (s + READ_SLOTS - read_head) % READ_SLOTS < read_count;
end;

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

procedure clear_stage(var stage: stage_rec);
begin
  undefine stage;
  stage.valid := false;
end;

-- one clk cycle, with every change made at the edge that ends it
procedure cycle(p: port_t; opcode: opcode_t; l: line_t; m: meta_t; mask: mask_t;
                age: entry_or_none_t; control: control_t; credit: boolean;
                packer_ready: boolean);
var
  now: array [entry_t] of entry_rec;
  word_before: array [entry_t] of mask_t;
  close: array [entry_t] of boolean;
  candidate: array [entry_t] of boolean;
  busy_port: array [port_t] of boolean;
  valid_port_busy: boolean;
  reads_before: 0 .. READ_SLOTS;
  read_candidate: boolean;
  any_candidate: boolean;
  pick: entry_or_none_t;
  next_forward: forward_rec;
  stall: boolean;
  progress: boolean;
  cooperative: boolean;
  free_found: boolean;
  seq: seq_t;
  base: mask_t;
  e: entry_t;
  s: slot_t;
begin
  now := entry;
  word_before := valid_macro;
  reads_before := read_count;
  for x: entry_t do
    close[x] := false;
  end;
  for q: port_t do
    busy_port[q] := (l1.valid & l1.port = q) | (l2.valid & l2.port = q) | (l3.valid & l3.port = q);
  end;
  undefine next_forward;
  next_forward.valid := false;
  progress := l3.valid;
  cooperative := packer_ready & (credit | owed = 0)
    & (age != ENTRIES | forall x: entry_t do entry[x].state != OPEN endforall);

  -- packer takes the message
  if message.valid & packer_ready then
    progress := true;
    if message.item = ITEM_WRITE then
      for lane: lane_t do
        if has(message.mask, lane) then
          assert !isundefined(message.data[lane]) "stale byte sent";
          memory[message.line][lane] := message.data[lane];
        end;
      end;
      owed := owed + 1;
    end;
    if departed[message.line] = accepted[message.line]
       & !(read_stage.valid & read_stage.line = message.line) then
      assert memory[message.line][0] = golden[message.line][0]
           & memory[message.line][1] = golden[message.line][1]
        "memory differs from the ordered merge of the writes";
      for lane: lane_t do
        memory[message.line][lane] := false;
        golden[message.line][lane] := false;
      end;
    end;
    undefine message;
    message.valid := false;
  end;

  -- drain read of the data and byte-valid macros, which frees the entry
  valid_port_busy := false;
  if read_stage.valid & !message.valid then
    progress := true;
    message := read_stage;
    if read_stage.item = ITEM_WRITE then
      e := read_stage.target;
      assert entry[e].state = DRAINING "drain read of an entry that is not draining";
      if entry[e].full then
        message.mask := 3;
      else
        message.mask := valid_macro[e];
        valid_port_busy := true;
      end;
      assert message.mask = written_mask(e) "byte mask sent differs from the bytes written";
      for lane: lane_t do
        if has(message.mask, lane) then
          message.data[lane] := entry[e].data[lane];
        end;
      end;
      undefine message.target;
      undefine now[e];
      now[e].state := FREE;
    end;
    undefine read_stage;
    read_stage.valid := false;
  end;

  -- close sources other than the lookup: age, flush, combining off, victim
  for x: entry_t do
    if entry[x].state = OPEN
       & (age = x | control = FLUSH | control = COMBINE_OFF | !combine_en) then
      close[x] := true;
    end;
  end;
  if forall x: entry_t do entry[x].state != FREE endforall
     & exists x: entry_t do entry[x].state = OPEN endexists then
    assume age != ENTRIES;
  end;

  -- L3: masked writes, full test and every state change of the lookup
  if l3.valid then
    switch l3.action
    case MERGE:
      e := l3.target;
      assert entry[e].state = OPEN "write into an entry that is not open";
      assert entry[e].line = l3.line & entry[e].meta = l3.meta "merge into another line";
      for lane: lane_t do
        if has(l3.mask, lane) then
          now[e].written[lane] := true;
          now[e].data[lane] := l3.data[lane];
        end;
      end;
      now[e].writers[l3.port] := true;
      now[e].last := l3.seq;
      base := l3.valid_word;
      if forward.valid & forward.target = e then
        if forward.allocated & ALLOCATE_FLAG = 1 then
          base := forward.mask;
        else
          base := merged(base, forward.mask);
        end;
      end;
      if merged(base, l3.mask) = 3 then
        close[e] := true;
        now[e].full := true;
      end;
      valid_macro[e] := merged(valid_macro[e], l3.mask);
      next_forward.valid := true;
      next_forward.target := e;
      next_forward.mask := l3.mask;
      next_forward.allocated := false;

    case ALLOCATE:
      e := l3.target;
      assert entry[e].state = FREE "allocation of an entry in use";
      for x: entry_t do
        if entry[x].state = OPEN & entry[x].line = l3.line then
          assert entry[x].meta != l3.meta | !combine_en "write misses its open entry";
          close[x] := true;
        end;
      end;
      now[e].state := OPEN;
      now[e].line := l3.line;
      now[e].meta := l3.meta;
      for q: port_t do
        now[e].writers[q] := (q = l3.port);
      end;
      now[e].full := (l3.mask = 3);
      for lane: lane_t do
        now[e].written[lane] := has(l3.mask, lane);
        if has(l3.mask, lane) then
          now[e].data[lane] := l3.data[lane];
        end;
      end;
      for y: slot_t do
        now[e].read_dep[y] := read_valid(y) & read_queue[y].line = l3.line;
      end;
      for x: entry_t do
        if PRED_TAIL = 1 then
          now[e].pred[x] := x != e & entry[x].state != FREE & entry[x].line = l3.line
            & (entry[x].state = CLOSED | (entry[x].state = OPEN & close[x]));
        else
          now[e].pred[x] := x != e & entry[x].state = OPEN & entry[x].line = l3.line
            & entry[x].meta != l3.meta;
        end;
      end;
      now[e].first := l3.seq;
      now[e].last := l3.seq;
      valid_macro[e] := l3.mask;
      if l3.mask = 3 | !combine_en | control = COMBINE_OFF then
        close[e] := true;
      end;
      next_forward.valid := true;
      next_forward.target := e;
      next_forward.mask := l3.mask;
      next_forward.allocated := true;

    case QUEUE_READ:
      assert read_count < READ_SLOTS "read queue overflow";
      s := (read_head + read_count) % READ_SLOTS;
      read_queue[s].line := l3.line;
      read_queue[s].port := l3.port;
      read_queue[s].seq := l3.seq;
      for x: entry_t do
        read_queue[s].entry_dep[x] := entry[x].state != FREE & entry[x].state != DRAINING
          & entry[x].line = l3.line;
        if entry[x].state = OPEN & entry[x].line = l3.line then
          close[x] := true;
        end;
      end;
      read_count := read_count + 1;

    case CLOSE_FOR_FENCE:
      for x: entry_t do
        if entry[x].state = OPEN & entry[x].writers[l3.port] then
          close[x] := true;
        end;
      end;
      fence_in_l3[l3.port] := true;
    end;
  end;

  -- one close mask, and a close of an entry that is not open changes nothing
  for x: entry_t do
    if close[x] & now[x].state = OPEN then
      progress := true;
      now[x].state := CLOSED;
    end;
  end;

  -- drain selection: the read at the head of its queue, or a closed entry
  -- with no dependency left, round-robin; an entry closing at this edge may go at once
  read_candidate := reads_before > 0
    & forall x: entry_t do !read_queue[read_head].entry_dep[x] endforall;
  any_candidate := read_candidate;
  pick := ENTRIES;
  for x: entry_t do
    candidate[x] := credits > 0 & now[x].state = CLOSED
      & forall y: slot_t do !now[x].read_dep[y] endforall
      & forall z: entry_t do !now[x].pred[z] endforall;
    if candidate[x] then
      any_candidate := true;
    end;
  end;
  if !(read_candidate & read_turn) then
    for i: entry_t do
      if pick = ENTRIES & candidate[(drain_pointer + i) % ENTRIES] then
        pick := (drain_pointer + i) % ENTRIES;
      end;
    end;
  end;
  if !read_stage.valid & any_candidate then
    progress := true;
    read_stage.valid := true;
    read_turn := (pick != ENTRIES);
    if pick = ENTRIES then
      read_stage.item := ITEM_READ;
      read_stage.line := read_queue[read_head].line;
      depart(read_queue[read_head].line, read_queue[read_head].seq, read_queue[read_head].seq);
      for x: entry_t do
        if now[x].state != FREE then
          now[x].read_dep[read_head] := false;
        end;
      end;
      undefine read_queue[read_head];
      read_head := (read_head + 1) % READ_SLOTS;
      read_count := read_count - 1;
    else
      read_stage.item := ITEM_WRITE;
      read_stage.target := pick;
      drain_pointer := (pick + 1) % ENTRIES;
      read_stage.line := now[pick].line;
      depart(now[pick].line, now[pick].first, now[pick].last);
      credits := credits - 1;
      now[pick].state := DRAINING;
      undefine now[pick].first;
      undefine now[pick].last;
      undefine now[pick].read_dep;
      undefine now[pick].pred;
      for x: entry_t do
        if now[x].state = OPEN | now[x].state = CLOSED then
          now[x].pred[pick] := false;
        end;
      end;
      for y: slot_t do
        if read_valid(y) then
          read_queue[y].entry_dep[pick] := false;
        end;
      end;
    end;
  end;

  -- fence completion
  for q: port_t do
    if fence_in_l3[q]
       & forall x: entry_t do now[x].state = FREE | !now[x].writers[q] endforall
       & forall y: slot_t do !read_valid(y) | read_queue[y].port != q endforall then
      for k: line_t do
        assert last_of_port[q][k] = 0 "fence completes before an earlier request of its port left";
      end;
      fenced[q] := false;
      fence_in_l3[q] := false;
      progress := true;
    end;
  end;

  entry := now;

  -- control register write
  switch control
  case COMBINE_OFF:
    combine_en := false;
  case COMBINE_ON:
    combine_en := true;
  else
  end;
  if control != NO_WRITE then
    control_left := control_left - 1;
  end;

  -- L2 decides on the state after this edge (forwarded from L3) and stalls
  -- for a miss with no free entry, a read with the queue full, and the cycle
  -- in which the drain reads the byte-valid macro
  stall := valid_port_busy & l2.valid;
  if l2.valid then
    switch l2.opcode
    case WRITE:
      if combine_en & exists x: entry_t do
           entry[x].state = OPEN & entry[x].line = l2.line & entry[x].meta = l2.meta
         endexists then
        for x: entry_t do
          if entry[x].state = OPEN & entry[x].line = l2.line & entry[x].meta = l2.meta then
            l2.action := MERGE;
            l2.target := x;
            -- read at this edge, so it misses this edge's write
            l2.valid_word := word_before[x];
          end;
        end;
      else
        free_found := false;
        for x: entry_t do
          if !free_found & entry[x].state = FREE then
            l2.action := ALLOCATE;
            l2.target := x;
            free_found := true;
          end;
        end;
        stall := stall | !free_found;
      end;
    case READ:
      l2.action := QUEUE_READ;
      stall := stall | read_count = READ_SLOTS;
    case FENCE:
      l2.action := CLOSE_FOR_FENCE;
    end;
  end;

  -- keep the forwarded mask only for a merge into the same entry
  forward := next_forward;
  if stall then
    undefine l2.action;
    undefine l2.target;
    undefine l2.valid_word;
    clear_stage(l3);
    assume opcode = NONE;
  else
    progress := progress | l1.valid | l2.valid;
    l3 := l2;
    l2 := l1;
    clear_stage(l1);
  end;
  if forward.valid & !(l3.valid & l3.action = MERGE & l3.target = forward.target) then
    undefine forward;
    forward.valid := false;
  end;

  -- arbiter grant into L1; a fence waits until its port has nothing in L1 to L3
  if opcode != NONE then
    assume requests_left > 0 & !fenced[p];
    requests_left := requests_left - 1;
    l1.valid := true;
    l1.port := p;
    l1.opcode := opcode;
    if opcode = FENCE then
      assume !busy_port[p];
      fenced[p] := true;
    else
      l1.line := l;
      seq := accepted[l];
      accepted[l] := accepted[l] + 1;
      last_of_port[p][l] := seq + 1;
      l1.seq := seq;
    end;
    if opcode = WRITE then
      l1.meta := m;
      l1.mask := mask;
      for lane: lane_t do
        if has(mask, lane) then
          golden[l][lane] := !golden[l][lane];
          l1.data[lane] := golden[l][lane];
        end;
      end;
    end;
  end;

  -- with credits returned, the packer ready and open entries aging, some
  -- item must move within STUCK_LIMIT cycles while any work is left
  if cooperative & !progress
     & (l1.valid | l2.valid | l3.valid | read_count > 0 | read_stage.valid | message.valid
        | exists x: entry_t do entry[x].state != FREE endexists
        | exists q: port_t do fenced[q] endexists) then
    assert stuck_cycles < STUCK_LIMIT "no progress: deadlock";
    stuck_cycles := stuck_cycles + 1;
  else
    stuck_cycles := 0;
  end;

  -- credit return
  if credit then
    assert credits < CREDITS "credit beyond the count the block holds";
    owed := owed - 1;
    credits := credits + 1;
  end;
end;

startstate
begin
  undefine entry;
  for x: entry_t do
    entry[x].state := FREE;
    valid_macro[x] := 3;
  end;
  clear_stage(l1);
  clear_stage(l2);
  clear_stage(l3);
  undefine forward;
  forward.valid := false;
  undefine read_queue;
  read_head := 0;
  read_count := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine message;
  message.valid := false;
  drain_pointer := 0;
  read_turn := false;
  credits := 0;
  owed := CREDITS;
  combine_en := true;
  control_left := CONTROL_WRITES;
  requests_left := REQUESTS;
  stuck_cycles := 0;
  for q: port_t do
    fenced[q] := false;
    fence_in_l3[q] := false;
    for k: line_t do
      last_of_port[q][k] := 0;
    end;
  end;
  for k: line_t do
    accepted[k] := 0;
    departed[k] := 0;
    for lane: lane_t do
      memory[k][lane] := false;
      golden[k][lane] := false;
    end;
  end;
end;

-- request choices for two ports and two lines: none, 24 writes, 4 reads, 2 fences
ruleset r: 0 .. 30; age: entry_or_none_t; control: control_t; credit: boolean;
        packer_ready: boolean do
  rule "cycle"
    (age = ENTRIES | entry[age].state = OPEN)
    & (control = NO_WRITE | control_left > 0)
    & (control != COMBINE_ON | !combine_en)
    & (!credit | owed > 0)
    & (packer_ready | message.valid)
    & (r = 0 | requests_left > 0 & !fenced[r <= 24 ? (r - 1) % 2 : (r <= 28 ? (r - 25) % 2 : r - 29)])
  ==>
  begin
    if r = 0 then
      cycle(0, NONE, 0, 0, 0, age, control, credit, packer_ready);
    elsif r <= 24 then
      cycle((r - 1) % 2, WRITE, ((r - 1) / 2) % 2, ((r - 1) / 4) % 2, (r - 1) / 8 + 1,
            age, control, credit, packer_ready);
    elsif r <= 28 then
      cycle((r - 25) % 2, READ, (r - 25) / 2, 0, 0, age, control, credit, packer_ready);
    else
      cycle(r - 29, FENCE, 0, 0, 0, age, control, credit, packer_ready);
    end;
  end;
end;

invariant "one open entry a line"
  forall a: entry_t do forall b: entry_t do
    a = b | entry[a].state != OPEN | entry[b].state != OPEN | entry[a].line != entry[b].line
  endforall endforall;

invariant "credits are conserved"
  credits + owed
    + (read_stage.valid & read_stage.item = ITEM_WRITE ? 1 : 0)
    + (message.valid & message.item = ITEM_WRITE ? 1 : 0) = CREDITS;
