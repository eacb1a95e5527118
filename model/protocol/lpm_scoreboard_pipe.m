-- SIZES
const
  STREAMS : 1;                  -- all on one link
  SEQ_MOD : 8;
  DESCRIPTORS : 2;              -- per stream, divides SEQ_MOD
  MAX_WORDS : 2;
  RETRY_LIMIT : 1;

  -- Set to true to write the whole entry back from the stage 1 copy.
  -- That variant must fail with a lost update.
  WRITE_WHOLE_ENTRY : false;

  -- Set to true to free space from the stage 2 result in the same cycle.
  -- That variant must fail with a read of a freed packet.
  FREE_FROM_STAGE_2 : false;

-- TYPES
type
  stream_t : 0..STREAMS-1;
  seq_t : 0..SEQ_MOD-1;
  slot_t : 0..DESCRIPTORS-1;
  retry_t : 0..RETRY_LIMIT;
  words_t : 0..MAX_WORDS;
  choice_t : 0..STREAMS;        -- STREAMS means none

  kind_t : enum { NONE, ACK, NAK, TIMEOUT, LINK_DOWN, LINK_UP };

  entry_t : record
    oldest : seq_t;
    next_send : seq_t;
    end_sent : seq_t;
    next_alloc : seq_t;
    retries : retry_t;
    exhausted : boolean;
    replay_wait : boolean;
  end;

  stage_t : record
    valid : boolean;
    kind : kind_t;
    stream : stream_t;
    seq : seq_t;
    copy : entry_t;
  end;

  scheduler_t : record
    busy : boolean;
    stream : stream_t;
    seq : seq_t;
    left : words_t;             -- words still to read
  end;

-- STATE
var
  table : array [stream_t] of entry_t;
  held_from : array [stream_t] of seq_t;
  stage2 : stage_t;
  scheduler : scheduler_t;
  descriptor : array [stream_t] of array [slot_t] of seq_t;   -- undefined while free
  link_down : boolean;
  up_pending : array [stream_t] of boolean;

  -- checking only, the same events applied one at a time
  atomic : array [stream_t] of entry_t;

-- FUNCTIONS
function distance(origin : seq_t; target : seq_t) : seq_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function successor(q : seq_t) : seq_t;
begin
  return (q + 1) % SEQ_MOD;
end;

procedure count_retry(var e : entry_t);
begin
  if !e.exhausted then
    if e.retries = RETRY_LIMIT then
      e.exhausted := true;
    else
      e.retries := e.retries + 1;
    end;
  end;
end;

-- MESSAGE RESULT
-- compare_next is the value of N that an ACK is compared against. The
-- flags tell which of the two fields with a second writer it writes.
procedure apply_message(var e : entry_t; kind : kind_t; q : seq_t; compare_next : seq_t;
                        var writes_next : boolean; var writes_wait : boolean);
var upto : seq_t;
begin
  writes_next := false;
  writes_wait := false;
  switch kind
  case ACK:
    upto := successor(q);
    if distance(e.oldest, upto) <= distance(e.oldest, e.end_sent) then
      if distance(e.oldest, compare_next) < distance(e.oldest, upto) then
        e.next_send := upto;
        writes_next := true;
      end;
      if upto != e.oldest then
        e.oldest := upto;
        e.retries := 0;
        e.replay_wait := false;
        writes_wait := true;
      end;
    end;

  case NAK:
    if distance(e.oldest, q) < distance(e.oldest, e.end_sent) then
      if q != e.oldest then
        e.oldest := q;
        e.retries := 0;
      end;
      e.next_send := q;
      count_retry(e);
      e.replay_wait := true;
      writes_next := true;
      writes_wait := true;
    end;

  -- q is the oldest packet when the timer expired
  case TIMEOUT:
    if q = e.oldest & !e.exhausted then
      e.next_send := e.oldest;
      count_retry(e);
      e.replay_wait := true;
      writes_next := true;
      writes_wait := true;
    end;

  case LINK_UP:
    e.next_send := e.oldest;
    e.retries := 0;
    e.exhausted := false;
    e.replay_wait := e.oldest != e.end_sent;
    writes_next := true;
    writes_wait := true;

  else
    error "stage 2: unexpected message kind";
  end;
end;

-- INPUTS
-- An ACK or NAK never refers to end-of-sent or the packet after it,
-- because no answer comes back within two cycles of a start.
function message_allowed(kind : kind_t; s : stream_t; q : seq_t) : boolean;
begin
  switch kind
  case NONE:
    return s = 0 & q = 0;
  case ACK, NAK:
    return !link_down & distance(table[s].end_sent, q) > 1;
  case TIMEOUT:
    return !link_down & q = table[s].oldest & table[s].oldest != table[s].end_sent
         & !table[s].exhausted & !table[s].replay_wait;
  case LINK_DOWN:
    return !link_down & !stage2.valid & s = 0 & q = 0;
  case LINK_UP:
    return link_down & up_pending[s] & q = 0;
  end;
  return false;
