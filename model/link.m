-- Link retry and restart

const
  SEQ_COUNT: 4;
  WINDOW: 2;
  DATA_DEPTH: 1;
  ACK_DEPTH: 1;
  CHANNEL_DEPTH: 2;
  CORE_RESETS: 1;
  VC_DEPTH: 1;
  TAG_COUNT: 8;

  -- unit 0 sends flits, unit 1 only acknowledgements and restart words
  SENDERS: 1;

type
  unit_t: 0..1;
  seq_t: 0..SEQ_COUNT-1;
  tag_t: 0..TAG_COUNT-1;
  vc_t: 0..1;
  slot_t: 0..CHANNEL_DEPTH-1;
  vc_slot_t: 0..VC_DEPTH-1;
  kind_t: enum { HEAD, TAIL, CUT };
  mode_t: enum { RESTART, ANSWER, RUNNING };

  -- tag and first are scoreboard fields
  flit_t: record
    kind: kind_t;
    tag: tag_t;
    first: boolean;
  end;

  -- bad marks a word that fails its CRC, and then only valid is kept.
  -- old and stale are scoreboard fields for the restart wait.
  word_t: record
    old: boolean;
    stale: boolean;
    bad: boolean;
    valid: boolean;
    seq: seq_t;
    flit: flit_t;
    ack_valid: boolean;
    nack: boolean;
    ack_seq: seq_t;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    words: array[slot_t] of word_t;
  end;

  vc_buffer_t: record
    count: 0..VC_DEPTH;
    kinds: array[vc_slot_t] of kind_t;
  end;

  link_unit_t: record
    mode: mode_t;
    configured: boolean;
    waited: boolean;

    -- transmitter
    next_seq: seq_t;
    held: 0..WINDOW;
    store: array[seq_t] of flit_t;
    replaying: boolean;
    replay_seq: seq_t;
    discard: boolean;
    source_mid: boolean;

    -- receiver
    expected: seq_t;
    ack_owed: boolean;
    ack_once: boolean;
    nack_pending: boolean;
    nack_out: boolean;
    open: boolean;
    open_vc: vc_t;
    cut_pending: array[vc_t] of boolean;
    vc: array[vc_t] of vc_buffer_t;

    -- switch output fed by both channels
    owned: boolean;
    owner: vc_t;
  end;

  -- scoreboard of one direction, indexed by its transmitter. A tag is the
  -- age of a flit in stamps, so that the newest flit always has tag 0.
  score_t: record
    epoch_start: boolean;
    synced: boolean;
    accept_tag: tag_t;
  end;

var
  units: array[unit_t] of link_unit_t;
  channel: array[unit_t] of channel_t;
  score: array[unit_t] of score_t;

-- Sequence arithmetic

function peer(u: unit_t): unit_t;
begin
  return 1 - u;
end;

function seq_add(s: seq_t; n: 0..SEQ_COUNT): seq_t;
begin
  return (s + n) % SEQ_COUNT;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_COUNT - b) % SEQ_COUNT;
end;

function oldest(u: unit_t): seq_t;
begin
  return seq_diff(units[u].next_seq, units[u].held);
end;

-- words in flight on the wire from unit u
function depth(u: unit_t): 0..CHANNEL_DEPTH;
begin
  return (u < SENDERS ? DATA_DEPTH : ACK_DEPTH);
end;

function is_restart(w: word_t): boolean;
begin
  return !w.valid & w.ack_valid & w.nack;
end;

-- Channel

function any_old(u: unit_t): boolean;
begin
  return exists i: slot_t do i < channel[u].count & channel[u].words[i].old end;
end;

function any_stale(u: unit_t): boolean;
begin
  return exists i: slot_t do i < channel[u].count & channel[u].words[i].stale end;
end;

-- a word sent before the peer could have seen this unit's reset is stale for the peer
procedure push(u: unit_t; w: word_t);
begin
  assert channel[u].count < depth(u) "channel overflow";
  channel[u].words[channel[u].count] := w;
  channel[u].words[channel[u].count].old := false;
  channel[u].words[channel[u].count].stale := any_old(peer(u));
  channel[u].count := channel[u].count + 1;
end;

procedure pop(u: unit_t);
begin
  for i: slot_t do
    if i + 1 < channel[u].count then
      channel[u].words[i] := channel[u].words[i + 1];
    end;
  end;
  channel[u].count := channel[u].count - 1;
  undefine channel[u].words[channel[u].count];
end;

-- Transmitter

procedure add_ack(u: unit_t; var w: word_t);
begin
  w.ack_valid := false;
  w.nack := false;
  if units[u].nack_pending then
    w.nack := true;
    w.ack_seq := units[u].expected;
    units[u].nack_pending := false;
  elsif units[u].ack_owed | units[u].ack_once then
    w.ack_valid := true;
    w.ack_seq := seq_add(units[u].expected, SEQ_COUNT - 1);
    units[u].ack_owed := false;
    units[u].ack_once := false;
  end;
