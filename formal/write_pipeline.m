-- ----------------------------------------------------------------------
-- write_pipeline.m    Combiner window, tags and soft-buffer port by cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

-- Beats of 2 lanes against words of 8 values keep the ratio of 16 LLRs to
-- 64 values, so a stream reaches a new word every fourth beat and the four
-- entries are as busy at a stream start as in the RTL. The pipeline depth
-- and the settling age are not scaled.
const
  LANES   : 2;
  WORD    : 8;
  WORDS   : 6;
  ENTRIES : 4;
  SETTLED : 5;      -- age at which every insert into an entry has landed
  RECENT  : 3;      -- age from which an entry can be replaced and evicted
  JUNK    : 7;      -- value that no visit has defined
  FIRST   : 3;      -- cycles that the first access of a stream may wait
  SEQS    : 4;
  LONGEST : 63;
  CASES   : 7;

type
  index_t   : 0..WORDS*WORD-1;
  length_t  : 0..WORDS*WORD;
  offset_t  : 0..LONGEST;
  word_t    : 0..WORDS+ENTRIES-1;   -- from WORDS on, words of another slot
  place_t   : 0..WORD-1;
  lane_t    : 0..LANES-1;
  count_t   : 0..LANES;
  entry_t   : 0..ENTRIES-1;
  source_t  : 0..ENTRIES;           -- ENTRIES selects the read register
  age_t     : 0..SETTLED;
  value_t   : 0..JUNK;
  window_t  : -LANES..WORD-1;
  shift_t   : -(WORD+LANES)..WORD+LANES;
  half_t    : 0..1;
  step_t    : 0..3;
  seq_t     : 0..SEQS-1;
  wait_t    : 0..FIRST+1;
  case_t    : 0..CASES-1;

  phase_t   : enum { Idle, Initial, Between, Retx, Done };
  port_t    : enum { PortIdle, PortRead, PortWrite };

  word_data_t : array [place_t] of value_t;
  lane_data_t : array [lane_t] of value_t;
  lane_set_t  : array [lane_t] of boolean;

  -- operation offered to the issue stage
  op_r : record
    valid     : boolean;
    opening   : boolean;
    access    : boolean;
    update    : boolean;
    emit      : boolean;
    first_lap : boolean;
    lanes     : lane_set_t;
    offset    : window_t;
    two_words : boolean;
    tag       : array [half_t] of word_t;
    stream    : phase_t;
    seq       : seq_t;
    before    : lane_data_t;
  end;

  -- issue slot, E3 to E8
  slot_r : record
    valid      : boolean;
    access     : boolean;
    update     : boolean;
    emit       : boolean;
    first_lap  : boolean;
    lanes      : lane_set_t;
    offset     : window_t;
    two_words  : boolean;
    source     : array [half_t] of source_t;
    entry      : array [half_t] of entry_t;
    read       : boolean;
    blank      : boolean;
    fill_entry : entry_t;
    fill       : word_data_t;
    bypass     : lane_set_t;
    shift      : shift_t;
    stream     : phase_t;
    seq        : seq_t;
    before     : lane_data_t;
    values     : lane_data_t;
  end;

  entry_r : record
    valid : boolean;
    tag   : word_t;
    dirty : boolean;
    age   : age_t;
    data  : word_data_t;
  end;

  access_r : record
    kind  : port_t;
    word  : word_t;
    entry : entry_t;
  end;

var
  -- run parameters
  length        : length_t;
  stored        : length_t;
  initial_least : offset_t;
  initial_count : offset_t;
  retx_count    : offset_t;
  distance      : index_t;

  -- sequencer
  phase         : phase_t;
  beat          : offset_t;
  step          : step_t;
  opened        : boolean;
  next_seq      : seq_t;
  offered       : op_r;
  waited        : wait_t;

  -- tags, window and issue slots
  entries       : array [entry_t] of entry_r;
  evict_valid   : boolean;
  spare_held    : boolean;
  evict_entry   : entry_t;
  evict_word    : word_t;
  port          : access_r;
  issue         : slot_r;
  macro_stage   : slot_r;
  read_stage    : slot_r;
  gather        : slot_r;
  result        : slot_r;

  -- macro and reference sums
  macro         : array [word_t] of word_data_t;
  shadow        : array [index_t] of value_t;
  out_seq       : seq_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

