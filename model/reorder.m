-- Reorder unit, cycle by cycle

const
  SEQ_COUNT: 8;
  WINDOW: 4;
  MAX_LENGTH: 2;
  QUEUE_DEPTH: 2;
  WRITE_DEPTH: 2;
  SECOND_WINDOW: 2;
  ACK_TIMER: 1;

type
  src_t: 0..1;
  seq_t: 0..SEQ_COUNT-1;
  slot_t: 0..WINDOW-1;
  index_t: 0..MAX_LENGTH-1;
  length_t: 1..MAX_LENGTH;
  bank_t: 0..1;
  queue_pos_t: 0..QUEUE_DEPTH-1;
  write_pos_t: 0..WRITE_DEPTH-1;
  owner_t: enum { FREE, BYPASS, RELEASE };
  route_t: enum { TO_OUTPUT, TO_STORE };

  -- ack marks a release acknowledgement packet (class 1)
  flit_t: record
    ack: boolean;
    src: src_t;
    seq: seq_t;
    index: index_t;
    last: boolean;
  end;

  write_t: record
    src: src_t;
    slot: slot_t;
    index: index_t;
    last: boolean;
  end;

  entry_t: record
    taken: boolean;
    present: array[index_t] of boolean;
    complete: boolean;
    tail: index_t;
  end;

  context_t: record
    expected: seq_t;
    slots: array[slot_t] of entry_t;
    owed: 0..2;
    timer: 0..ACK_TIMER;
  end;

  -- stamping entry of a source for this destination, and its packets in the network
  source_t: record
    next: seq_t;
    oldest: seq_t;
    in_network: array[slot_t] of boolean;
    length: array[slot_t] of length_t;
  end;

  register_t: record
    valid: boolean;
    flit: flit_t;
  end;

var
  source: array[src_t] of source_t;
  context: array[src_t] of context_t;

  -- packet that the crossbar is sending to the local output
  transit: record
    valid: boolean;
    src: src_t;
    slot: slot_t;
    index: index_t;
  end;

  -- crossbar output register and input queue
  queue: record
    count: 0..QUEUE_DEPTH;
    flits: array[queue_pos_t] of flit_t;
  end;
  credits: 0..QUEUE_DEPTH;
  credit_return: boolean;
  input_route: route_t;
  input_src: src_t;
  input_slot: slot_t;

  writes: record
    count: 0..WRITE_DEPTH;
    entries: array[write_pos_t] of write_t;
  end;

  owner: owner_t;
  owner_src: src_t;
  read_index: index_t;
  reads_done: boolean;
  round_robin: src_t;

  -- macro read data, its capture register and the local output register
  read_data: register_t;
  capture: register_t;
  output: register_t;

  request: record
    valid: boolean;
    src: src_t;
    seq: seq_t;
  end;

  -- host scoreboard
  host_seq: array[src_t] of seq_t;
  host_open: boolean;
  host_src: src_t;
  host_index: index_t;

-- Sequence arithmetic

function seq_add(s: seq_t; n: 0..SEQ_COUNT): seq_t;
begin
  return (s + n) % SEQ_COUNT;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_COUNT - b) % SEQ_COUNT;
end;

function slot_seq(s: src_t; k: slot_t): seq_t;
begin
  return seq_add(source[s].oldest, (k + WINDOW - (source[s].oldest % WINDOW)) % WINDOW);
end;

-- a packet may overtake at most one older packet of its source
function offered(src: source_t; k: slot_t): boolean;
var
  ahead: 0..WINDOW;
begin
  if !src.in_network[k] then
    return false;
  end;
  ahead := 0;
  for j: slot_t do
    if src.in_network[j] & seq_diff(j, src.oldest % WINDOW) % WINDOW < seq_diff(k, src.oldest % WINDOW) % WINDOW then
      ahead := ahead + 1;
    end;
  end;
  return ahead <= 1;
end;

function bank(k: slot_t; i: index_t): bank_t;
begin
  return (k % 2 + i) % 2;
end;

function eligible(s: src_t): boolean;
var
  e: entry_t;
