-- ----------------------------------------------------------------------
-- write_pipeline.m    Combiner soft-buffer write pipeline, cycle by cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

-- Three words per buffer, as for the smallest block (N = 132 over
-- 64-value words), and a beat of half a word, so that a beat spans two
-- words and a wrap returns to word 0 while it is still buffered.
const
  N        : 9;
  LANES    : 2;
  WORD     : 4;
  WORDS    : 3;
  CAP      : 6;     -- a code block's share below N
  JUNK     : 8;     -- value never written in this slot
  SEQ      : 16;

type
  index_t : 0..N-1;
  word_t  : 0..WORDS-1;
  lane_t  : 0..LANES-1;
  pos_t   : 0..WORD-1;
  value_t : 0..JUNK;          -- visit counts modulo 8, or JUNK
  count_t : 1..LANES;
  offset_t : 0..15;
  seq_t   : 0..SEQ-1;

  phase_t : enum { Idle, Initial, Drain, Retx, Flush, Finished };

  word_data_t : array [pos_t] of value_t;

  line_r : record
    valid : boolean;
    word  : word_t;
    data  : word_data_t;
  end;

  op_r : record
    valid     : boolean;
    retx      : boolean;
    stored    : boolean;
    first_lap : boolean;
    start     : index_t;
    count     : count_t;
    seq       : seq_t;
    has_read  : boolean;
    read_word : word_t;
    read_data : word_data_t;
    operand   : array [lane_t] of value_t;
    expect    : array [lane_t] of value_t;    -- from the shadow model
  end;

var
  phase       : phase_t;
  length      : 0..N;          -- L, stored indices 0 to L-1
  initial_e   : 0..15;
  retx_e      : 0..15;
  delta       : index_t;       -- d = start_rv2 - start_rv0 mod N
  apart       : boolean;       -- other traffic between the two streams
  next_offset : offset_t;
  held        : op_r;          -- second half of a split beat

  s2, s3, s4, s5, s6, s7 : op_r;

  window      : array [0..1] of line_r;
  wbuf        : array [0..1] of line_r;    -- entry 0 is the oldest
  macro       : array [word_t] of word_data_t;

  double_read : boolean;

  shadow      : array [index_t] of value_t;
  next_seq    : seq_t;
  out_seq     : seq_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function word_of(i : index_t) : word_t;
begin
  return i / WORD;
end;

function first_word(o : op_r) : word_t;
begin
  return o.start / WORD;
end;

function last_word(o : op_r) : word_t;
begin
  return (o.start + o.count - 1) / WORD;
end;

function needs(o : op_r; w : word_t) : boolean;
begin
  return o.valid & o.stored & (first_word(o) = w | last_word(o) = w);
end;

function in_window(w : word_t) : boolean;
begin
  return exists k : 0..1 do window[k].valid & window[k].word = w end;
end;

function in_wbuf(w : word_t) : boolean;
begin
  return exists k : 0..1 do wbuf[k].valid & wbuf[k].word = w end;
end;

function window_line(w : word_t) : 0..1;
begin
  for k : 0..1 do
    if window[k].valid & window[k].word = w then
      return k;
    end;
  end;
  error "word is not in the window";
  return 0;
end;

function bump(v : value_t) : value_t;
begin
  if v = JUNK then
    error "sum taken with an unwritten stored value";
  end;
  return (v + 1) % JUNK;
end;

function empty_op() : op_r;
var
  o : op_r;
begin
  undefine o;
  o.valid := false;
  o.has_read := false;
  return o;
end;

procedure push_wbuf(l : line_r);
begin
  if !wbuf[0].valid then
    wbuf[0] := l;
  elsif !wbuf[1].valid then
    wbuf[1] := l;
  else
    error "write buffer overflow";
  end;
end;

procedure pop_wbuf();
begin
  wbuf[0] := wbuf[1];
  undefine wbuf[1];
  wbuf[1].valid := false;
end;