end;

-- A replay pointer on a released flit moves on to the first held one.
procedure release_to(u: unit_t; first: seq_t);
var
  gone: seq_t;
begin
  gone := seq_diff(first, oldest(u));
  for i: seq_t do
    if seq_diff(i, oldest(u)) < gone then
      undefine units[u].store[i];
    end;
  end;
  if units[u].replaying & seq_diff(units[u].replay_seq, oldest(u)) < gone then
    units[u].replay_seq := first;
  end;
  units[u].held := units[u].held - gone;
  if units[u].held = 0 then
    units[u].replaying := false;
    undefine units[u].replay_seq;
  end;
end;

procedure replay_from(u: unit_t; first: seq_t);
begin
  if units[u].held > 0 then
    units[u].replaying := true;
    units[u].replay_seq := first;
  end;
end;

procedure take_ack(u: unit_t; a: seq_t);
begin
  if units[u].held > 0 & seq_diff(a, oldest(u)) < units[u].held then
    release_to(u, seq_add(a, 1));
  end;
end;

procedure take_nack(u: unit_t; n: seq_t);
begin
  if seq_diff(n, oldest(u)) <= units[u].held then
    release_to(u, n);
    replay_from(u, n);
  end;
end;

-- Receiver

procedure flit_failed(u: unit_t);
begin
  if !units[u].nack_out then
    units[u].nack_pending := true;
    units[u].nack_out := true;
  end;
end;

-- a cut marker that waits for room keeps its channel full
function has_room(u: unit_t; v: vc_t): boolean;
begin
  return units[u].vc[v].count < VC_DEPTH & !units[u].cut_pending[v];
end;

procedure vc_write(u: unit_t; v: vc_t; k: kind_t);
begin
  assert units[u].vc[v].count < VC_DEPTH "virtual channel overflow";
  units[u].vc[v].kinds[units[u].vc[v].count] := k;
  units[u].vc[v].count := units[u].vc[v].count + 1;
end;

procedure take_flit(u: unit_t; s: seq_t; f: flit_t);
var
  v: vc_t;
  room: boolean;
  d: unit_t;
begin
  -- pick the channel: an open packet keeps its own, a head prefers an empty one
  room := false;
  if s = units[u].expected then
    if f.kind = TAIL then
      assert units[u].open "tail without an open packet";
      v := units[u].open_vc;
      room := has_room(u, v);
    else
      assert !units[u].open "head inside an open packet";
      if units[u].vc[0].count = 0 & has_room(u, 0) then
        v := 0; room := true;
      elsif units[u].vc[1].count = 0 & has_room(u, 1) then
        v := 1; room := true;
      elsif has_room(u, 0) then
        v := 0; room := true;
      elsif has_room(u, 1) then
        v := 1; room := true;
      end;
    end;
  end;

  if room then
    vc_write(u, v, f.kind);
    units[u].open := (f.kind = HEAD);
    if units[u].open then
      units[u].open_vc := v;
    else
      undefine units[u].open_vc;
    end;
    units[u].expected := seq_add(s, 1);
    units[u].ack_owed := true;
    units[u].nack_out := false;

    -- check order against the transmitter's stamps
    d := peer(u);
    if score[d].synced then
      assert f.tag = score[d].accept_tag "flit lost, repeated or out of order";
    else
      assert f.first "receiver restarted inside a stream";
      score[d].synced := true;
    end;
    score[d].accept_tag := (f.tag + TAG_COUNT - 1) % TAG_COUNT;
  else
    flit_failed(u);
  end;
end;

-- Restart

procedure age_flits(u: unit_t);
begin
  for i: seq_t do
    if seq_diff(i, oldest(u)) < units[u].held then
      units[u].store[i].tag := (units[u].store[i].tag + 1) % TAG_COUNT;
    end;
  end;
  for i: slot_t do
    if i < channel[u].count & !channel[u].words[i].bad & channel[u].words[i].valid then
      channel[u].words[i].flit.tag := (channel[u].words[i].flit.tag + 1) % TAG_COUNT;
    end;
  end;
  if score[u].synced then
    score[u].accept_tag := (score[u].accept_tag + 1) % TAG_COUNT;
  end;
end;

procedure restart_transmitter(u: unit_t);
begin
  units[u].next_seq := 0;
  units[u].held := 0;
  undefine units[u].store;
  units[u].replaying := false;
  undefine units[u].replay_seq;
  units[u].discard := units[u].source_mid;

  -- leave a gap in the tags, so that a receiver that runs on across the restart fails its check
  if !score[u].epoch_start then
    age_flits(u);
    score[u].epoch_start := true;
  end;
