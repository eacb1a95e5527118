-- SIZES
const
  STREAMS : 1;
  LINKS : 1;                    -- stream s is carried by link s % LINKS
  SEQ_MOD : 8;
  DESCRIPTORS : 2;              -- per stream, divides SEQ_MOD
  RING_WORDS : 3;               -- per stream
  MAX_WORDS : 2;
  RETRY_LIMIT : 1;
  TX_DEPTH : 2;                 -- frames between scheduler and far end
  BACK_DEPTH : 2;               -- messages between far end and scoreboard

  -- Each of these, set the other way, must make the model fail.
  USE_NEXT_TO_SEND : false;     -- window test against N instead of E
  HOLD_PACKET_IN_PROGRESS : true;
  TRAIN_DURING_SLEEP_ENTRY : false;
  ACK_CLEARS_EXHAUSTION : false;
  HOLD_TIMER_UNTIL_REPLAY : true;

-- TYPES
type
  stream_t : 0..STREAMS-1;
  link_t : 0..LINKS-1;
  seq_t : 0..SEQ_MOD-1;
  slot_t : 0..DESCRIPTORS-1;
  word_t : 0..RING_WORDS-1;
  used_t : 0..RING_WORDS;
  index_t : 0..MAX_WORDS-1;
  length_t : 1..MAX_WORDS;
  retry_t : 0..RETRY_LIMIT;
  tx_count_t : 0..TX_DEPTH;
  back_count_t : 0..BACK_DEPTH;

  kind_t : enum { ACK, NAK };
  sequencer_t : enum { RUN, REQUEST, RELEASE, ASLEEP };
  hold_t : enum { OPEN, HOLD, ANSWERED };

  entry_t : record
    oldest : seq_t;
    next_send : seq_t;
    end_sent : seq_t;
    next_alloc : seq_t;
    retries : retry_t;
    exhausted : boolean;
    replay_wait : boolean;      -- timer held until the replay starts
    held_from : seq_t;          -- oldest packet whose space is still held
    ring_tail : word_t;
    ring_used : used_t;
  end;

  tag_t : record
    seq : seq_t;
    index : index_t;
  end;

  descriptor_t : record
    seq : seq_t;
    start : word_t;
    written : length_t;
    complete : boolean;
  end;

  ingress_t : record
    busy : boolean;
    stream : stream_t;
    index : index_t;
  end;

  scheduler_t : record
    busy : boolean;
    stream : stream_t;
    seq : seq_t;
    index : index_t;
    address : word_t;
  end;

  frame_t : record
    stream : stream_t;
    seq : seq_t;
  end;

  message_t : record
    kind : kind_t;
    stream : stream_t;
    seq : seq_t;
  end;

  far_end_t : record
    expected : seq_t;
    nak_sent : boolean;
  end;

-- STATE
var
  entry : array [stream_t] of entry_t;
  buffer : array [stream_t] of array [word_t] of tag_t;
  descriptor : array [stream_t] of array [slot_t] of descriptor_t;
  ingress : ingress_t;
  scheduler : array [link_t] of scheduler_t;
  link_up : array [link_t] of boolean;
  tx_count : array [link_t] of tx_count_t;
  tx_frame : array [link_t] of array [0..TX_DEPTH-1] of frame_t;
  back_count : array [link_t] of back_count_t;
  back_message : array [link_t] of array [0..BACK_DEPTH-1] of message_t;
  far_end : array [stream_t] of far_end_t;
  sequencer : sequencer_t;
  sleep_request : boolean;
  core_hold : hold_t;
  sleep_go : boolean;           -- valid while core_hold = ANSWERED

  -- checking only
  fault_since_retry : array [stream_t] of boolean;
  dropped : boolean;

-- FUNCTIONS
function link_of(s : stream_t) : link_t;
begin
  return s % LINKS;
end;

function distance(origin : seq_t; target : seq_t) : seq_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function successor(q : seq_t) : seq_t;
begin
  return (q + 1) % SEQ_MOD;
end;

function predecessor(q : seq_t) : seq_t;
begin
  return (q + SEQ_MOD - 1) % SEQ_MOD;
end;

function core_running() : boolean;
begin
  return sequencer != ASLEEP;