-- An entry whose word an operation in stages 3 to 5 expects to find
-- buffered stays until stage 5 takes it back, because the hazard compare
-- at stage 3 has already decided against a read.
function pinned(w : word_t) : boolean;
begin
  return needs(s3, w) | needs(s4, w) | needs(s5, w);
end;

procedure write_back();
begin
  if wbuf[0].valid & !pinned(wbuf[0].word) then
    macro[wbuf[0].word] := wbuf[0].data;
    pop_wbuf();
  elsif wbuf[1].valid & !pinned(wbuf[1].word) then
    macro[wbuf[1].word] := wbuf[1].data;
    undefine wbuf[1];
    wbuf[1].valid := false;
  end;
end;

-- ----------------------------------------------------------------------
-- Stage 2: one beat becomes one or two operations
-- ----------------------------------------------------------------------

-- Lanes of a beat are grouped by lap and by coverage. Stored lanes go
-- first, then the others. Otherwise a wrap at N keeps lane order.
procedure make_ops(retx : boolean; j : offset_t; c : count_t;
                   var first : op_r; var second : op_r);
var
  i0, i1 : index_t;
  stored0, stored1 : boolean;
  lap0, lap1 : boolean;
  split : boolean;
  lane0_first : boolean;
begin
  first := empty_op();
  second := empty_op();

  if retx then
    i0 := (delta + j) % N;
  else
    i0 := j % N;
  end;
  stored0 := i0 < length;
  lap0 := !retx & j < N;

  first.valid := true;
  first.retx := retx;
  first.start := i0;
  first.count := 1;
  first.stored := stored0;
  first.first_lap := lap0;

  if c = 2 then
    i1 := (i0 + 1) % N;
    stored1 := i1 < length;
    lap1 := !retx & j + 1 < N;
    split := i1 = 0 | stored0 != stored1;
    if !split then
      first.count := 2;
    else
      second := first;
      second.start := i1;
      second.stored := stored1;
      second.first_lap := lap1;
      lane0_first := stored0 | !stored1;
      if !lane0_first then
        first.start := i1;
        first.stored := stored1;
        first.first_lap := lap1;
        second.start := i0;
        second.stored := stored0;
        second.first_lap := lap0;
      end;
    end;
  end;
end;

-- Shadow model of the specified sums, applied in stream order
procedure stamp(var o : op_r);
begin
  o.seq := next_seq;
  next_seq := (next_seq + 1) % SEQ;
  for k : lane_t do
    if k < o.count then
      if o.stored then
        if o.first_lap then
          shadow[o.start + k] := 1;
        else
          shadow[o.start + k] := bump(shadow[o.start + k]);
        end;
        o.expect[k] := shadow[o.start + k];
      else
        o.expect[k] := 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Stage 3: hazard compare and macro access
-- ----------------------------------------------------------------------

function tracked(w : word_t) : boolean;
begin
  return in_window(w) | in_wbuf(w) | (s4.valid & s4.has_read & s4.read_word = w);
end;

-- Returns true when the op takes the macro port this cycle
function issue_read(var o : op_r) : boolean;
var
  lo, hi : word_t;
  missing : 0..2;
begin
  if !o.valid | !o.stored | o.first_lap then
    return false;
  end;
  o.has_read := false;

  lo := first_word(o);
  hi := last_word(o);
  missing := 0;
  if !tracked(lo) then
    missing := missing + 1;
    o.read_word := lo;
  end;
  if hi != lo & !tracked(hi) then
    missing := missing + 1;
    o.read_word := hi;
  end;

  -- Both words outside the buffers: read the lower one now and hold the
  -- operation at stage 3 for one more cycle, since the port takes one
  -- access a cycle.
  if missing = 2 then
    double_read := true;
    o.read_word := lo;
  end;
  if missing >= 1 then
    o.has_read := true;
    o.read_data := macro[o.read_word];
  end;
  return o.has_read;
end;