end;

function can_start(s : stream_t) : boolean;
begin
  return !link_down & (!scheduler.busy | scheduler.left = 1)
       & !table[s].exhausted & table[s].next_send != table[s].next_alloc;
end;

function can_allocate(s : stream_t) : boolean;
begin
  return distance(held_from[s], table[s].next_alloc) < DESCRIPTORS;
end;

-- A packet that the scheduler is reading stays held after oldest passes it.
function hold_target(oldest : seq_t; end_sent : seq_t; s : stream_t) : seq_t;
begin
  if scheduler.busy & scheduler.stream = s then
    if distance(oldest, scheduler.seq) >= distance(oldest, end_sent) then
      return scheduler.seq;
    end;
  end;
  return oldest;
end;

-- CLOCK
ruleset kind : kind_t; s : stream_t; q : seq_t; start : words_t; start_stream : stream_t; allocate : choice_t do
  rule "clk_core cycle"
    message_allowed(kind, s, q)
    & (start = 0 ? start_stream = 0 : can_start(start_stream))
    & (allocate = STREAMS | can_allocate(allocate))
  ==>
  var now : array [stream_t] of entry_t;
  var next : array [stream_t] of entry_t;
  var result : entry_t;
  var copy : entry_t;
  var target : array [stream_t] of seq_t;
  var writes_next : boolean;
  var writes_wait : boolean;
  var atomic_next : boolean;
  var atomic_wait : boolean;
  var link_done : boolean;
  var t : stream_t;
  begin
    now := table;
    next := table;
    link_done := false;

    -- SCHEDULER READ
    if scheduler.busy then
      t := scheduler.stream;
      assert !isundefined(descriptor[t][scheduler.seq % DESCRIPTORS]) "scheduler reads a freed packet";
      assert descriptor[t][scheduler.seq % DESCRIPTORS] = scheduler.seq "scheduler reads another packet";
    end;

    -- SPACE TARGET
    for u : stream_t do
      target[u] := hold_target(now[u].oldest, now[u].end_sent, u);
    end;

    -- SCHEDULER START
    -- The atomic order puts the start ahead of this cycle's stage 2 write.
    if start > 0 then
      alias e : next[start_stream]; a : atomic[start_stream] do
        assert !isundefined(descriptor[start_stream][e.next_send % DESCRIPTORS])
             & descriptor[start_stream][e.next_send % DESCRIPTORS] = e.next_send
             "scheduler starts a freed packet";
        cover "start while a message of the stream is in stage 2"
          stage2.valid & stage2.stream = start_stream;
        if e.next_send = e.end_sent then
          e.end_sent := successor(e.end_sent);
        end;
        e.next_send := successor(e.next_send);
        e.replay_wait := false;
        if a.next_send = a.end_sent then
          a.end_sent := successor(a.end_sent);
        end;
        a.next_send := successor(a.next_send);
        a.replay_wait := false;
      end;
    end;

    -- INGRESS
    if allocate != STREAMS then
      alias e : next[allocate] do
        cover "allocation while a message of the stream is in stage 2"
          stage2.valid & stage2.stream = allocate;
        assert isundefined(descriptor[allocate][e.next_alloc % DESCRIPTORS]) "ingress takes a held descriptor";
        descriptor[allocate][e.next_alloc % DESCRIPTORS] := e.next_alloc;
        e.next_alloc := successor(e.next_alloc);
        atomic[allocate].next_alloc := successor(atomic[allocate].next_alloc);
      end;
    end;

    -- STAGE 2
    if stage2.valid then
      t := stage2.stream;
      result := stage2.copy;
      if WRITE_WHOLE_ENTRY then
        apply_message(result, stage2.kind, stage2.seq, result.next_send, writes_next, writes_wait);
        next[t] := result;
      else
        -- N is read again here, and a write of N or of the timer hold
        -- takes priority over the scheduler's write in the same cycle.
        apply_message(result, stage2.kind, stage2.seq, now[t].next_send, writes_next, writes_wait);
        next[t].oldest := result.oldest;
        next[t].retries := result.retries;
        next[t].exhausted := result.exhausted;
        if writes_next then
          cover "stage 2 writes N in a cycle with a start" start > 0 & start_stream = t;
          next[t].next_send := result.next_send;
        end;
        if writes_wait then
          next[t].replay_wait := result.replay_wait;
        end;
      end;
      apply_message(atomic[t], stage2.kind, stage2.seq, atomic[t].next_send, atomic_next, atomic_wait);
      if stage2.kind = LINK_UP then
        link_done := forall u : stream_t do !up_pending[u] end;
      end;
      if FREE_FROM_STAGE_2 then
        target[t] := hold_target(next[t].oldest, now[t].end_sent, t);
      end;
    end;

    -- STAGE 1
    -- Only a stage 2 write to the same stream is forwarded.
    undefine copy;
    if kind != NONE & kind != LINK_DOWN then
      copy := now[s];
      if stage2.valid & stage2.stream = s then
        cover "back-to-back messages of one stream" true;
        if WRITE_WHOLE_ENTRY then
          copy := result;
        else
          copy.oldest := result.oldest;
          copy.retries := result.retries;
          copy.exhausted := result.exhausted;
        end;
      end;
      if !WRITE_WHOLE_ENTRY then
        undefine copy.next_send;
        undefine copy.next_alloc;
        undefine copy.replay_wait;
      end;
    end;

    -- SCHEDULER STATE
    if scheduler.busy then
      scheduler.left := scheduler.left - 1;
      if scheduler.left = 0 then
        undefine scheduler;
        scheduler.busy := false;
      end;
    end;
    if start > 0 then
      scheduler.busy := true;
      scheduler.stream := start_stream;
      scheduler.seq := now[start_stream].next_send;
      scheduler.left := start;
    end;

    -- LINK
    if kind = LINK_DOWN then
      undefine scheduler;
      scheduler.busy := false;
      link_down := true;
      for u : stream_t do
        up_pending[u] := true;
      end;
    end;
    if kind = LINK_UP then
      up_pending[s] := false;
    end;
    if link_done then
      link_down := false;
    end;

    -- FREE
    for u : stream_t do
      while held_from[u] != target[u] do
        cover "packet freed" true;
        undefine descriptor[u][held_from[u] % DESCRIPTORS];
        held_from[u] := successor(held_from[u]);
      end;
    end;

    table := next;

    if kind != NONE & kind != LINK_DOWN then
      stage2.valid := true;
      stage2.kind := kind;
      stage2.stream := s;
      stage2.seq := q;
      stage2.copy := copy;
    else
      undefine stage2;
      stage2.valid := false;
    end;
  end;