-- A visit count stands for the stored value, so a read of an older
-- version gives a different sum.
function bump(v : value_t) : value_t;
begin
  if v = JUNK then
    return JUNK;
  end;
  return (v + 1) % JUNK;
end;

-- Lowest set bit, entry 3 when none, as in the RTL
function first_set(bits : array [entry_t] of boolean) : entry_t;
begin
  for e : entry_t do
    if bits[e] then
      return e;
    end;
  end;
  return ENTRIES - 1;
end;

procedure clear_slot(var s : slot_r);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_op(var o : op_r);
begin
  undefine o;
  o.valid := false;
end;

-- ----------------------------------------------------------------------
-- Sequencer
-- ----------------------------------------------------------------------

-- Lane counts of the beat under way, as the beat analysis gives them
procedure shape(var count : count_t; var index : index_t;
                var count_a : count_t; var stored_a : count_t;
                var stored_b : count_t; var total : offset_t);
var
  start : index_t;
  left  : offset_t;
begin
  if phase = Initial then
    total := initial_count;
    start := 0;
  else
    total := retx_count;
    start := distance;
  end;

  left := total - beat;
  if left < LANES then
    count := left;
  else
    count := LANES;
  end;

  index := (start + beat) % length;
  if length - index < count then
    count_a := length - index;
  else
    count_a := count;
  end;

  if index >= stored then
    stored_a := 0;
  elsif stored - index < count_a then
    stored_a := stored - index;
  else
    stored_a := count_a;
  end;
  if count - count_a < stored then
    stored_b := count - count_a;
  else
    stored_b := stored;
  end;
end;

function first_step() : step_t;
var
  count    : count_t;
  index    : index_t;
  count_a  : count_t;
  stored_a : count_t;
  stored_b : count_t;
  total    : offset_t;
begin
  shape(count, index, count_a, stored_a, stored_b, total);
  if stored_a > 0 then
    return 0;
  elsif stored_b > 0 then
    return 1;
  end;
  return 2;
end;

-- Steps in order: A, B, then the unstored lanes
procedure settle();
var
  count    : count_t;
  index    : index_t;
  count_a  : count_t;
  stored_a : count_t;
  stored_b : count_t;
  total    : offset_t;
begin
  while phase = Initial | phase = Retx do
    shape(count, index, count_a, stored_a, stored_b, total);
    if step = 0 & stored_a = 0 then
      step := 1;
    end;
    if step = 1 & stored_b = 0 then
      step := 2;
    end;
    if step = 2 & stored_a = count_a & stored_b = count - count_a then
      step := 3;
    end;
    if step < 3 then
      return;
    end;

    beat := beat + count;
    step := 0;
    if beat = total then
      if phase = Initial then
        phase := Between;
      else
        phase := Done;
      end;
      undefine beat;
      undefine step;
    end;
  end;
end;

-- The reference sums are taken here, in stream order
procedure offer(var o : op_r);
var
  count    : count_t;
  index    : index_t;
  count_a  : count_t;
  stored_a : count_t;
  stored_b : count_t;
  total    : offset_t;
  position : index_t;
begin
  shape(count, index, count_a, stored_a, stored_b, total);
  undefine o;
  o.valid := true;
  o.stream := phase;
  o.first_lap := false;
  for k : lane_t do
    o.lanes[k] := false;
  end;

  if step = 0 then
    o.access := true;
    o.update := true;
    o.emit := stored_b = 0;
    o.first_lap := phase = Initial & beat < length;
    o.offset := index % WORD;
    o.two_words := index % WORD + stored_a > WORD;
    o.tag[0] := index / WORD;
    if o.two_words then
      o.tag[1] := index / WORD + 1;
    end;
    for k : lane_t do
      o.lanes[k] := k < stored_a;
    end;
  elsif step = 1 then
    o.access := true;
    o.update := true;
    o.emit := true;
    o.offset := -count_a;
    o.two_words := false;
    o.tag[0] := 0;
    for k : lane_t do
      o.lanes[k] := k >= count_a & k < count_a + stored_b;
    end;
  else
    o.access := false;
    o.update := false;
    o.emit := true;
    undefine o.first_lap;
  end;

  -- reference sums
  for k : lane_t do
    if o.lanes[k] then
      if step = 0 then
        position := index + k;
      else
        position := k - count_a;
      end;
      o.before[k] := shadow[position];
      if o.first_lap then
        shadow[position] := 1;
      else
        shadow[position] := bump(shadow[position]);
      end;
    end;
  end;

  o.opening := o.access & !opened;
  if o.access then
    opened := true;
  end;
  if o.emit then
    o.seq := next_seq;
    next_seq := (next_seq + 1) % SEQS;
  end;

  step := step + 1;
  settle();