begin
  e := context[s].slots[context[s].expected % WINDOW];
  return e.taken & e.complete & forall i: index_t do i > e.tail | e.present[i] end;
end;

-- Turn the sequence space of a source by half a turn, which keeps every slot
-- and bank, so that equal states compare equal
procedure turn_flit(var f: register_t; s: src_t);
begin
  if f.valid & !f.flit.ack & f.flit.src = s then
    f.flit.seq := seq_add(f.flit.seq, WINDOW);
  end;
end;

procedure normalize();
var
  r: register_t;
begin
  for s: src_t do
    if source[s].oldest >= WINDOW then
      source[s].next := seq_add(source[s].next, WINDOW);
      source[s].oldest := seq_add(source[s].oldest, WINDOW);
      context[s].expected := seq_add(context[s].expected, WINDOW);
      host_seq[s] := seq_add(host_seq[s], WINDOW);
      if request.valid & request.src = s then
        request.seq := seq_add(request.seq, WINDOW);
      end;
      for j: queue_pos_t do
        if j < queue.count then
          r.valid := true;
          r.flit := queue.flits[j];
          turn_flit(r, s);
          queue.flits[j] := r.flit;
        end;
      end;
      turn_flit(read_data, s);
      turn_flit(capture, s);
      turn_flit(output, s);
    end;
  end;
end;

-- Host takes a flit

procedure host_take(f: flit_t);
begin
  assert !f.ack "acknowledgement packet reached the host";
  if host_open then
    assert f.src = host_src & f.index = host_index + 1 "packets interleaved at the local output";
  else
    assert f.index = 0 "packet starts without a head";
    assert f.seq = host_seq[f.src] "packet lost, repeated or out of order";
  end;
  if f.last then
    host_open := false;
    undefine host_src;
    undefine host_index;
    host_seq[f.src] := seq_add(f.seq, 1);
  else
    host_open := true;
    host_src := f.src;
    host_index := f.index;
  end;
end;

-- Tail enters the output register

procedure advance(s: src_t);
begin
  context[s].expected := seq_add(context[s].expected, 1);
  if context[s].owed = 0 then
    context[s].timer := ACK_TIMER;
  end;
  if context[s].owed < 2 then
    context[s].owed := context[s].owed + 1;
  end;
end;

procedure free_slot(s: src_t; k: slot_t);
begin
  context[s].slots[k].taken := false;
  context[s].slots[k].complete := false;
  for i: index_t do
    context[s].slots[k].present[i] := false;
  end;
  undefine context[s].slots[k].tail;
end;

-- the acknowledgement reaches the stamping entry of the source
procedure send_ack(s: src_t; a: seq_t);
begin
  if seq_diff(a, source[s].oldest) < seq_diff(source[s].next, source[s].oldest) then
    source[s].oldest := seq_add(a, 1);
  end;
end;

-- Initial state

startstate
begin
  for s: src_t do
    source[s].next := 0;
    source[s].oldest := 0;
    for k: slot_t do
      source[s].in_network[k] := false;
      undefine source[s].length[k];
    end;

    context[s].expected := 0;
    for k: slot_t do
      context[s].slots[k].taken := false;
      context[s].slots[k].complete := false;
      for i: index_t do
        context[s].slots[k].present[i] := false;
      end;
      undefine context[s].slots[k].tail;
    end;
    context[s].owed := 0;
    context[s].timer := 0;
    host_seq[s] := 0;
  end;

  transit.valid := false;
  undefine transit.src;
  undefine transit.slot;
  undefine transit.index;
  queue.count := 0;
  undefine queue.flits;
  credits := QUEUE_DEPTH;
  credit_return := false;
  undefine input_route;
  undefine input_src;
  undefine input_slot;
  writes.count := 0;
  undefine writes.entries;
  owner := FREE;
  undefine owner_src;
  undefine read_index;
  reads_done := false;
  round_robin := 0;
  read_data.valid := false;
  undefine read_data.flit;
  capture.valid := false;
  undefine capture.flit;
  output.valid := false;
  undefine output.flit;
  request.valid := false;
  undefine request.src;
  undefine request.seq;
  host_open := false;
  undefine host_src;
  undefine host_index;
