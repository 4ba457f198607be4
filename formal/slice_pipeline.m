-- Seiad-HIZ slice pipeline model

const
  ENTRY_COUNT: 2;
  WB_SLOTS: 2;
  LANE_COUNT: 1;
  DEPTH_MAX: 1;
  STALL_LIMIT: 24;

  -- Fault to inject, 0 for the design as specified. The mutant target
  -- runs the values that it lists and expects the verifier to report an
  -- error for each.
  --  1 victim window ends at cycle 9, so the merge at cycle 10 is lost
  --  2 fill always reads the macros, never the write-back buffer
  --  3 state read-modify-writes of one state word overlap
  --  4 tag compare misses the allocation made one cycle earlier
  --  5 clear does not wait for queued write-backs
  --  6 clear keeps the resident entries
  --  7 effective flag taken as the update enters cycle 7, before a clear ahead
  --    has left
  --  8 read does not wait for queued write-backs
  --  9 the top sends an update between the flush and a read
  -- 10 fill takes the oldest matching write-back slot
  -- 11 clear passes reads ahead of it that have not returned
  MUTANT: 0;

type
  word_t: scalarset(3);
  lane_t: 0..LANE_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  entry_pick_t: -1..ENTRY_COUNT-1;
  slot_t: 0..WB_SLOTS-1;
  slot_pick_t: -1..WB_SLOTS-1;
  slot_count_t: 0..WB_SLOTS;
  depth_t: 0..DEPTH_MAX;
  dir_t: enum {LESS, GREATER};
  op_t: enum {OP_UPDATE, OP_CLEAR, OP_FLUSH, OP_READ};

  block_t: record
    depth: depth_t;
    cleared: boolean;
    dir: dir_t;
  end;
  word_data_t: array [lane_t] of block_t;

  state_bits_t: record
    cleared: boolean;
    dir: dir_t;
  end;
  state_word_t: array [word_t] of array [lane_t] of state_bits_t;

  stage_t: record
    valid: boolean;
    op: op_t;
    word: word_t;
    lane: lane_t;
    full: boolean;
    touched: boolean;
    dir: dir_t;
    depth: depth_t;
    effective: boolean;
    entry: entry_t;
    fill: boolean;
    data: word_data_t;
  end;

  entry_rec_t: record
    valid: boolean;
    tag: word_t;
    dirty: boolean;
    fill_pending: boolean;
    data: word_data_t;
  end;

  wb_phase_t: enum {QUEUED, READ_ISSUED, READ_REGISTERED};
  slot_rec_t: record
    valid: boolean;
    tag: word_t;
    data: word_data_t;
    phase: wb_phase_t;
    state_copy: state_word_t;
  end;

  golden_state_t: enum {G_CLEARED, G_VALID, G_DISABLED};
  golden_block_t: record
    state: golden_state_t;
    depth: depth_t;
  end;

var
  memory: array [word_t] of word_data_t;
  entries: array [entry_t] of entry_rec_t;
  mru: entry_t;
  wb: array [slot_t] of slot_rec_t;
  s7: stage_t;
  s8: stage_t;
  s9: stage_t;
  s10: stage_t;
  clear_depth: depth_t;
  clear_dir: dir_t;
  golden: array [word_t] of array [lane_t] of golden_block_t;
  golden_clear_depth: depth_t;
  golden_clear_dir: dir_t;
  flushed: boolean;
  accepts: boolean;
  sent_clear_dir: dir_t;
  stall: 0..STALL_LIMIT;

-- Depth rules

function nearer(a: depth_t; b: depth_t; d: dir_t): depth_t;
begin
  if d = LESS then
    if a < b then return a; else return b; end;
  else
    if a > b then return a; else return b; end;
  end;
end;

function never_reject(d: dir_t): depth_t;
begin
  if d = LESS then return DEPTH_MAX; else return 0; end;
end;

function flip(d: dir_t): dir_t;
begin
  if d = LESS then return GREATER; else return LESS; end;
end;

function is_effective(full: boolean; touched: boolean; d: dir_t; c_dir: dir_t): boolean;
begin
  return full | (touched & d != c_dir);
end;

-- Slice merge on the state bits

function merge_block(b: block_t; full: boolean; touched: boolean; u_dir: dir_t;
                     u_depth: depth_t; c_depth: depth_t; c_dir: dir_t): block_t;
var
  r: block_t;
  old: depth_t;