end;

function reading(s : stream_t) : boolean;
begin
  return scheduler[link_of(s)].busy & scheduler[link_of(s)].stream = s;
end;

-- A packet that the scheduler is still reading keeps its words and
-- descriptor even after an ACK has moved oldest past it.
function hold_target(s : stream_t) : seq_t;
var in_progress : seq_t;
begin
  if reading(s) & HOLD_PACKET_IN_PROGRESS then
    in_progress := scheduler[link_of(s)].seq;
    if distance(entry[s].oldest, in_progress) >= distance(entry[s].oldest, entry[s].end_sent) then
      return in_progress;
    end;
  end;
  return entry[s].oldest;
end;

function space_flag(s : stream_t) : boolean;
begin
  return entry[s].ring_used + MAX_WORDS <= RING_WORDS
       & distance(entry[s].held_from, entry[s].next_alloc) < DESCRIPTORS;
end;

function quiescent(s : stream_t) : boolean;
var l : link_t;
begin
  l := link_of(s);
  if reading(s) then
    return false;
  end;
  for i := 0 to TX_DEPTH - 1 do
    if i < tx_count[l] & tx_frame[l][i].stream = s then
      return false;
    end;
  end;
  for i := 0 to BACK_DEPTH - 1 do
    if i < back_count[l] & back_message[l][i].stream = s then
      return false;
    end;
  end;
  return true;
end;

function sleep_ready() : boolean;
begin
  return (forall s : stream_t do
            entry[s].oldest = entry[s].next_alloc | entry[s].exhausted
          end)
       & (forall l : link_t do
            tx_count[l] = 0 & !scheduler[l].busy
          end);
end;

-- SPACE
procedure release(s : stream_t);
var target : seq_t;
begin
  target := hold_target(s);
  alias e : entry[s] do
    while e.held_from != target do
      alias d : descriptor[s][e.held_from % DESCRIPTORS] do
        assert !isundefined(d.seq) & d.seq = e.held_from "release of a missing descriptor";
        assert d.complete "release of a packet still being written";
        assert d.start = e.ring_tail "ring tail out of step";
        for i := 1 to d.written do
          undefine buffer[s][e.ring_tail];
          e.ring_tail := (e.ring_tail + 1) % RING_WORDS;
          e.ring_used := e.ring_used - 1;
        end;
        undefine d;
      end;
      e.held_from := successor(e.held_from);
    end;
  end;
end;

-- QUEUES
procedure send_message(l : link_t; kind : kind_t; s : stream_t; q : seq_t);
begin
  assert back_count[l] < BACK_DEPTH "back channel overflow";
  back_message[l][back_count[l]].kind := kind;
  back_message[l][back_count[l]].stream := s;
  back_message[l][back_count[l]].seq := q;
  back_count[l] := back_count[l] + 1;
end;

procedure pop_message(l : link_t);
begin
  for i := 0 to BACK_DEPTH - 1 do
    if i > 0 then
      back_message[l][i - 1] := back_message[l][i];
    end;
  end;
  undefine back_message[l][BACK_DEPTH - 1];
  back_count[l] := back_count[l] - 1;
end;

procedure pop_frame(l : link_t);
begin
  for i := 0 to TX_DEPTH - 1 do
    if i > 0 then
      tx_frame[l][i - 1] := tx_frame[l][i];
    end;
  end;
  undefine tx_frame[l][TX_DEPTH - 1];
  tx_count[l] := tx_count[l] - 1;
end;

-- RETRIES
procedure count_retry(s : stream_t);
begin
  alias e : entry[s] do
    if !e.exhausted then
      -- Two retries with no progress between them need a fault between them.
      if e.retries > 0 then
        assert fault_since_retry[s] "retry without a fault since the previous retry";
      end;
      if e.retries = RETRY_LIMIT then
        cover "stream exhausted" true;
        e.exhausted := true;
      else
        e.retries := e.retries + 1;
      end;
    end;
    fault_since_retry[s] := false;
  end;
end;

procedure oldest_advances(s : stream_t; q : seq_t);
begin
  entry[s].oldest := q;
  entry[s].retries := 0;
  if ACK_CLEARS_EXHAUSTION then
    entry[s].exhausted := false;
  end;
  entry[s].replay_wait := false;
  fault_since_retry[s] := false;
  release(s);