end;

procedure restart_receiver(u: unit_t);
begin
  units[u].expected := 0;
  units[u].ack_owed := false;
  units[u].ack_once := false;
  units[u].nack_pending := false;
  units[u].nack_out := false;
  score[peer(u)].synced := false;
  undefine score[peer(u)].accept_tag;
end;

procedure restart_link(u: unit_t);
begin
  restart_transmitter(u);
  restart_receiver(u);

  -- close a packet that the restart cut, later if its channel is full
  if units[u].open then
    if has_room(u, units[u].open_vc) then
      vc_write(u, units[u].open_vc, CUT);
    else
      units[u].cut_pending[units[u].open_vc] := true;
    end;
    units[u].open := false;
    undefine units[u].open_vc;
  end;
  units[u].mode := ANSWER;
end;

procedure core_reset(u: unit_t);
begin
  units[u].source_mid := false;
  restart_transmitter(u);
  restart_receiver(u);
  units[u].discard := false;
  units[u].open := false;
  undefine units[u].open_vc;
  for v: vc_t do
    units[u].cut_pending[v] := false;
    units[u].vc[v].count := 0;
    undefine units[u].vc[v].kinds;
  end;
  units[u].owned := false;
  undefine units[u].owner;
  units[u].mode := RESTART;
  units[u].configured := false;
  units[u].waited := false;

  for i: slot_t do
    if i < channel[u].count then
      channel[u].words[i].old := true;
    end;
    if i < channel[peer(u)].count then
      channel[peer(u)].words[i].stale := true;
    end;
  end;
end;

-- Incoming word

procedure take_running(u: unit_t; w: word_t);
begin
  if is_restart(w) then
    if w.ack_seq = 0 then
      restart_link(u);
    else
      units[u].ack_once := true;
    end;
  else
    if w.nack then
      take_nack(u, w.ack_seq);
    elsif w.ack_valid then
      take_ack(u, w.ack_seq);
    end;
    if w.valid then
      take_flit(u, w.seq, w.flit);
    end;
  end;
end;

procedure receive(u: unit_t; w: word_t);
begin
  if w.bad then
    if units[u].mode = RUNNING & w.valid then
      flit_failed(u);
    end;
    return;
  end;

  switch units[u].mode
  case RESTART:
    if units[u].configured & units[u].waited & is_restart(w) then
      units[u].mode := ANSWER;
    end;
  case ANSWER:
    -- a request finds the unit already at sequence 0, so it keeps answering
    if is_restart(w) then
      if w.ack_seq = 1 then
        units[u].mode := RUNNING;
      end;
    else
      units[u].mode := RUNNING;
      take_running(u, w);
    end;
  case RUNNING:
    take_running(u, w);
  end;
end;

-- Initial state

startstate
begin
  for u: unit_t do
    undefine units[u];
    units[u].mode := RESTART;
    units[u].configured := false;
    units[u].waited := true;
    units[u].source_mid := false;
    units[u].owned := false;
    for v: vc_t do
      units[u].vc[v].count := 0;
    end;
    units[u].open := false;
    for v: vc_t do
      units[u].cut_pending[v] := false;
    end;
    score[u].epoch_start := true;
    restart_transmitter(u);
    restart_receiver(u);

    undefine channel[u];
    channel[u].count := 0;
  end;
end;

-- Rules