begin
  r := b;
  if !b.cleared & b.dir != c_dir then
    return r;
  end;
  if u_dir = c_dir & full then
    if b.cleared then old := c_depth; else old := b.depth; end;
    r.depth := nearer(old, u_depth, c_dir);
    r.cleared := false;
    r.dir := c_dir;
  elsif u_dir != c_dir & touched then
    r.depth := never_reject(c_dir);
    r.cleared := false;
    r.dir := u_dir;
  end;
  return r;
end;

-- Golden block model

procedure golden_update(w: word_t; l: lane_t; full: boolean; touched: boolean;
                        d: dir_t; bd: depth_t);
var
  old: depth_t;
begin
  alias g: golden[w][l] do
    if g.state = G_DISABLED then
      return;
    end;
    if d = golden_clear_dir & full then
      if g.state = G_CLEARED then old := golden_clear_depth; else old := g.depth; end;
      g.state := G_VALID;
      g.depth := nearer(old, bd, golden_clear_dir);
    elsif d != golden_clear_dir & touched then
      g.state := G_DISABLED;
      undefine g.depth;
    end;
  end;
end;

procedure golden_clear(d: dir_t; cd: depth_t);
begin
  golden_clear_dir := d;
  golden_clear_depth := cd;
  for w: word_t do
    for l: lane_t do
      golden[w][l].state := G_CLEARED;
      undefine golden[w][l].depth;
    end;
  end;
end;

function golden_read(w: word_t; l: lane_t): depth_t;
begin
  switch golden[w][l].state
  case G_CLEARED: return golden_clear_depth;
  case G_VALID: return golden[w][l].depth;
  else return never_reject(golden_clear_dir);
  end;
end;

function memory_matches(w: word_t; l: lane_t): boolean;
begin
  alias m: memory[w][l]; g: golden[w][l] do
    switch g.state
    case G_CLEARED:
      return m.cleared & m.dir = golden_clear_dir;
    case G_VALID:
      return !m.cleared & m.dir = golden_clear_dir & m.depth = g.depth;
    else
      return !m.cleared & m.dir != golden_clear_dir & m.depth = never_reject(golden_clear_dir);
    end;
  end;
end;

function same_block(a: block_t; b: block_t): boolean;
begin
  if a.cleared != b.cleared | a.dir != b.dir then return false; end;
  if a.cleared then return true; end;
  return a.depth = b.depth;
end;

-- Pipeline queries

procedure empty_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function is_update(s: stage_t): boolean;
begin
  return s.valid & s.op = OP_UPDATE;
end;

function effective_update(s: stage_t): boolean;
begin
  return is_update(s) & s.effective;
end;

function updates_in_flight(): boolean;
begin
  return is_update(s8) | is_update(s9) | is_update(s10);
end;

function stages_empty(): boolean;
begin
  return !s8.valid & !s9.valid & !s10.valid;
end;

function in_flight_to(e: entry_t): boolean;
begin
  if effective_update(s8) & s8.entry = e then return true; end;
  if effective_update(s9) & s9.entry = e then return true; end;
  if MUTANT != 1 & effective_update(s10) & s10.entry = e then return true; end;
  return false;
end;

function wb_count(): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  for i: slot_t do
    if wb[i].valid then n := n + 1; end;
  end;
  return n;
end;

function s7_effective(): boolean;
begin
  if MUTANT = 7 then
    return s7.effective;
  end;
  return is_effective(s7.full, s7.touched, s7.dir, clear_dir);
end;

function find_hit(w: word_t): entry_pick_t;
begin
  for e: entry_t do
    if entries[e].valid & entries[e].tag = w then
      -- the mutant compares against tags one cycle old
      if !(MUTANT = 4 & effective_update(s8) & s8.fill & s8.entry = e) then
        return e;
      end;
    end;
  end;
  return -1;
end;

-- Victim choice: a free entry, then clean, then dirty, least recently used
-- first within each group. Entries with a pending fill or an update in
-- cycles 8 to 10 are never taken.
function choose_victim(): entry_pick_t;
var
  best: entry_pick_t;
  best_rank: 0..3;
  rank: 0..3;
begin
  best := -1;
  best_rank := 3;
  for e: entry_t do
    if !entries[e].valid then
      rank := 0;
    elsif entries[e].fill_pending | in_flight_to(e) then
      rank := 3;
    elsif !entries[e].dirty then
      rank := 1;
    else
      rank := 2;
    end;
    if rank < best_rank | (rank = best_rank & rank < 3 & best != -1 & best = mru) then
      best := e;
      best_rank := rank;
    end;
  end;
  return best;
end;

function newest_slot(w: word_t): slot_pick_t;
var
  found: slot_pick_t;