end;

-- SCOREBOARD
-- The window ends at end-of-sent. Against next-to-send the model fails in
-- this way: packets 0 and 1 reach the far end, both ACKs are lost, the
-- timeout rewinds next-to-send to 0, and the replay of 0 draws ACK(1). With
-- next-to-send at 1 that ACK is outside the window and dropped, the stream
-- goes quiet, and the timer fires again with no new fault. Each round ends
-- the same way, so the stream is exhausted after RETRY_LIMIT + 1 rounds, or
-- replays forever without a limit.
procedure take_message(m : message_t);
var limit : seq_t;
var upto : seq_t;
var old : seq_t;
begin
  alias e : entry[m.stream] do
    assert link_up[link_of(m.stream)] "message from a link in reset";
    limit := USE_NEXT_TO_SEND ? e.next_send : e.end_sent;
    old := e.oldest;

    switch m.kind
    case ACK:
      upto := successor(m.seq);
      if distance(old, upto) <= distance(old, limit) then
        if distance(old, e.next_send) < distance(old, upto) then
          cover "ACK moves a rewound next-to-send forward" true;
          e.next_send := upto;
        end;
        if upto != old then
          oldest_advances(m.stream, upto);
        end;
      else
        dropped := true;
      end;

    case NAK:
      if distance(old, m.seq) < distance(old, limit) then
        cover "NAK taken" true;
        if m.seq != old then
          oldest_advances(m.stream, m.seq);
        end;
        e.next_send := m.seq;
        count_retry(m.stream);
        e.replay_wait := true;
      else
        dropped := true;
      end;

    else
      error "scoreboard: unexpected message kind";
    end;
  end;
end;

-- FAR END
procedure far_end_receives(l : link_t; f : frame_t);
begin
  alias fe : far_end[f.stream] do
    assert link_of(f.stream) = l "frame on the wrong link";
    if f.seq = fe.expected then
      fe.expected := successor(f.seq);
      fe.nak_sent := false;
      send_message(l, ACK, f.stream, f.seq);
    elsif distance(f.seq, fe.expected) <= DESCRIPTORS then
      send_message(l, ACK, f.stream, predecessor(fe.expected));
    elsif distance(fe.expected, f.seq) < DESCRIPTORS then
      if !fe.nak_sent then
        send_message(l, NAK, f.stream, fe.expected);
        fe.nak_sent := true;
      end;
    else
      error "far end: frame outside its window";
    end;
  end;
end;

-- LINK RESET
procedure reset_link(l : link_t);
var s : stream_t;
begin
  link_up[l] := false;
  tx_count[l] := 0;
  undefine tx_frame[l];
  back_count[l] := 0;
  undefine back_message[l];
  if scheduler[l].busy then
    s := scheduler[l].stream;
    undefine scheduler[l];
    scheduler[l].busy := false;
    release(s);
  end;
  for t : stream_t do
    if link_of(t) = l then
      far_end[t].nak_sent := false;
    end;
  end;
end;

-- INGRESS
procedure write_word(s : stream_t; index : index_t; last : boolean);
var head : word_t;
var packet : seq_t;
begin
  alias e : entry[s] do
    assert e.ring_used < RING_WORDS "ring overflow";
    head := (e.ring_tail + e.ring_used) % RING_WORDS;
    assert isundefined(buffer[s][head].seq) "ingress writes a held word";

    if index = 0 then
      packet := e.next_alloc;
      assert isundefined(descriptor[s][packet % DESCRIPTORS].seq) "ingress takes a held descriptor";
      descriptor[s][packet % DESCRIPTORS].seq := packet;
      descriptor[s][packet % DESCRIPTORS].start := head;
      descriptor[s][packet % DESCRIPTORS].written := 1;
      e.next_alloc := successor(packet);
    else
      packet := predecessor(e.next_alloc);
      descriptor[s][packet % DESCRIPTORS].written := index + 1;
    end;
    descriptor[s][packet % DESCRIPTORS].complete := last;

    buffer[s][head].seq := packet;
    buffer[s][head].index := index;
    e.ring_used := e.ring_used + 1;
  end;

  if last then
    undefine ingress;
    ingress.busy := false;
  else
    ingress.busy := true;
    ingress.stream := s;
    ingress.index := index + 1;
  end;