end;

-- Sources, asynchronous to this node

ruleset s: src_t do

  -- Host at the source injects a packet to this node. Source 0 sends two-flit
  -- packets and source 1 one-flit packets.
  rule "stamp packet"
    seq_diff(source[s].next, source[s].oldest) < (s = 0 ? WINDOW : SECOND_WINDOW)
  ==>
  var
    k: slot_t;
  begin
    k := source[s].next % WINDOW;
    assert !source[s].in_network[k] "stamping into a busy slot";
    source[s].in_network[k] := true;
    source[s].length[k] := MAX_LENGTH - s;
    source[s].next := seq_add(source[s].next, 1);
    normalize();
  end;

end;

-- One core_clk cycle of the destination
--   offer 0: no flit, 1..8: head of packet (offer-1)%4 of source (offer-1)/4,
--   9: acknowledgement packet from a source, 10: next flit of the packet in transit
--   local 0: idle, 1: host head to source 0, 2: acknowledgement packet taken

ruleset ready: boolean do
ruleset offer: 0..10 do
ruleset local: 0..2 do
  rule "cycle"
    (offer = 0
     | (credits > 0 | credit_return)
       & (offer = 10 -> transit.valid)
       & (offer != 10 -> !transit.valid)
       & (offer >= 1 & offer <= 8 -> offered(source[(offer - 1) / 4], (offer - 1) % 4)))
    & (local = 2 -> request.valid)
  ==>
  var
    taken: boolean;
    decide: boolean;
    pick: src_t;
    issue: boolean;
    issue_bank: bank_t;
    issued: flit_t;
    landing: array[0..1] of register_t;
    next_output: register_t;
    next_capture: register_t;
    head: flit_t;
    pop: boolean;
    to_output: boolean;
    new_write: boolean;
    written: write_t;
    gap: seq_t;
    k: slot_t;
    arriving: register_t;
    busy: array[bank_t] of boolean;
    kept: array[write_pos_t] of write_t;
    kept_count: 0..WRITE_DEPTH;
    w: write_t;
    tail_released: boolean;
    tail_src: src_t;
    due: boolean;
    due_src: src_t;
    cleared: array[src_t] of boolean;
  begin
    -- Acknowledgement packet due, from the registers of this cycle
    due := false;
    if !request.valid then
      for s: src_t do
        if !due & (context[s].owed = 2 | context[s].owed > 0 & context[s].timer = 0) then
          due := true;
          due_src := s;
        end;
      end;
    end;

    -- Host side of the output register
    taken := output.valid & ready;
    if taken then
      host_take(output.flit);
    end;

    -- Release decision, stored packets first
    decide := false;
    if owner = FREE then
      if eligible(round_robin) then
        decide := true;
        pick := round_robin;
      elsif eligible(1 - round_robin) then
        decide := true;
        pick := 1 - round_robin;
      end;
    end;

    -- Read of the released packet, only while the output path can hold it if the host stops
    issue := false;
    if owner = RELEASE & !reads_done then
      if (output.valid ? 1 : 0) + (capture.valid ? 1 : 0) + (read_data.valid ? 1 : 0) - (taken ? 1 : 0) <= 1 then
        k := context[owner_src].expected % WINDOW;
        assert context[owner_src].slots[k].present[read_index] "stored flit read before it was written";
        issue := true;
        issue_bank := bank(k, read_index);
        undefine issued;
        issued.ack := false;
        issued.src := owner_src;
        issued.seq := context[owner_src].expected;
        issued.index := read_index;
        issued.last := (read_index = context[owner_src].slots[k].tail);
      end;
    end;

    -- Capture register and read data into the output register, oldest first
    landing[0] := capture;
    landing[1] := read_data;
    next_output := output;
    if taken then
      next_output.valid := false;
      undefine next_output.flit;
    end;
    next_capture.valid := false;
    undefine next_capture.flit;
    tail_released := false;
    for j: 0..1 do
      if landing[j].valid then
        if !next_output.valid then
          next_output := landing[j];
          if landing[j].flit.last then
            tail_released := true;
            tail_src := landing[j].flit.src;
          end;
        else
          assert !next_capture.valid "read data lost";
          next_capture := landing[j];
        end;
      end;
    end;

    -- Head of the input queue: window check, bypass or store
    pop := false;
    to_output := false;
    new_write := false;
    if queue.count > 0 then
      head := queue.flits[0];
      if head.ack then
        pop := true;
      elsif head.index = 0 then
        gap := seq_diff(head.seq, context[head.src].expected);
        k := head.seq % WINDOW;
        if gap = 0 then
          if owner = FREE & !decide & !next_output.valid then
            to_output := true;
          end;
        else
          assert gap < WINDOW & !context[head.src].slots[k].taken "packet dropped";
          if writes.count < WRITE_DEPTH then
            new_write := true;
            context[head.src].slots[k].taken := true;
          end;
        end;
      else
        assert input_src = head.src "packets interleaved at the reorder input";
        if input_route = TO_OUTPUT then
          assert owner = BYPASS & owner_src = head.src "in-order packet lost the output";
          if !next_output.valid then
            to_output := true;
          end;
        elsif writes.count < WRITE_DEPTH then
          new_write := true;
        end;
      end;

      if to_output then
        pop := true;
        next_output.valid := true;
        next_output.flit := head;
        input_route := TO_OUTPUT;
        input_src := head.src;
        undefine input_slot;
        if head.last then
          tail_released := true;
          tail_src := head.src;
        elsif head.index = 0 then
          owner := BYPASS;
          owner_src := head.src;
        end;
      end;
      if new_write then
        pop := true;
        undefine written;
        written.src := head.src;
        written.slot := head.seq % WINDOW;
        written.index := head.index;
        written.last := head.last;
        input_route := TO_STORE;
        input_src := head.src;
        input_slot := written.slot;
      end;
      if pop & head.last then
        undefine input_route;
        undefine input_src;
        undefine input_slot;
      end;
    end;

    -- Write queue drains into every bank that is not read, oldest entry first
    for b: bank_t do
      busy[b] := (issue & issue_bank = b);
    end;
    kept_count := 0;
    undefine kept;
    for j: write_pos_t do
      if j < writes.count then
        w := writes.entries[j];
        if busy[bank(w.slot, w.index)] then
          kept[kept_count] := w;
          kept_count := kept_count + 1;
        else
          busy[bank(w.slot, w.index)] := true;
          context[w.src].slots[w.slot].present[w.index] := true;
          if w.last then
            context[w.src].slots[w.slot].complete := true;
            context[w.src].slots[w.slot].tail := w.index;
          end;
        end;
      end;
    end;
    writes.entries := kept;
    writes.count := kept_count;
    if new_write then
      assert writes.count < WRITE_DEPTH "write queue overflow";
      writes.entries[writes.count] := written;
      writes.count := writes.count + 1;
    end;

    -- Output path registers
    output := next_output;
    capture := next_capture;
    if issue then
      read_data.valid := true;
      read_data.flit := issued;
      if issued.last then
        reads_done := true;
        undefine read_index;
      else
        read_index := read_index + 1;
      end;
    else
      read_data.valid := false;
      undefine read_data.flit;
    end;

    -- Release acknowledgements owed, taken by the local port
    for s: src_t do
      cleared[s] := false;
      if context[s].owed > 0 & context[s].timer > 0 then
        context[s].timer := context[s].timer - 1;
      end;
    end;
    if local = 1 then
      if context[0].owed > 0 then
        send_ack(0, seq_add(context[0].expected, SEQ_COUNT - 1));
        cleared[0] := true;
      end;
    elsif local = 2 then
      send_ack(request.src, request.seq);
      cleared[request.src] := true;
      request.valid := false;
      undefine request.src;
      undefine request.seq;
    end;
    for s: src_t do
      if cleared[s] then
        context[s].owed := 0;
        context[s].timer := 0;
      end;
    end;

    -- Tail in the output register ends the packet and advances its source
    if tail_released then
      if owner = RELEASE then
        assert tail_src = owner_src "released tail from another source";
        free_slot(tail_src, context[tail_src].expected % WINDOW);
      end;
      if owner != FREE then
        owner := FREE;
        undefine owner_src;
        reads_done := false;
      end;
      advance(tail_src);
    end;

    -- Registered release decision
    if decide then
      owner := RELEASE;
      owner_src := pick;
      read_index := 0;
      reads_done := false;
      round_robin := 1 - pick;
    end;

    -- The request follows the debt, so that taking it never clears a newer release
    if request.valid then
      if context[request.src].owed = 0 then
        request.valid := false;
        undefine request.src;
        undefine request.seq;
      else
        request.seq := seq_add(context[request.src].expected, SEQ_COUNT - 1);
      end;
    end;

    if due then
      request.valid := true;
      request.src := due_src;
      request.seq := seq_add(context[due_src].expected, SEQ_COUNT - 1);
    end;

    -- Crossbar output register into the input queue
    arriving.valid := false;
    undefine arriving.flit;
    if offer >= 1 & offer <= 8 then
      k := (offer - 1) % 4;
      arriving.valid := true;
      arriving.flit.ack := false;
      arriving.flit.src := (offer - 1) / 4;
      arriving.flit.seq := slot_seq(arriving.flit.src, k);
      arriving.flit.index := 0;
      arriving.flit.last := (source[arriving.flit.src].length[k] = 1);
      source[arriving.flit.src].in_network[k] := false;
      if !arriving.flit.last then
        transit.valid := true;
        transit.src := arriving.flit.src;
        transit.slot := k;
        transit.index := 1;
      end;
    elsif offer = 9 then
      arriving.valid := true;
      arriving.flit.ack := true;
      arriving.flit.src := 0;
      arriving.flit.seq := 0;
      arriving.flit.index := 0;
      arriving.flit.last := true;
    elsif offer = 10 then
      arriving.valid := true;
      arriving.flit.ack := false;
      arriving.flit.src := transit.src;
      arriving.flit.seq := slot_seq(transit.src, transit.slot);
      arriving.flit.index := transit.index;
      arriving.flit.last := (transit.index + 1 = source[transit.src].length[transit.slot]);
      if arriving.flit.last then
        undefine source[transit.src].length[transit.slot];
        transit.valid := false;
        undefine transit.src;
        undefine transit.slot;
        undefine transit.index;
      else
        transit.index := transit.index + 1;
      end;
    end;
    if offer >= 1 & offer <= 8 & arriving.flit.last then
      undefine source[arriving.flit.src].length[k];
    end;

    if pop then
      for j: queue_pos_t do
        if j + 1 < queue.count then
          queue.flits[j] := queue.flits[j + 1];
        end;
      end;
      queue.count := queue.count - 1;
      undefine queue.flits[queue.count];
    end;
    if arriving.valid then
      assert queue.count < QUEUE_DEPTH "input queue overflow";
      queue.flits[queue.count] := arriving.flit;
      queue.count := queue.count + 1;
    end;

    -- Credits for the local output of the allocator
    credits := credits + (credit_return ? 1 : 0) - (arriving.valid ? 1 : 0);
    credit_return := pop;
    normalize();
  end;
end;
end;
end;

-- Properties

-- a release acknowledgement that is lost shows when nothing else is left
invariant "every release acknowledged once the node is quiet"
  (forall s: src_t do
     context[s].owed = 0
     & forall k: slot_t do !source[s].in_network[k] & !context[s].slots[k].taken end
   end
   & !transit.valid & queue.count = 0 & writes.count = 0 & owner = FREE
   & !read_data.valid & !capture.valid & !output.valid & !request.valid)
  -> forall s: src_t do source[s].oldest = source[s].next end;

invariant "credits match the queue"
  credits + (credit_return ? 1 : 0) + queue.count = QUEUE_DEPTH;

cover "stored packet released" owner = RELEASE;
cover "host stall fills the capture register" capture.valid;
cover "write queue full" writes.count = WRITE_DEPTH;
cover "both sources stored" exists k: slot_t do context[0].slots[k].taken end
  & exists k: slot_t do context[1].slots[k].taken end;
cover "acknowledgement packet due" request.valid;