begin
  found := -1;
  for i: slot_t do
    if wb[i].valid & wb[i].tag = w then
      if found = -1 | MUTANT != 10 then
        found := i;
      end;
    end;
  end;
  return found;
end;

-- Whether the descriptor in cycle 7 leaves this cycle
function s7_departs(): boolean;
var
  hit: entry_pick_t;
  victim: entry_pick_t;
begin
  if !s7.valid then
    return false;
  end;
  switch s7.op
  case OP_UPDATE:
    if !s7_effective() then return true; end;
    hit := find_hit(s7.word);
    if hit != -1 then return true; end;
    victim := choose_victim();
    if victim = -1 then return false; end;
    if entries[victim].valid & entries[victim].dirty & wb_count() = WB_SLOTS then
      return false;
    end;
    return true;
  case OP_CLEAR:
    if MUTANT = 11 then
      return !updates_in_flight() & (wb_count() = 0 | MUTANT = 5);
    end;
    return stages_empty() & (wb_count() = 0 | MUTANT = 5);
  case OP_READ:
    return !updates_in_flight() & (wb_count() = 0 | MUTANT = 8);
  case OP_FLUSH:
    if !stages_empty() | wb_count() != 0 then return false; end;
    for e: entry_t do
      if entries[e].valid & entries[e].dirty then return false; end;
    end;
    return true;
  end;
end;

function s7_accepts(): boolean;
begin
  return !s7.valid | s7_departs();
end;

-- One clock cycle

procedure cycle(input: stage_t);
var
  departs: boolean;
  hit: entry_pick_t;
  victim: entry_pick_t;
  victim_rec: entry_rec_t;
  flush_entry: entry_pick_t;
  next_s8: stage_t;
  next_s9: stage_t;
  state_used: boolean;
  bank_used: boolean;
  bank_word: word_t;
  slot: slot_pick_t;
  retire: boolean;
  ret: depth_t;
  new_data: word_data_t;
  new_rec: entry_rec_t;
  ahead_issued: boolean;
  block_depth: depth_t;