end;

ruleset s : stream_t; last : boolean do
  rule "ingress takes first word"
    core_hold = OPEN & !ingress.busy & space_flag(s) & (last | MAX_WORDS > 1)
  ==>
  begin
    write_word(s, 0, last);
  end;
end;

ruleset last : boolean do
  rule "ingress takes next word"
    ingress.busy & (last | ingress.index < MAX_WORDS - 1)
  ==>
  begin
    write_word(ingress.stream, ingress.index, last);
  end;
end;

-- SCHEDULER
function descriptor_lost(l : link_t) : boolean;
begin
  alias d : descriptor[scheduler[l].stream][scheduler[l].seq % DESCRIPTORS] do
    return isundefined(d.seq) | d.seq != scheduler[l].seq;
  end;
end;

function word_ready(l : link_t) : boolean;
begin
  return descriptor[scheduler[l].stream][scheduler[l].seq % DESCRIPTORS].written > scheduler[l].index;
end;

function last_word(l : link_t) : boolean;
begin
  alias d : descriptor[scheduler[l].stream][scheduler[l].seq % DESCRIPTORS] do
    return d.complete & d.written = scheduler[l].index + 1;
  end;
end;

ruleset s : stream_t do
  rule "scheduler starts packet"
    core_running() & link_up[link_of(s)] & !scheduler[link_of(s)].busy
    & !entry[s].exhausted & entry[s].next_send != entry[s].next_alloc
  ==>
  var l : link_t;
  begin
    l := link_of(s);
    alias e : entry[s]; d : descriptor[s][entry[s].next_send % DESCRIPTORS] do
      assert !isundefined(d.seq) & d.seq = e.next_send "scheduler starts a freed packet";
      scheduler[l].busy := true;
      scheduler[l].stream := s;
      scheduler[l].seq := e.next_send;
      scheduler[l].index := 0;
      scheduler[l].address := d.start;
      if e.next_send = e.end_sent then
        e.end_sent := successor(e.end_sent);
      end;
      e.next_send := successor(e.next_send);
      e.replay_wait := false;
    end;
  end;
end;

ruleset l : link_t do
  rule "scheduler reads word"
    core_running() & scheduler[l].busy
    & (descriptor_lost(l) | (word_ready(l) & (!last_word(l) | tx_count[l] < TX_DEPTH)))
  ==>
  var s : stream_t;
  begin
    alias sch : scheduler[l] do
      s := sch.stream;
      assert !descriptor_lost(l) "scheduler reads a freed packet";
      assert !isundefined(buffer[s][sch.address].seq) "scheduler reads a freed word";
      assert buffer[s][sch.address].seq = sch.seq & buffer[s][sch.address].index = sch.index
        "scheduler reads another packet's data";
      if last_word(l) then
        tx_frame[l][tx_count[l]].stream := s;
        tx_frame[l][tx_count[l]].seq := sch.seq;
        tx_count[l] := tx_count[l] + 1;
        undefine sch;
        sch.busy := false;
        release(s);
      else
        sch.index := sch.index + 1;
        sch.address := (sch.address + 1) % RING_WORDS;
      end;
    end;
  end;
end;