end;

-- ----------------------------------------------------------------------
-- Window stages
-- ----------------------------------------------------------------------

-- A write takes the entry as it stands in the cycle after the decision.
-- A read returns the word at the next edge, which no write can share.
procedure port_access();
begin
  if port.kind = PortWrite then
    macro[port.word] := entries[port.entry].data;
  elsif port.kind = PortRead then
    if !issue.valid | !issue.read then
      error "macro read without its issue slot";
    end;
    issue.fill := macro[port.word];
  end;
end;

-- E6 word select, extract and bypass
procedure select_stage();
var
  nibble : 0..2*WORD;
  source : source_t;
begin
  if !read_stage.valid | !read_stage.update | read_stage.first_lap then
    return;
  end;
  for k : lane_t do
    if read_stage.lanes[k] then
      nibble := read_stage.offset + k;
      if read_stage.bypass[k] then
        read_stage.values[k] := result.values[k + read_stage.shift];
      else
        source := read_stage.source[nibble / WORD];
        if source = ENTRIES then
          read_stage.values[k] := read_stage.fill[nibble % WORD];
        else
          read_stage.values[k] := entries[source].data[nibble % WORD];
        end;
      end;
    end;
  end;
end;

-- E7 add, data and order checks
procedure gather_stage();
begin
  if !gather.valid then
    return;
  end;

  if gather.emit then
    if gather.seq != out_seq then
      error "output beat out of stream order";
    end;
    out_seq := (out_seq + 1) % SEQS;
  end;

  if gather.update then
    for k : lane_t do
      if gather.lanes[k] then
        if gather.first_lap then
          gather.values[k] := 1;
        elsif gather.values[k] != gather.before[k] then
          error "read sees stale data";
        else
          gather.values[k] := bump(gather.values[k]);
        end;
      end;
    end;
  end;
end;

-- Lanes that the op two ahead writes but has not yet inserted
procedure bypass_stage();
var
  shift : shift_t;
  match : boolean;
begin
  if !macro_stage.valid | !macro_stage.update then
    return;
  end;

  match := gather.valid & gather.update & !gather.two_words
         & macro_stage.source[0] != ENTRIES & macro_stage.entry[0] = gather.entry[0]
         & exists k : lane_t do gather.lanes[k] end;
  if match then
    shift := macro_stage.offset - gather.offset;
  end;

  for k : lane_t do
    macro_stage.bypass[k] := false;
    if match & shift > -LANES & shift < LANES then
      if k + shift >= 0 & k + shift < LANES then
        macro_stage.bypass[k] := gather.lanes[k + shift];
      end;
    end;
  end;
  if exists k : lane_t do macro_stage.bypass[k] end then
    macro_stage.shift := shift;
  end;
end;

-- A first-lap write claims its entry without a read. The RTL leaves the
-- old word's values in the places that the write does not reach, which
-- are undefined, so they are set to JUNK here.
procedure land();
var
  nibble : 0..2*WORD;
begin
  if result.valid & result.update then
    for k : lane_t do
      if result.lanes[k] then
        nibble := result.offset + k;
        entries[result.entry[nibble / WORD]].data[nibble % WORD] := result.values[k];
      end;
    end;
  end;

  if read_stage.valid & read_stage.blank then
    for p : place_t do
      entries[read_stage.fill_entry].data[p] := JUNK;
    end;
  elsif read_stage.valid & read_stage.read then
    entries[read_stage.fill_entry].data := read_stage.fill;
  end;
end;

procedure advance(next : slot_r);
begin
  result := gather;
  if result.valid then
    undefine result.before;
    undefine result.seq;
    undefine result.emit;
    undefine result.first_lap;
    undefine result.access;
    if !result.update then
      undefine result.lanes;
      undefine result.offset;
      undefine result.two_words;
      undefine result.entry;
      undefine result.values;
    end;
  end;

  gather := read_stage;
  if gather.valid then
    undefine gather.source;
    undefine gather.fill;
    undefine gather.fill_entry;
    undefine gather.read;
    undefine gather.blank;
    undefine gather.bypass;
    undefine gather.shift;
    undefine gather.stream;
  end;

  read_stage := macro_stage;
  macro_stage := issue;
  issue := next;
end;