begin
  -- Decide cycle 7 on the state at the clock edge
  departs := s7_departs();
  hit := -1;
  victim := -1;
  flush_entry := -1;
  undefine victim_rec;
  next_s8 := s7;
  if s7.valid & s7.op = OP_UPDATE then
    next_s8.effective := s7_effective();
    if next_s8.effective & departs then
      hit := find_hit(s7.word);
      if hit != -1 then
        next_s8.entry := hit;
        next_s8.fill := false;
      else
        victim := choose_victim();
        assert victim != -1 "victim exists";
        assert !(entries[victim].valid & entries[victim].fill_pending) "victim has no pending fill";
        assert !(effective_update(s8) & s8.entry = victim) "victim has no update in cycle 8";
        assert !(effective_update(s9) & s9.entry = victim) "victim has no update in cycle 9";
        assert !(effective_update(s10) & s10.entry = victim) "victim has no update in cycle 10";
        victim_rec := entries[victim];
        next_s8.entry := victim;
        next_s8.fill := true;
      end;
    end;
  end;
  if s7.valid & s7.op = OP_FLUSH & !departs & stages_empty() & wb_count() < WB_SLOTS then
    for e: entry_t do
      if flush_entry = -1 & entries[e].valid & entries[e].dirty then
        flush_entry := e;
      end;
    end;
  end;
  if s7.valid & s7.op = OP_FLUSH & departs then
    -- flush done: the memories hold the golden state
    for w: word_t do
      for l: lane_t do
        assert memory_matches(w, l) "memory after flush equals the golden model";
      end;
    end;
    for e: entry_t do
      if entries[e].valid then
        for l: lane_t do
          assert same_block(entries[e].data[l], memory[entries[e].tag][l]) "clean entry equals memory";
        end;
      end;
    end;
  end;

  -- Land cycle 10
  if s10.valid then
    switch s10.op
    case OP_UPDATE:
      if s10.full then block_depth := s10.depth; else block_depth := 0; end;
      golden_update(s10.word, s10.lane, s10.full, s10.touched, s10.dir, block_depth);
      if s10.effective then
        alias e: entries[s10.entry] do
          assert e.valid & e.tag = s10.word "update lands on the entry of its word";
          if s10.fill then
            assert e.fill_pending "fill lands on a pending entry";
            new_data := s10.data;
          else
            assert !e.fill_pending "hit lands after the fill";
            new_data := e.data;
          end;
          new_data[s10.lane] := merge_block(new_data[s10.lane], s10.full, s10.touched,
                                            s10.dir, block_depth, clear_depth, clear_dir);
          e.data := new_data;
          e.dirty := true;
          e.fill_pending := false;
        end;
      end;
    case OP_CLEAR:
      golden_clear(s10.dir, s10.depth);
    case OP_READ:
      for l: lane_t do
        if s10.data[l].cleared then ret := clear_depth; else ret := s10.data[l].depth; end;
        assert ret = golden_read(s10.word, l) "read return equals the golden model";
      end;
    else
      error "flush reached cycle 10";
    end;
  end;

  -- Macro access of cycle 8, which goes ahead of the write-backs
  next_s9 := s8;
  state_used := false;
  bank_used := false;
  if s8.valid then
    switch s8.op
    case OP_UPDATE:
      if s8.effective & s8.fill then
        slot := -1;
        if MUTANT != 2 then slot := newest_slot(s8.word); end;
        if slot != -1 then
          next_s9.data := wb[slot].data;
        else
          next_s9.data := memory[s8.word];
          state_used := true;
          bank_used := true;
          bank_word := s8.word;
        end;
      end;
    case OP_READ:
      next_s9.data := memory[s8.word];
      state_used := true;
      bank_used := true;
      bank_word := s8.word;
    case OP_CLEAR:
      for w: word_t do
        for l: lane_t do
          memory[w][l].cleared := true;
          memory[w][l].dir := s8.dir;
          undefine memory[w][l].depth;
        end;
      end;
      state_used := true;
    else
      error "flush reached cycle 8";
    end;
  end;

  -- Write-back engine, oldest slot first
  retire := false;
  ahead_issued := false;
  if wb[0].valid then
    switch wb[0].phase
    case QUEUED:
      if !state_used then
        for w: word_t do
          for l: lane_t do
            wb[0].state_copy[w][l].cleared := memory[w][l].cleared;
            wb[0].state_copy[w][l].dir := memory[w][l].dir;
          end;
        end;
        wb[0].phase := READ_ISSUED;
        ahead_issued := true;
      end;
    case READ_ISSUED:
      wb[0].phase := READ_REGISTERED;
    case READ_REGISTERED:
      if !state_used & !(bank_used & bank_word = wb[0].tag) then
        for w: word_t do
          for l: lane_t do
            if w = wb[0].tag then
              memory[w][l] := wb[0].data[l];
            else
              memory[w][l].cleared := wb[0].state_copy[w][l].cleared;
              memory[w][l].dir := wb[0].state_copy[w][l].dir;
            end;
          end;
        end;
        retire := true;
      end;
    end;
  end;
  if MUTANT = 3 then
    for i: slot_t do
      if i > 0 & wb[i].valid then
        if wb[i].phase = QUEUED & !state_used & !ahead_issued then
          for w: word_t do
            for l: lane_t do
              wb[i].state_copy[w][l].cleared := memory[w][l].cleared;
              wb[i].state_copy[w][l].dir := memory[w][l].dir;
            end;
          end;
          wb[i].phase := READ_ISSUED;
          ahead_issued := true;
        elsif wb[i].phase = READ_ISSUED then
          wb[i].phase := READ_REGISTERED;
        end;
      end;
    end;
  end;
  if retire then
    for i: slot_t do
      if i < WB_SLOTS - 1 then
        wb[i] := wb[i + 1];
      end;
    end;
    undefine wb[WB_SLOTS - 1];
    wb[WB_SLOTS - 1].valid := false;
  end;

  -- Apply cycle 7
  if departs & s7.op = OP_UPDATE & next_s8.effective then
    if hit != -1 then
      mru := hit;
    else
      if victim_rec.valid & victim_rec.dirty then
        slot := -1;
        for i: slot_t do
          if slot = -1 & !wb[i].valid then slot := i; end;
        end;
        assert slot != -1 "write-back slot free";
        undefine wb[slot];
        wb[slot].valid := true;
        wb[slot].tag := victim_rec.tag;
        wb[slot].data := victim_rec.data;
        wb[slot].phase := QUEUED;
      end;
      undefine new_rec;
      new_rec.valid := true;
      new_rec.tag := s7.word;
      new_rec.dirty := false;
      new_rec.fill_pending := true;
      entries[victim] := new_rec;
      mru := victim;
    end;
  end;
  if flush_entry != -1 then
    slot := -1;
    for i: slot_t do
      if slot = -1 & !wb[i].valid then slot := i; end;
    end;
    undefine wb[slot];
    wb[slot].valid := true;
    wb[slot].tag := entries[flush_entry].tag;
    wb[slot].data := entries[flush_entry].data;
    wb[slot].phase := QUEUED;
    entries[flush_entry].dirty := false;
  end;
  if departs & s7.op = OP_CLEAR then
    if MUTANT != 6 then
      for e: entry_t do
        undefine entries[e];
        entries[e].valid := false;
      end;
    end;
    clear_depth := s7.depth;
    clear_dir := s7.dir;
    mru := 0;
  end;

  -- Bound the time a descriptor waits in cycle 7
  if s7.valid & !departs then
    stall := stall + 1;
    assert stall < STALL_LIMIT "cycle 7 stalls without end";
  else
    stall := 0;
  end;

  -- Shift the pipeline
  s10 := s9;
  s9 := next_s9;
  if departs & s7.op != OP_FLUSH then
    if s7.op = OP_UPDATE & !next_s8.effective then
      undefine next_s8.entry;
      undefine next_s8.fill;
    end;
    s8 := next_s8;
  else
    empty_stage(s8);
  end;
  if !s7.valid | departs then
    s7 := input;
  else
    assert !input.valid "cycle 7 holds";
  end;

  -- Keep the input handshake for the next cycle's rules
  accepts := s7_accepts();
