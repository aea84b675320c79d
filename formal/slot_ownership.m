-- ----------------------------------------------------------------------
-- slot_ownership.m    Soft-buffer slot ownership between tracker and combiner
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  SLOTS  : 3;     -- a large block and a normal block fill the buffer
  BLOCKS : 2;     -- transport blocks alive at once
  IDS    : 3;     -- identifier counter modulus, 256 in the tracker
  DEPTH  : 2;     -- streams between llr_in and llr_out

type
  slot_t  : 0..SLOTS-1;
  block_t : scalarset(BLOCKS);
  id_t    : 0..IDS-1;
  count_t : 0..DEPTH;

  slot_state_t : enum { Free, Held, Paired };
  cause_t      : enum { NoCause, ByCrc, ByRetx, ByExpiry };
  step_t       : enum { Waiting, Ready, Streaming, Decoding, Done };

  -- Tracker slot table. The block and written fields are model-only and
  -- record which transport block owns the slot and whose data it holds.
  slot_r : record
    state   : slot_state_t;
    owner   : id_t;
    first   : boolean;
    large   : boolean;
    partner : slot_t;
    streams : count_t;
    release : cause_t;
    block   : block_t;
    written : block_t;
  end;

  -- One transmission as the demapper and decoder see it
  transmission_r : record
    step    : step_t;
    id      : id_t;
    slot    : slot_t;
    combine : boolean;
  end;

  block_r : record
    live    : boolean;
    large   : boolean;
    initial : transmission_r;
    retx    : transmission_r;
  end;

  -- A stream between stage 2 and the east pins
  entry_r : record
    block   : block_t;
    retx    : boolean;
    owns    : boolean;
    slot    : slot_t;
    last_in : boolean;
    tail    : boolean;
  end;

var
  slots      : array [slot_t] of slot_r;
  blocks     : array [block_t] of block_r;
  pipe       : array [0..DEPTH-1] of entry_r;
  pipe_count : 0..DEPTH;
  next_id    : id_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function outstanding(t : transmission_r) : boolean;
begin
  return t.step = Ready | t.step = Streaming | t.step = Decoding;
end;

-- The tracker issues identifiers from a counter. Hold back an SCI while
-- the next value is still carried by a live stream, CRC result or slot,
-- because the tracker cannot tell two uses of one identifier apart.
function id_in_use(id : id_t) : boolean;
begin
  for b : block_t do
    if blocks[b].live then
      if outstanding(blocks[b].initial) & blocks[b].initial.id = id then
        return true;
      end;
      if outstanding(blocks[b].retx) & blocks[b].retx.id = id then
        return true;
      end;
    end;
  end;
  for s : slot_t do
    if slots[s].state != Free & slots[s].owner = id then
      return true;
    end;
  end;
  return false;
end;

function input_free() : boolean;
begin
  if pipe_count = DEPTH then
    return false;
  end;
  for i : 0..DEPTH-1 do
    if i < pipe_count then
      if !pipe[i].last_in | pipe[i].tail then
        return false;
      end;
    end;
  end;
  return true;
end;