-- LINKS AND FAR END
ruleset l : link_t do
  rule "frame reaches far end"
    tx_count[l] > 0 & back_count[l] < BACK_DEPTH
  ==>
  var f : frame_t;
  begin
    f := tx_frame[l][0];
    pop_frame(l);
    far_end_receives(l, f);
  end;

  rule "frame lost or corrupted"
    tx_count[l] > 0
  ==>
  begin
    fault_since_retry[tx_frame[l][0].stream] := true;
    pop_frame(l);
  end;

  rule "back channel delivers"
    core_running() & back_count[l] > 0
  ==>
  var m : message_t;
  begin
    m := back_message[l][0];
    pop_message(l);
    take_message(m);
  end;

  rule "back channel loses"
    back_count[l] > 0
  ==>
  begin
    fault_since_retry[back_message[l][0].stream] := true;
    pop_message(l);
  end;

  -- The head is taken and stays queued, so the copy left behind is the fault.
  rule "back channel duplicates"
    core_running() & back_count[l] > 0
  ==>
  begin
    take_message(back_message[l][0]);
    fault_since_retry[back_message[l][0].stream] := true;
  end;

  rule "link loses lock"
    link_up[l]
  ==>
  begin
    reset_link(l);
  end;

  -- Training waits while a sleep entry is open, because a retrain clears
  -- exhaustion and would restart a stream after the core answered go.
  rule "link trains"
    !link_up[l] & (sequencer = RUN | (TRAIN_DURING_SLEEP_ENTRY & sequencer = REQUEST))
  ==>
  begin
    link_up[l] := true;
    for s : stream_t do
      if link_of(s) = l then
        alias e : entry[s] do
          cover "retrain with packets outstanding" e.oldest != e.end_sent;
          e.next_send := e.oldest;
          e.retries := 0;
          e.exhausted := false;
          e.replay_wait := e.oldest != e.end_sent;
          fault_since_retry[s] := false;
        end;
      end;
    end;
  end;
end;

-- TIMER
-- The timer fires only when nothing of the stream is on the way in either
-- direction, which stands for a timeout longer than any round trip.
ruleset s : stream_t do
  rule "retransmit timeout"
    core_running() & link_up[link_of(s)] & !entry[s].exhausted
    & entry[s].oldest != entry[s].end_sent & quiescent(s)
    & !(entry[s].replay_wait & HOLD_TIMER_UNTIL_REPLAY)
  ==>
  begin
    cover "timeout during a replay" entry[s].next_send != entry[s].end_sent;
    entry[s].next_send := entry[s].oldest;
    count_retry(s);
    entry[s].replay_wait := true;
  end;
end;

-- SLEEP HANDSHAKE
rule "idle time expires"
  sequencer = RUN
==>
begin
  sequencer := REQUEST;
  sleep_request := true;
end;

rule "core holds ingress"
  core_running() & core_hold = OPEN & sleep_request
==>
begin
  core_hold := HOLD;
end;

rule "core answers"
  core_hold = HOLD & !ingress.busy
==>
begin
  core_hold := ANSWERED;
  sleep_go := sleep_ready();
end;

rule "ftx gates close"
  sequencer = REQUEST & core_hold = ANSWERED & sleep_go
==>
begin
  for l : link_t do
    reset_link(l);
  end;
  sequencer := ASLEEP;
end;

rule "sequencer takes abort"
  sequencer = REQUEST & core_hold = ANSWERED & !sleep_go
==>
begin
  sequencer := RELEASE;
  sleep_request := false;
end;

rule "wake source"
  sequencer = REQUEST | sequencer = ASLEEP
==>
begin
  sequencer := RELEASE;
  sleep_request := false;
end;

rule "core releases ingress"
  core_running() & core_hold != OPEN & !sleep_request
==>
begin
  core_hold := OPEN;
  undefine sleep_go;
end;

rule "sequencer returns to run"
  sequencer = RELEASE & core_hold = OPEN
==>
begin
  sequencer := RUN;
end;

-- START
startstate "reset"
begin
  for s : stream_t do
    entry[s].oldest := 0;
    entry[s].next_send := 0;
    entry[s].end_sent := 0;
    entry[s].next_alloc := 0;
    entry[s].retries := 0;
    entry[s].exhausted := false;
    entry[s].replay_wait := false;
    entry[s].held_from := 0;
    entry[s].ring_tail := 0;
    entry[s].ring_used := 0;
    far_end[s].expected := 0;
    far_end[s].nak_sent := false;
    fault_since_retry[s] := false;
  end;
  undefine buffer;
  undefine descriptor;
  undefine ingress;
  ingress.busy := false;
  for l : link_t do
    undefine scheduler[l];
    scheduler[l].busy := false;
    link_up[l] := true;
    tx_count[l] := 0;
    undefine tx_frame[l];
    back_count[l] := 0;
    undefine back_message[l];
  end;
  sequencer := RUN;
  sleep_request := false;
  core_hold := OPEN;
  undefine sleep_go;
  dropped := false;