end;

-- Descriptors offered to cycle 7

procedure new_descriptor(var d: stage_t; op: op_t);
begin
  empty_stage(d);
  d.valid := true;
  d.op := op;
end;

rule "idle cycle"
  true
==>
var
  input: stage_t;
begin
  empty_stage(input);
  cycle(input);
end;

-- Updates are offered relative to the direction of the last clear sent:
-- a full cover of that direction, or a touch of the other one. A clear
-- still ahead in the pipeline sees them with its own direction.
procedure offer_update(w: word_t; l: lane_t; full: boolean; d: dir_t; bd: depth_t);
var
  input: stage_t;
begin
  new_descriptor(input, OP_UPDATE);
  input.word := w;
  input.lane := l;
  input.full := full;
  input.touched := true;
  input.dir := d;
  if full then input.depth := bd; end;
  if MUTANT = 7 then
    input.effective := is_effective(full, true, d, clear_dir);
  end;
  flushed := false;
  cycle(input);
end;

-- With two depth values a lowering update always brings the nearest one
ruleset w: word_t; l: lane_t do
  rule "update that lowers"
    accepts
  ==>
  begin
    offer_update(w, l, true, sent_clear_dir, DEPTH_MAX - never_reject(sent_clear_dir));
  end;
end;

ruleset w: word_t; l: lane_t do
  rule "update that disables"
    accepts
  ==>
  begin
    offer_update(w, l, false, flip(sent_clear_dir), 0);
  end;
end;

-- A clear sets the never-reject depth of its direction, like the reset value of CLEAR
ruleset d: dir_t do
  rule "clear"
    accepts
  ==>
  var
    input: stage_t;
  begin
    new_descriptor(input, OP_CLEAR);
    input.dir := d;
    input.depth := never_reject(d);
    sent_clear_dir := d;
    flushed := true;
    cycle(input);
  end;
end;

rule "flush"
  accepts
==>
var
  input: stage_t;
begin
  new_descriptor(input, OP_FLUSH);
  flushed := true;
  cycle(input);
end;

-- The top sends reads only after a flush with no update since
ruleset w: word_t do
  rule "read"
    accepts & (flushed | MUTANT = 9)
  ==>
  var
    input: stage_t;
  begin
    new_descriptor(input, OP_READ);
    input.word := w;
    cycle(input);
  end;
end;

-- Start after a clear, with nothing resident

ruleset d: dir_t do
  startstate "after clear"
    for w: word_t do
      for l: lane_t do
        undefine memory[w][l];
        memory[w][l].cleared := true;
        memory[w][l].dir := d;
      end;
    end;
    for e: entry_t do
      undefine entries[e];
      entries[e].valid := false;
    end;
    mru := 0;
    for i: slot_t do
      undefine wb[i];
      wb[i].valid := false;
    end;
    empty_stage(s7);
    empty_stage(s8);
    empty_stage(s9);
    empty_stage(s10);
    clear_depth := never_reject(d);
    clear_dir := d;
    golden_clear(d, never_reject(d));
    flushed := true;
    accepts := true;
    sent_clear_dir := d;
    stall := 0;
  end;
end;

invariant "no two valid entries hold one word"
  forall a: entry_t do
    forall b: entry_t do
      (a != b & entries[a].valid & entries[b].valid) -> entries[a].tag != entries[b].tag
    end
  end;