function owning_streams(s : slot_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : 0..DEPTH-1 do
    if i < pipe_count then
      if pipe[i].owns & pipe[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure free_slot(s : slot_t);
var
  other : slot_t;
begin
  if slots[s].state = Free | !slots[s].first then
    error "release of a slot that is not a held first slot";
  end;
  if slots[s].streams != 0 then
    error "release while the slot is streaming";
  end;
  if slots[s].large then
    other := slots[s].partner;
    undefine slots[other];
    slots[other].state := Free;
  end;
  undefine slots[s];
  slots[s].state := Free;
end;

-- Deferred while any owning stream is in the pipeline. The first cause
-- is kept and reported.
procedure request_release(s : slot_t; cause : cause_t);
begin
  if slots[s].release = NoCause then
    slots[s].release := cause;
  end;
  if slots[s].streams = 0 then
    free_slot(s);
  end;
end;

procedure claim(s : slot_t; b : block_t);
begin
  slots[s].block := b;
  slots[s].streams := 0;
  slots[s].release := NoCause;
  slots[s].state := Held;
  slots[s].owner := next_id;
end;

-- ----------------------------------------------------------------------
-- SCI port
-- ----------------------------------------------------------------------

ruleset b : block_t; large : boolean do
  rule "initial SCI"
    !blocks[b].live & !id_in_use(next_id)
  ==>
  var
    lower  : 0..SLOTS;
    higher : 0..SLOTS;
  begin
    lower := SLOTS;
    higher := SLOTS;
    for s : slot_t do
      if slots[s].state = Free then
        if lower = SLOTS then
          lower := s;
        elsif higher = SLOTS then
          higher := s;
        end;
      end;
    end;

    blocks[b].live := true;
    blocks[b].large := large;
    blocks[b].initial.step := Ready;
    blocks[b].initial.id := next_id;
    blocks[b].retx.step := Waiting;

    -- event 0 or event 2
    if lower != SLOTS & (!large | higher != SLOTS) then
      claim(lower, b);
      slots[lower].first := true;
      slots[lower].large := large;
      if large then
        claim(higher, b);
        slots[higher].first := false;
        slots[higher].large := true;
        slots[higher].partner := lower;
        slots[lower].partner := higher;
      end;
      blocks[b].initial.slot := lower;
      blocks[b].initial.combine := true;
    else
      blocks[b].initial.slot := 0;
      blocks[b].initial.combine := false;
    end;

    next_id := (next_id + 1) % IDS;
  end;
end;

-- The field match of a retransmission SCI is taken as exact, so it can
-- only find the slot of its own initial transmission.
ruleset b : block_t do
  rule "retransmission SCI"
    blocks[b].live & blocks[b].retx.step = Waiting & !id_in_use(next_id)
  ==>
  var
    found : 0..SLOTS;
  begin
    found := SLOTS;
    for s : slot_t do
      if found = SLOTS & slots[s].state = Held & slots[s].first then
        if slots[s].block = b & slots[s].release = NoCause then
          found := s;
        end;
      end;
    end;

    blocks[b].retx.step := Ready;
    if found != SLOTS then
      -- event 1
      slots[found].state := Paired;
      if slots[found].large then
        slots[slots[found].partner].state := Paired;
      end;
      blocks[b].retx.id := slots[found].owner;
      blocks[b].retx.slot := found;
      blocks[b].retx.combine := true;
    else
      -- event 3
      blocks[b].retx.id := next_id;
      blocks[b].retx.slot := 0;
      blocks[b].retx.combine := false;
      next_id := (next_id + 1) % IDS;
    end;
  end;

  rule "retransmission SCI missed"
    blocks[b].live & blocks[b].retx.step = Waiting
  ==>
  begin
    undefine blocks[b].retx;
    blocks[b].retx.step := Done;
  end;
end;

-- ----------------------------------------------------------------------
-- LLR streams
-- ----------------------------------------------------------------------

-- The owner check and the streaming mark are one step of the tracker, so
-- a release decided in the same cycle sees the mark and is deferred.
ruleset b : block_t; retx : boolean do
  rule "stream start"
    blocks[b].live & input_free() &
    (retx -> (blocks[b].retx.step = Ready & blocks[b].initial.step != Ready)) &
    (!retx -> blocks[b].initial.step = Ready)
  ==>
  var
    t    : transmission_r;
    s    : slot_t;
    owns : boolean;
  begin
    if retx then
      t := blocks[b].retx;
    else
      t := blocks[b].initial;
    end;
    s := t.slot;

    owns := t.combine & slots[s].state != Free;
    if owns then
      owns := slots[s].first & slots[s].owner = t.id & slots[s].release = NoCause;
    end;

    if owns then
      if slots[s].block != b then
        error "stream takes a slot owned by another block";
      end;
      if slots[s].streams = DEPTH then
        error "stream count overflow";
      end;
      slots[s].streams := slots[s].streams + 1;

      -- first lap of the initial overwrites whatever the slot held
      if !retx then
        slots[s].written := b;
        if slots[s].large then
          slots[slots[s].partner].written := b;
        end;
      elsif isundefined(slots[s].written) then
        error "retransmission combines with a slot its initial never wrote";
      elsif slots[s].written != b then
        error "retransmission combines with another block's data";
      end;
    end;

    pipe[pipe_count].block := b;
    pipe[pipe_count].retx := retx;
    pipe[pipe_count].owns := owns;
    pipe[pipe_count].slot := s;
    pipe[pipe_count].last_in := false;
    pipe[pipe_count].tail := false;
    pipe_count := pipe_count + 1;

    if retx then
      blocks[b].retx.step := Streaming;
    else
      blocks[b].initial.step := Streaming;
    end;
  end;
end;

rule "last beat in"
  pipe_count > 0 & !pipe[pipe_count-1].last_in
==>
begin
  pipe[pipe_count-1].last_in := true;
  if pipe[pipe_count-1].retx & pipe[pipe_count-1].owns then
    pipe[pipe_count-1].tail := true;
  end;
end;

-- Last output beat (or last tail beat) leaves llr_out
rule "last beat out"
  pipe_count > 0 & pipe[0].last_in
==>
var
  e : entry_r;
  s : slot_t;
begin
  e := pipe[0];
  for i : 0..DEPTH-2 do
    pipe[i] := pipe[i+1];
  end;
  undefine pipe[DEPTH-1];
  pipe_count := pipe_count - 1;

  if e.owns then
    s := e.slot;
    if slots[s].state = Free | slots[s].streams = 0 then
      error "stream end for a slot that is not streaming";
    end;
    slots[s].streams := slots[s].streams - 1;
    if e.retx then
      request_release(s, ByRetx);
    elsif slots[s].streams = 0 & slots[s].release != NoCause then
      free_slot(s);
    end;
  end;

  if e.retx then
    blocks[e.block].retx.step := Decoding;
  else
    blocks[e.block].initial.step := Decoding;
  end;
end;

-- ----------------------------------------------------------------------
-- CRC port and subframe tick
-- ----------------------------------------------------------------------

ruleset b : block_t; retx : boolean; pass : boolean do
  rule "CRC result"
    blocks[b].live &
    ((retx & blocks[b].retx.step = Decoding) | (!retx & blocks[b].initial.step = Decoding))
  ==>
  var
    t : transmission_r;
    s : slot_t;
  begin
    if retx then
      t := blocks[b].retx;
    else
      t := blocks[b].initial;
    end;
    s := t.slot;

    if pass & slots[s].state != Free then
      if slots[s].first & slots[s].owner = t.id then
        if slots[s].block != b then
          error "CRC result releases another block's slot";
        end;
        request_release(s, ByCrc);
      end;
    end;

    if retx then
      undefine blocks[b].retx;
      blocks[b].retx.step := Done;
    else
      undefine blocks[b].initial;
      blocks[b].initial.step := Done;
    end;
  end;
end;

-- Expiry may fall on any tick, which covers every gap and margin
ruleset s : slot_t do
  rule "expiry tick"
    slots[s].state != Free & slots[s].first & slots[s].release = NoCause
  ==>
  begin
    request_release(s, ByExpiry);
  end;
end;

ruleset b : block_t do
  rule "block retires"
    blocks[b].live &
    blocks[b].initial.step = Done & blocks[b].retx.step = Done &
    !exists s : slot_t do slots[s].state != Free & slots[s].block = b end
  ==>
  begin
    undefine blocks[b];
    blocks[b].live := false;
  end;
end;

-- ----------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------

startstate
begin
  for s : slot_t do
    undefine slots[s];
    slots[s].state := Free;
  end;
  for b : block_t do
    undefine blocks[b];
    blocks[b].live := false;
  end;
  undefine pipe;
  pipe_count := 0;
  next_id := 0;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "an owning stream writes only its own block's slots"
  forall i : 0..DEPTH-1 do
    (i < pipe_count & pipe[i].owns) ->
      (slots[pipe[i].slot].state != Free &
       slots[pipe[i].slot].block = pipe[i].block &
       (slots[pipe[i].slot].large ->
          (slots[slots[pipe[i].slot].partner].state != Free &
           slots[slots[pipe[i].slot].partner].block = pipe[i].block)))
  end;

invariant "streaming count equals owning streams in the pipeline"
  forall s : slot_t do
    slots[s].state != Free -> slots[s].streams = owning_streams(s)
  end;

invariant "a slot has one owner and a large block holds both its slots"
  forall s : slot_t do
    (slots[s].state != Free) ->
      (blocks[slots[s].block].live &
       (slots[s].large ->
          (slots[slots[s].partner].state = slots[s].state &
           slots[slots[s].partner].partner = s &
           slots[slots[s].partner].block = slots[s].block &
           slots[slots[s].partner].first != slots[s].first)) &
       (slots[s].first -> blocks[slots[s].block].initial.step = Done |
                          blocks[slots[s].block].initial.slot = s))
  end;

invariant "no block holds two first slots"
  forall s1 : slot_t do
    forall s2 : slot_t do
      (s1 != s2 & slots[s1].state != Free & slots[s2].state != Free &
       slots[s1].first & slots[s2].first) -> slots[s1].block != slots[s2].block
    end
  end;

liveness "every block can retire and every slot be freed"
  forall b : block_t do !blocks[b].live end &
  forall s : slot_t do slots[s].state = Free end;