end;

-- OWNERSHIP AND DATA
function ownership_ok() : boolean;
var q : seq_t;
var w : word_t;
var count : used_t;
var defined_words : used_t;
var defined_slots : 0..DESCRIPTORS;
begin
  for s : stream_t do
    q := entry[s].held_from;
    w := entry[s].ring_tail;
    count := 0;
    while q != entry[s].next_alloc do
      alias d : descriptor[s][q % DESCRIPTORS] do
        if isundefined(d.seq) then return false; end;
        if d.seq != q | d.start != w then return false; end;
        for i := 0 to MAX_WORDS - 1 do
          if i < d.written then
            if isundefined(buffer[s][w].seq) then return false; end;
            if buffer[s][w].seq != q | buffer[s][w].index != i then return false; end;
            if count = RING_WORDS then return false; end;
            count := count + 1;
            w := (w + 1) % RING_WORDS;
          end;
        end;
      end;
      q := successor(q);
    end;
    if count != entry[s].ring_used then return false; end;

    defined_words := 0;
    for v : word_t do
      if !isundefined(buffer[s][v].seq) then defined_words := defined_words + 1; end;
    end;
    defined_slots := 0;
    for k : slot_t do
      if !isundefined(descriptor[s][k].seq) then defined_slots := defined_slots + 1; end;
    end;
    if defined_words != count then return false; end;
    if defined_slots != distance(entry[s].held_from, entry[s].next_alloc) then return false; end;
  end;
  return true;
end;

-- INVARIANTS
invariant "ownership and data" ownership_ok();

invariant "window order"
  forall s : stream_t do
    distance(entry[s].held_from, entry[s].oldest) <= distance(entry[s].held_from, entry[s].next_alloc)
    & distance(entry[s].held_from, entry[s].next_alloc) <= DESCRIPTORS
    & distance(entry[s].oldest, entry[s].next_send) <= distance(entry[s].oldest, entry[s].end_sent)
    & distance(entry[s].oldest, entry[s].end_sent) <= distance(entry[s].oldest, entry[s].next_alloc)
    & distance(entry[s].oldest, far_end[s].expected) <= distance(entry[s].oldest, entry[s].end_sent)
  end;

invariant "space held for the packet in progress"
  forall s : stream_t do
    entry[s].held_from = hold_target(s)
  end;

invariant "link in reset holds nothing"
  forall l : link_t do
    link_up[l] | (tx_count[l] = 0 & back_count[l] = 0 & !scheduler[l].busy)
  end;

invariant "go stays true until the gates close"
  (sequencer = REQUEST & core_hold = ANSWERED & sleep_go) -> sleep_ready();

invariant "sleep rule"
  sequencer = ASLEEP ->
    (sleep_ready() & !ingress.busy & forall l : link_t do !link_up[l] end);

invariant "handshake states agree"
  (sequencer = RUN -> (core_hold = OPEN & !sleep_request))
  & (sequencer = ASLEEP -> (core_hold = ANSWERED & sleep_go & sleep_request));

invariant "a half-accepted packet can always continue"
  ingress.busy ->
    (entry[ingress.stream].ring_used < RING_WORDS
     & !isundefined(descriptor[ingress.stream][predecessor(entry[ingress.stream].next_alloc) % DESCRIPTORS].seq));

invariant "no half-accepted packet at an answer"
  ingress.busy -> core_hold != ANSWERED;

invariant "nothing dropped inside the window"
  USE_NEXT_TO_SEND | !dropped;

liveness "every accepted packet can still be acknowledged"
  forall s : stream_t do
    entry[s].oldest = entry[s].next_alloc
  end;

cover "asleep holding packets of an exhausted stream"
  sequencer = ASLEEP & exists s : stream_t do entry[s].oldest != entry[s].next_alloc end;

cover "ACK frees past a packet in progress"
  exists s : stream_t do entry[s].held_from != entry[s].oldest end;

cover "window across the sequence wrap"
  exists s : stream_t do
    entry[s].oldest = SEQ_MOD - 1 & distance(entry[s].oldest, entry[s].end_sent) = DESCRIPTORS
  end;