-- ----------------------------------------------------------------------
-- Core cycle
-- ----------------------------------------------------------------------

-- Choices that change nothing are left out: a credit matters only to an
-- operation that emits, and a new beat only while a stream is under way.
ruleset input_valid : boolean; credit_free : boolean do
  rule "core cycle"
    phase != Idle
    & (credit_free | (offered.valid & offered.emit))
    & (!input_valid | phase = Initial | phase = Retx)
  ==>
  var
    hit             : array [half_t] of array [entry_t] of boolean;
    hit_any         : array [half_t] of boolean;
    miss            : array [half_t] of boolean;
    eligible        : array [entry_t] of boolean;
    candidate       : array [entry_t] of boolean;
    replaceable     : array [entry_t] of boolean;
    young           : array [entry_t] of boolean;
    free_now        : array [entry_t] of boolean;
    clean_now       : array [entry_t] of boolean;
    settled         : boolean;
    recent          : boolean;
    spare_found     : boolean;
    spare_three     : boolean;
    spare_clean     : boolean;
    open_ok         : boolean;
    dirty_victim    : entry_t;
    prefetch        : boolean;
    need_fill       : boolean;
    fill_tag        : word_t;
    victim          : entry_t;
    victim_found    : boolean;
    victim_dirty    : boolean;
    candidate_index : entry_t;
    candidate_found : boolean;
    hazard          : boolean;
    credit_ok       : boolean;
    go              : boolean;
    fill_go         : boolean;
    take            : boolean;
    read_go         : boolean;
    writeback_go    : boolean;
    evict_next      : boolean;
    inserted        : boolean;
    next            : access_r;
    slot            : slot_r;
  begin
    port_access();
    select_stage();
    gather_stage();
    bypass_stage();

    -- tag compare
    for h : half_t do
      for e : entry_t do
        hit[h][e] := offered.valid & offered.access & (h = 0 | offered.two_words)
                   & entries[e].valid & entries[e].tag = offered.tag[h];
      end;
      hit_any[h] := exists e : entry_t do hit[h][e] end;
      miss[h] := offered.valid & offered.access & (h = 0 | offered.two_words) & !hit_any[h];
    end;
    prefetch := miss[0] & miss[1];
    need_fill := miss[0] | miss[1];
    if miss[0] then
      fill_tag := offered.tag[0];
    elsif miss[1] then
      fill_tag := offered.tag[1];
    end;

    -- victim, clean entries first, then settled dirty ones, then entries
    -- unused for RECENT cycles, which are evicted as dirty
    for e : entry_t do
      settled := entries[e].valid & entries[e].age >= SETTLED & !hit[0][e] & !hit[1][e];
      recent := entries[e].valid & entries[e].age >= RECENT & entries[e].age < SETTLED
              & !hit[0][e] & !hit[1][e];
      eligible[e] := !evict_valid & (!entries[e].valid | (settled & !entries[e].dirty));
      candidate[e] := !evict_valid & settled & entries[e].dirty;
      young[e] := !evict_valid & recent;
      replaceable[e] := !evict_valid & (!entries[e].valid | settled | recent);
    end;
    candidate_index := first_set(candidate);
    candidate_found := exists e : entry_t do candidate[e] end;
    victim_found := exists e : entry_t do replaceable[e] end;
    victim_dirty := !exists e : entry_t do eligible[e] end;
    if candidate_found then
      dirty_victim := candidate_index;
    else
      dirty_victim := first_set(young);
    end;
    if victim_dirty then
      victim := dirty_victim;
    else
      victim := first_set(eligible);
    end;

    -- spare entry for the opening access, from the tag state alone
    for e : entry_t do
      free_now[e] := !entries[e].valid | entries[e].age >= RECENT;
      clean_now[e] := !entries[e].valid | (!entries[e].dirty & entries[e].age >= SETTLED);
    end;
    spare_found := exists e : entry_t do
                     exists f : entry_t do e != f & free_now[e] & free_now[f] end
                   end;
    spare_three := exists e : entry_t do
                     forall f : entry_t do e = f | free_now[f] end
                   end;
    if offered.valid & offered.access & offered.two_words then
      spare_clean := spare_three;
    else
      spare_clean := spare_found;
    end;
    spare_clean := !evict_valid & spare_clean & exists e : entry_t do clean_now[e] end;
    open_ok := !offered.valid | !offered.opening;

    -- issue decision
    hazard := offered.valid & offered.access
            & ((issue.valid & issue.update & issue.stream != offered.stream)
             | (macro_stage.valid & macro_stage.update & macro_stage.stream != offered.stream));
    credit_ok := !offered.valid | !offered.emit | credit_free;
    go := offered.valid & !hazard;
    fill_go := offered.valid & need_fill & victim_found & (prefetch | credit_ok);
    if need_fill then
      take := go & !prefetch & credit_ok & victim_found & (open_ok | spare_clean);
    else
      take := go & credit_ok & (open_ok | victim_found | (evict_valid & spare_held));
    end;
    read_go := fill_go & !offered.first_lap;
    writeback_go := candidate_found & !read_go;
    evict_next := fill_go & victim_dirty & !writeback_go;

    -- cycles waited with a credit free
    if !offered.valid | take then
      waited := 0;
    elsif credit_ok then
      waited := waited + 1;
    end;

    -- macro port, next cycle
    undefine next;
    if read_go then
      next.kind := PortRead;
      next.word := fill_tag;
    elsif evict_valid then
      next.kind := PortWrite;
      next.word := evict_word;
      next.entry := evict_entry;
    elsif writeback_go then
      next.kind := PortWrite;
      next.word := entries[candidate_index].tag;
      next.entry := candidate_index;
    else
      next.kind := PortIdle;
    end;
    port := next;

    evict_valid := evict_next;
    spare_held := spare_found;
    if evict_next then
      evict_entry := dirty_victim;
      evict_word := entries[dirty_victim].tag;
    else
      undefine evict_entry;
      undefine evict_word;
    end;

    -- new issue slot
    clear_slot(slot);
    if take | fill_go then
      slot.valid := true;
      slot.access := take & offered.access;
      slot.update := take & offered.update;
      slot.emit := take & offered.emit;
      slot.read := read_go;
      slot.blank := fill_go & !read_go;
      if fill_go then
        slot.fill_entry := victim;
      end;
      if slot.update then
        slot.stream := offered.stream;
        slot.first_lap := offered.first_lap;
        slot.lanes := offered.lanes;
        slot.offset := offered.offset;
        slot.two_words := offered.two_words;
        slot.before := offered.before;
        for h : half_t do
          if h = 0 | offered.two_words then
            if miss[h] then
              slot.source[h] := ENTRIES;
              slot.entry[h] := victim;
            else
              slot.source[h] := first_set(hit[h]);
              slot.entry[h] := first_set(hit[h]);
            end;
          end;
        end;
      end;
      if slot.emit then
        slot.seq := offered.seq;
      end;
    end;

    -- E8 insert and E6 fill
    land();

    -- tag state
    for e : entry_t do
      inserted := result.valid & result.update
                & (result.entry[0] = e | (result.two_words & result.entry[1] = e));
      if fill_go & victim = e then
        entries[e].valid := true;
        entries[e].tag := fill_tag;
        entries[e].dirty := false;
        entries[e].age := 0;
      elsif entries[e].valid then
        if inserted then
          entries[e].dirty := true;
        elsif writeback_go & candidate_index = e then
          entries[e].dirty := false;
        end;
        if take & (hit[0][e] | hit[1][e]) then
          entries[e].age := 0;
        elsif entries[e].age < SETTLED then
          entries[e].age := entries[e].age + 1;
        end;
      end;
    end;

    advance(slot);

    -- next operation
    if take | !offered.valid then
      if input_valid & (phase = Initial | phase = Retx) then
        offer(offered);
      else
        clear_op(offered);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Runs