-- ----------------------------------------------------------------------
-- Stage 5: window select and forwarding
-- ----------------------------------------------------------------------

procedure bring_in(w : word_t; var o : op_r);
var
  line : line_r;
  free_line : 0..2;
  victim : 0..2;
begin
  if in_window(w) then
    return;
  end;

  undefine line;
  line.valid := true;
  line.word := w;
  if in_wbuf(w) then
    -- forward from the write buffer and drop its copy
    if wbuf[0].valid & wbuf[0].word = w then
      line := wbuf[0];
      pop_wbuf();
    else
      line := wbuf[1];
      undefine wbuf[1];
      wbuf[1].valid := false;
    end;
  elsif o.has_read & o.read_word = w then
    line.data := o.read_data;
  elsif o.first_lap then
    for p : pos_t do
      line.data[p] := JUNK;
    end;
  else
    error "word is neither buffered nor read at stage 5";
  end;

  free_line := 2;
  for k : 0..1 do
    if !window[k].valid then
      free_line := k;
    end;
  end;

  -- Stage 6 has already inserted this cycle, so its words may leave. The
  -- write buffer then loads the window line with the new sums merged in.
  if free_line = 2 then
    victim := 2;
    for k : 0..1 do
      if !needs(o, window[k].word) then
        if victim = 2 | needs(s4, window[victim].word) | needs(s3, window[victim].word) then
          victim := k;
        end;
      end;
    end;
    if victim = 2 then
      error "window holds no word that can leave";
    end;
    push_wbuf(window[victim]);
    free_line := victim;
  end;

  window[free_line] := line;
end;

procedure select_operands(var o : op_r);
var
  line : 0..1;
begin
  if !o.valid & o.has_read then
    bring_in(o.read_word, o);
    return;
  end;
  if !o.valid | !o.stored then
    return;
  end;
  bring_in(first_word(o), o);
  bring_in(last_word(o), o);
  for k : lane_t do
    if k < o.count then
      line := window_line(word_of(o.start + k));
      o.operand[k] := window[line].data[(o.start + k) % WORD];
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Stage 6: add and insert into the window
-- ----------------------------------------------------------------------

procedure add_insert(var o : op_r);
var
  line : 0..1;
  y : value_t;
begin
  if !o.valid then
    return;
  end;
  for k : lane_t do
    if k < o.count then
      if !o.stored then
        y := 1;
      elsif o.first_lap then
        y := 1;
      else
        y := bump(o.operand[k]);
      end;
      if o.stored then
        line := window_line(word_of(o.start + k));
        window[line].data[(o.start + k) % WORD] := y;
      end;
      if y != o.expect[k] then
        error "combined value differs from the specified sum";
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------

procedure start_retx_or_flush();
begin
  if phase = Initial & apart then
    phase := Drain;
  elsif phase = Initial then
    phase := Retx;
    next_offset := 0;
  else
    phase := Flush;
  end;
end;