ruleset u: unit_t do

  -- Send a new flit from the crossbar
  ruleset k: kind_t do
    rule "stamp new flit"
      u < SENDERS & units[u].mode = RUNNING
      & !units[u].replaying & !units[u].discard
      & units[u].held < WINDOW & channel[u].count < depth(u)
      & (units[u].source_mid ? k = TAIL : k = HEAD)
    ==>
    var
      w: word_t;
    begin
      undefine w;
      w.bad := false;
      w.valid := true;
      w.seq := units[u].next_seq;
      w.flit.kind := k;
      age_flits(u);
      w.flit.tag := 0;
      w.flit.first := score[u].epoch_start;
      score[u].epoch_start := false;
      units[u].store[w.seq] := w.flit;
      units[u].next_seq := seq_add(w.seq, 1);
      units[u].held := units[u].held + 1;
      units[u].source_mid := (k = HEAD);
      add_ack(u, w);
      push(u, w);
    end;
  end;

  -- Drop the rest of a cut packet
  rule "discard cut tail"
    units[u].discard
  ==>
  begin
    units[u].source_mid := false;
    units[u].discard := false;
  end;

  -- Send a held flit again
  rule "send replay"
    units[u].mode = RUNNING & units[u].replaying
    & channel[u].count < depth(u)
  ==>
  var
    w: word_t;
  begin
    undefine w;
    w.bad := false;
    w.valid := true;
    w.seq := units[u].replay_seq;
    w.flit := units[u].store[w.seq];
    units[u].replay_seq := seq_add(w.seq, 1);
    if units[u].replay_seq = units[u].next_seq then
      units[u].replaying := false;
      undefine units[u].replay_seq;
    end;
    add_ack(u, w);
    push(u, w);
  end;

  -- Send an acknowledgement without a flit
  rule "send acknowledgement"
    units[u].mode = RUNNING
    & (units[u].nack_pending | units[u].ack_owed | units[u].ack_once)
    & channel[u].count < depth(u)
  ==>
  var
    w: word_t;
  begin
    undefine w;
    w.bad := false;
    w.valid := false;
    add_ack(u, w);
    push(u, w);
  end;

  -- Send a restart request or answer
  rule "send restart word"
    units[u].mode != RUNNING & channel[u].count < depth(u)
  ==>
  var
    w: word_t;
  begin
    undefine w;
    w.bad := false;
    w.valid := false;
    w.ack_valid := true;
    w.nack := true;
    w.ack_seq := (units[u].mode = ANSWER ? 1 : 0);
    push(u, w);
  end;

  -- Take the oldest word from the peer
  rule "receive word"
    channel[peer(u)].count > 0
  ==>
  var
    w: word_t;
  begin
    w := channel[peer(u)].words[0];
    pop(peer(u));
    receive(u, w);
  end;

  -- Corrupt a word on the wire
  ruleset i: slot_t do
    ruleset seen_valid: boolean do
      rule "corrupt word"
        i < channel[u].count & !channel[u].words[i].bad
      ==>
      var
        w: word_t;
      begin
        undefine w;
        w.old := channel[u].words[i].old;
        w.stale := channel[u].words[i].stale;
        w.bad := true;
        w.valid := seen_valid;
        channel[u].words[i] := w;
      end;
    end;
  end;

  -- Replay timer expires
  rule "timeout"
    units[u].mode = RUNNING & units[u].held > 0
  ==>
  begin
    replay_from(u, oldest(u));
  end;

  -- Switch output takes a flit from one channel
  ruleset v: vc_t do
    rule "output takes flit"
      units[u].vc[v].count > 0 & (!units[u].owned | units[u].owner = v)
    ==>
    var
      k: kind_t;
    begin
      k := units[u].vc[v].kinds[0];
      for i: vc_slot_t do
        if i + 1 < units[u].vc[v].count then
          units[u].vc[v].kinds[i] := units[u].vc[v].kinds[i + 1];
        end;
      end;
      units[u].vc[v].count := units[u].vc[v].count - 1;
      undefine units[u].vc[v].kinds[units[u].vc[v].count];

      if !units[u].owned then
        assert k = HEAD "packet starts without a head";
        units[u].owned := true;
        units[u].owner := v;
      else
        assert k = TAIL | k = CUT "packet not closed";
        units[u].owned := false;
        undefine units[u].owner;
      end;
    end;
  end;

  -- Write a held cut marker
  ruleset v: vc_t do
    rule "write cut marker"
      units[u].cut_pending[v] & units[u].vc[v].count < VC_DEPTH
    ==>
    begin
      units[u].cut_pending[v] := false;
      vc_write(u, v, CUT);
    end;
  end;

  -- Restart wait of TIMEOUT cycles ends, which is at least a link round trip
  rule "end restart wait"
    units[u].mode = RESTART & units[u].configured & !units[u].waited
    & !any_old(u) & !any_stale(peer(u))
  ==>
  begin
    units[u].waited := true;
  end;

  -- Register block delivers CONFIG_VALID
  rule "configure"
    units[u].mode = RESTART & !units[u].configured
  ==>
  begin
    units[u].configured := true;
  end;

  -- Core reset of one node
  rule "core reset"
    CORE_RESETS = 1
  ==>
  begin
    core_reset(u);
  end;

  -- PCS regains link_up. The words lost while it was low are corrupt words
  -- read as idle, and a unit that sends nothing sends idle words.
  rule "link up"
    units[u].mode = RUNNING
  ==>
  begin
    replay_from(u, oldest(u));
    units[u].ack_once := true;
  end;

end;

-- Properties

invariant "ends agree on the sequence"
  forall u: unit_t do
    (units[u].mode = RUNNING & units[peer(u)].mode = RUNNING)
    -> seq_diff(units[peer(u)].expected, oldest(u)) <= units[u].held
  end;

liveness "link drains"
  forall u: unit_t do
    units[u].mode = RUNNING & units[u].held = 0 & channel[u].count = 0
    & units[u].vc[0].count = 0 & units[u].vc[1].count = 0
    & !units[u].source_mid & !units[u].cut_pending[0] & !units[u].cut_pending[1]
  end;