-- ----------------------------------------------------------------------

-- N, L, shortest and longest initial E, retransmission E
procedure pick(c : case_t);
begin
  switch c
  case 0:
    length := 4;  stored := 4;  initial_least := 6;  initial_count := 10; retx_count := 6;
  case 1:
    length := 5;  stored := 5;  initial_least := 6;  initial_count := 12; retx_count := 9;
  case 2:
    length := 17; stored := 17; initial_least := 18; initial_count := 22; retx_count := 6;
  case 3:
    length := 17; stored := 13; initial_least := 18; initial_count := 24; retx_count := 5;
  case 4:
    length := 41; stored := 41; initial_least := 40; initial_count := 44; retx_count := 6;
  case 5:
    length := 48; stored := 40; initial_least := 48; initial_count := 50; retx_count := 6;
  else
    length := 17; stored := 17; initial_least := 18; initial_count := 18; retx_count := 6;
  end;
end;

-- The last case starts behind another slot's stream on the same macro.
-- Every entry then holds a dirty word of that slot, p + e cycles old.
ruleset c : case_t; p : 0..ENTRIES do
  rule "start run"
    phase = Idle & (c = CASES - 1) = (p < ENTRIES)
  ==>
  begin
    pick(c);
    if p < ENTRIES then
      for e : entry_t do
        entries[e].valid := true;
        entries[e].tag := WORDS + e;
        entries[e].dirty := true;
        if p + e < SETTLED then
          entries[e].age := p + e;
        else
          entries[e].age := SETTLED;
        end;
        for k : place_t do
          entries[e].data[k] := JUNK;
        end;
      end;
    end;
    phase := Initial;
    opened := false;
    beat := 0;
    step := 0;
    settle();
  end;