ruleset in_valid : boolean; out_ready : boolean do
  rule "core cycle"
    phase != Idle & phase != Finished
  ==>
  var
    stall : boolean;
    port_busy : boolean;
    first, second : op_r;
    stream_e : 0..15;
    lanes : count_t;
  begin
    -- east pins
    if s7.valid & out_ready then
      if s7.seq != out_seq then
        error "output out of stream order";
      end;
      out_seq := (out_seq + 1) % SEQ;
      s7 := empty_op();
    end;
    stall := s7.valid;

    -- macro port: a read for stage 3, else the oldest buffered write
    port_busy := false;
    double_read := false;
    if !stall then
      port_busy := issue_read(s3);
    end;
    if !port_busy then
      write_back();
    end;

    if !stall then
      add_insert(s6);
      select_operands(s5);

      s7 := s6;
      s6 := s5;
      s5 := s4;
      if double_read then
        s4 := empty_op();
        s4.has_read := true;
        s4.read_word := s3.read_word;
        s4.read_data := s3.read_data;
        s3.has_read := false;
      else
        s4 := s3;
        s3 := s2;
        s2 := empty_op();
      end;

      -- stage 2 takes the held half, or a new beat from llr_in
      if double_read then
        -- llr_in_tready low
      elsif held.valid then
        s2 := held;
        held := empty_op();
      elsif in_valid & (phase = Initial | phase = Retx) then
        if phase = Initial then
          stream_e := initial_e;
        else
          stream_e := retx_e;
        end;
        if stream_e - next_offset >= 2 then
          lanes := 2;
        else
          lanes := 1;
        end;
        make_ops(phase = Retx, next_offset, lanes, first, second);
        stamp(first);
        s2 := first;
        if second.valid then
          stamp(second);
          held := second;
        end;
        next_offset := next_offset + lanes;
        if next_offset = stream_e then
          start_retx_or_flush();
        end;
      end;
    end;

    -- drain the window once the last operation has left stage 6
    if (phase = Drain | phase = Flush) & !s2.valid & !s3.valid & !s4.valid & !s5.valid & !s6.valid & !held.valid then
      for k : 0..1 do
        if window[k].valid & !wbuf[1].valid then
          push_wbuf(window[k]);
          undefine window[k];
          window[k].valid := false;
        end;
      end;
      if !window[0].valid & !window[1].valid & !wbuf[0].valid & !s7.valid then
        if phase = Drain then
          phase := Retx;
          next_offset := 0;
        else
          phase := Finished;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Stream parameters and end of run
-- ----------------------------------------------------------------------

-- Streams of other slots between the initial and the retransmission are
-- represented by a full drain of the window and write buffer.
ruleset e : 7..13; r : 5..11; d : index_t; gap : boolean; truncated : boolean do
  rule "start run"
    phase = Idle & (e = 7 | e = 13) & (r = 5 | r = 11)
  ==>
  begin
    initial_e := e;
    retx_e := r;
    if truncated then
      length := CAP;
    elsif e < N then
      length := e;
    else
      length := N;
    end;
    delta := d;
    apart := gap;
    next_offset := 0;
    phase := Initial;
  end;
end;

rule "end of run"
  phase = Finished
==>
begin
  for i : index_t do
    if i < length & macro[word_of(i)][i % WORD] != shadow[i] then
      error "stored value differs from the specified sum";
    end;
  end;

  undefine length;
  undefine initial_e;
  undefine retx_e;
  undefine delta;
  undefine apart;
  undefine next_offset;
  for w : word_t do
    for p : pos_t do
      macro[w][p] := JUNK;
    end;
  end;
  for i : index_t do
    shadow[i] := JUNK;
  end;
  next_seq := 0;
  out_seq := 0;
  phase := Idle;
end;

-- ----------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------

startstate
begin
  phase := Idle;
  undefine length;
  undefine initial_e;
  undefine retx_e;
  undefine delta;
  undefine apart;
  undefine next_offset;
  held := empty_op();
  s2 := empty_op();
  s3 := empty_op();
  s4 := empty_op();
  s5 := empty_op();
  s6 := empty_op();
  s7 := empty_op();
  for k : 0..1 do
    undefine window[k];
    window[k].valid := false;
    undefine wbuf[k];
    wbuf[k].valid := false;
  end;
  for w : word_t do
    for p : pos_t do
      macro[w][p] := JUNK;
    end;
  end;
  for i : index_t do
    shadow[i] := JUNK;
  end;
  next_seq := 0;
  out_seq := 0;
  double_read := false;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "a word is held at most once in the window and write buffer"
  forall w : word_t do
    !((in_window(w) & in_wbuf(w)) |
      (window[0].valid & window[1].valid & window[0].word = w & window[1].word = w) |
      (wbuf[0].valid & wbuf[1].valid & wbuf[0].word = w & wbuf[1].word = w))
  end;

invariant "write buffer fills from entry 0"
  wbuf[1].valid -> wbuf[0].valid;