end;

-- START
startstate "reset"
begin
  for s : stream_t do
    table[s].oldest := 0;
    table[s].next_send := 0;
    table[s].end_sent := 0;
    table[s].next_alloc := 0;
    table[s].retries := 0;
    table[s].exhausted := false;
    table[s].replay_wait := false;
    held_from[s] := 0;
    up_pending[s] := false;
  end;
  atomic := table;
  undefine stage2;
  stage2.valid := false;
  undefine scheduler;
  scheduler.busy := false;
  undefine descriptor;
  link_down := false;
end;

-- INVARIANTS
invariant "no lost update of oldest"
  forall s : stream_t do table[s].oldest = atomic[s].oldest end;

invariant "no lost update of next-to-send"
  forall s : stream_t do table[s].next_send = atomic[s].next_send end;

invariant "no lost update of end-of-sent"
  forall s : stream_t do table[s].end_sent = atomic[s].end_sent end;

invariant "no lost update of next-to-allocate"
  forall s : stream_t do table[s].next_alloc = atomic[s].next_alloc end;

invariant "no lost update of retries"
  forall s : stream_t do
    table[s].retries = atomic[s].retries & table[s].exhausted = atomic[s].exhausted
  end;

invariant "no lost update of the timer hold"
  forall s : stream_t do table[s].replay_wait = atomic[s].replay_wait end;

invariant "window order"
  forall s : stream_t do
    distance(table[s].oldest, table[s].next_send) <= distance(table[s].oldest, table[s].end_sent)
    & distance(table[s].oldest, table[s].end_sent) <= distance(table[s].oldest, table[s].next_alloc)
    & distance(held_from[s], table[s].oldest) <= distance(held_from[s], table[s].next_alloc)
    & distance(held_from[s], table[s].next_alloc) <= DESCRIPTORS
  end;

invariant "held packets keep their descriptors"
  forall s : stream_t do
    forall k : slot_t do
      k < distance(held_from[s], table[s].next_alloc)
        -> (!isundefined(descriptor[s][(held_from[s] + k) % SEQ_MOD % DESCRIPTORS])
            & descriptor[s][(held_from[s] + k) % SEQ_MOD % DESCRIPTORS] = (held_from[s] + k) % SEQ_MOD)
    end
  end;

cover "rewind in stage 2 while the scheduler reads the stream"
  stage2.valid & stage2.kind != ACK & scheduler.busy & scheduler.stream = stage2.stream;