end;

-- The initial may end at any beat from its shortest length on, so that
-- the states before that beat are shared by every length.
rule "initial ends"
  phase = Initial & beat >= initial_least & step = first_step()
==>
begin
  phase := Between;
  undefine beat;
  undefine step;
end;

-- The retransmission can start right behind the last operation of the
-- initial, or after any gap.
ruleset d : index_t do
  rule "retransmission starts"
    phase = Between & d < length
  ==>
  begin
    distance := d;
    phase := Retx;
    opened := false;
    beat := 0;
    step := 0;
    settle();
  end;
end;

function quiet() : boolean;
begin
  return phase = Done & !offered.valid & !issue.valid & !macro_stage.valid
       & !read_stage.valid & !gather.valid & !result.valid & !evict_valid
       & port.kind = PortIdle
       & forall e : entry_t do !entries[e].valid | !entries[e].dirty end;
end;

procedure reset();
begin
  phase := Idle;
  undefine length;
  undefine stored;
  undefine initial_least;
  undefine initial_count;
  undefine retx_count;
  undefine distance;
  undefine beat;
  undefine step;
  undefine opened;
  next_seq := 0;
  out_seq := 0;
  waited := 0;
  clear_op(offered);

  for e : entry_t do
    undefine entries[e];
    entries[e].valid := false;
  end;
  evict_valid := false;
  spare_held := false;
  undefine evict_entry;
  undefine evict_word;
  undefine port;
  port.kind := PortIdle;
  clear_slot(issue);
  clear_slot(macro_stage);
  clear_slot(read_stage);
  clear_slot(gather);
  clear_slot(result);

  for w : word_t do
    for p : place_t do
      macro[w][p] := JUNK;
    end;
  end;
  for i : index_t do
    shadow[i] := JUNK;
  end;
end;

rule "end of run"
  quiet()
==>
begin
  for i : index_t do
    if i < stored & macro[i / WORD][i % WORD] != shadow[i] then
      error "stored value differs from the reference sum";
    end;
  end;
  for e : entry_t do
    if entries[e].valid & entries[e].data != macro[entries[e].tag] then
      error "clean entry differs from the macro";
    end;
  end;
  reset();
end;

startstate
begin
  reset();
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "a word is held by at most one entry"
  forall e : entry_t do
    forall f : entry_t do
      e = f | !entries[e].valid | !entries[f].valid | entries[e].tag != entries[f].tag
    end
  end;

invariant "only the first access of a stream waits at the issue stage"
  offered.valid & !offered.opening -> waited = 0;

invariant "the first access waits at most three cycles"
  offered.valid & offered.opening -> waited <= FIRST;

-- The collisions below must each be reached, or the run fails
cover "dirty entry taken by a fill and written back a cycle later"
  evict_valid;

cover "dirty entry taken by a first-lap write and written back at once"
  issue.valid & issue.blank & port.kind = PortWrite & port.entry = issue.fill_entry;

cover "second word of an op read a cycle behind the first"
  issue.valid & issue.read & !issue.update;

cover "write-back held off the port by a read"
  port.kind = PortRead
  & exists e : entry_t do entries[e].valid & entries[e].dirty & entries[e].age >= SETTLED end;

cover "repetition wrap reads a word back from the macro"
  issue.valid & issue.read & issue.update & issue.stream = Initial;

cover "insert in flight bypassed to the select"
  read_stage.valid & read_stage.update & !read_stage.first_lap
  & exists k : lane_t do read_stage.bypass[k] & read_stage.lanes[k] end;

cover "first access waits two cycles"
  offered.valid & offered.opening & waited = FIRST - 1;
