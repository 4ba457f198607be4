-- Seiad-HIZ spine and command messages

const
  SLICES: 2;
  FIFO_DEPTH: 2;
  READ_WORDS: 3;
  QUEUE_SIZE: 3;
  RETURN_ROOM: 2;
  COPY_DELAY: 1;
  SYNC_WORST: 3;
  CHECK_CYCLES: 4;
  COUNT_MOD: 2;
  CORE_RESETS: 2;

  -- Part of the protocol checked in one run. Both parts together ran past
  -- the time limit, so each run leaves the other part out.
  --  1 spine: descriptors, credits, read returns, order against primitives,
  --    core reset; the command crossing is one copy and one acknowledge
  --  2 commands: the APB to core crossing with both resets; a running
  --    command finishes at any time and sends nothing
  SCOPE: 1;
  APB_RESETS: 2;

  -- Fault to inject, 0 for the design as specified. The mutant target
  -- runs the values that it lists and expects the verifier to report an
  -- error for each.
  --  1 the top sends without a credit
  --  2 a read with desc_return is sent without room for its word
  --  3 check window after the copy shorter than the synchronizer latency
  --  4 the core request synchronizer resets to 0
  --  5 the APB side keeps its request through a core reset
  --  6 core alive rises at reset release, before the request was seen low
  --  7 the APB acknowledge synchronizer resets to 0
  --  8 prim_ready rises at the acknowledge, not when the command is sent
  --  9 the top sends before every slice is ready
  -- 10 the top lets primitives in between the readout's flush and reads
  -- 11 no check window: the core acknowledges at the copy
  -- 12 an APB cycle no longer than the synchronizer latency: the request may
  --    rise again, and the APB reset end, before the core has seen it low
  -- 13 a core reset leaves the credit return registers of the spine as they are
  MUTANT: 0;

type
  slice_t: 0..SLICES-1;
  fifo_count_t: 0..FIFO_DEPTH;
  word_t: 0..READ_WORDS-1;
  word_count_t: 0..READ_WORDS;
  count_t: 0..COUNT_MOD-1;
  id_t: 0..1;
  config_t: 0..1;
  op_t: enum {OP_UPDATE, OP_CLEAR, OP_FLUSH, OP_READ};
  cmd_t: enum {CMD_CLEAR, CMD_FLUSH, CMD_READ};

  desc_t: record
    op: op_t;
    ret: boolean;
    word: word_t;
    readout: boolean;
    prims: count_t;
  end;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_t: record
    count: 0..QUEUE_SIZE;
    items: array [queue_index_t] of desc_t;
  end;

  -- core command handshake
  core_state_t: enum {C_IDLE, C_WAIT_COPY, C_CHECK, C_ACKED};
  run_state_t: enum {R_IDLE, R_SEND_CLEAR, R_SEND_FLUSH, R_READOUT_FLUSH, R_READS, R_WAIT};

  -- ghost bookkeeping of each command write
  ghost_state_t: enum {G_NONE, G_PENDING, G_WITHDRAWN, G_RAN, G_DROPPED};
  ghost_t: record
    state: ghost_state_t;
    config: config_t;
    apb_reset: boolean;
  end;

var
  -- APB domain
  apb_in_reset: boolean;
  apb_req: boolean;
  apb_cmd: cmd_t;
  apb_id: id_t;
  apb_config: config_t;
  apb_ack_s1: boolean;
  apb_ack_s2: boolean;
  apb_alive_s1: boolean;
  apb_alive_s2: boolean;
  apb_rst_s1: boolean;
  apb_rst_s2: boolean;
  apb_dropped: boolean;
  apb_next_id: id_t;

  -- core domain, command side
  core_in_reset: boolean;
  req_s1: boolean;
  req_s2: boolean;
  req_changed: boolean;
  low_cycles: 0..SYNC_WORST;
  seen_low: boolean;
  alive: boolean;
  ack: boolean;
  core_state: core_state_t;
  core_count: 0..CHECK_CYCLES;
  cmd_valid: boolean;
  cmd_code: cmd_t;
  cmd_config: config_t;
  cmd_id: id_t;
  cmd_prims: count_t;
  run_state: run_state_t;
  hiz_valid: boolean;

  -- core domain, spine
  credits: array [slice_t] of fifo_count_t;
  wire: array [slice_t] of queue_t;
  credit_wire: array [slice_t] of fifo_count_t;
  done_wire: array [slice_t] of 0..2;
  done_expected: array [slice_t] of 0..2;
  ret_wire: array [slice_t] of queue_t;
  reads_sent: word_count_t;
  words_back: array [slice_t] of word_count_t;
  beats_out: word_count_t;
  prims: count_t;

  -- slices
  slice_in_reset: array [slice_t] of boolean;
  fifo: array [slice_t] of queue_t;
  updates_done: array [slice_t] of count_t;
  readout_open: array [slice_t] of boolean;

  ghost: array [id_t] of ghost_t;
  core_resets_left: 0..CORE_RESETS;
  apb_resets_left: 0..APB_RESETS;

-- Queues

procedure empty_queue(var q: queue_t);
begin
  undefine q;
  q.count := 0;
end;

procedure push(var q: queue_t; d: desc_t);
begin
  assert q.count < QUEUE_SIZE "model queue too small";
  q.items[q.count] := d;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: queue_index_t do
    if i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

-- Spine sends

function slices_ready(): boolean;
begin
  if MUTANT = 9 then return !core_in_reset; end;
  return !core_in_reset & forall s: slice_t do !slice_in_reset[s] end;
end;

function can_send(): boolean;
begin
  if MUTANT = 1 then return slices_ready(); end;
  return slices_ready() & forall s: slice_t do credits[s] > 0 end;
end;

procedure send(d: desc_t);
begin
  for s: slice_t do
    assert credits[s] > 0 "credit below zero";
    credits[s] := credits[s] - 1;
    push(wire[s], d);
  end;
end;

procedure send_op(op: op_t; readout: boolean);
var
  d: desc_t;
begin
  undefine d;
  d.op := op;
  d.ret := false;
  d.readout := readout;
  d.prims := cmd_prims;
  send(d);
  if op = OP_CLEAR | op = OP_FLUSH then
    for s: slice_t do
      done_expected[s] := done_expected[s] + 1;
    end;
  end;
end;

function prim_ready(): boolean;
begin
  if !can_send() then return false; end;
  if MUTANT = 10 & run_state = R_READS then return true; end;
  if MUTANT = 8 then
    return run_state = R_IDLE | run_state = R_WAIT;
  end;
  return !cmd_valid | run_state = R_WAIT;
end;

-- Resets

procedure reset_core();
begin
  core_in_reset := true;
  if MUTANT = 4 then
    req_s1 := false;
    req_s2 := false;
  else
    req_s1 := true;
    req_s2 := true;
  end;
  req_changed := false;
  seen_low := false;
  alive := false;
  ack := false;
  core_state := C_IDLE;
  core_count := 0;
  for i: id_t do
    if ghost[i].state = G_PENDING then
      ghost[i].state := G_DROPPED;
    end;
  end;
  cmd_valid := false;
  undefine cmd_code;
  undefine cmd_config;
  undefine cmd_id;
  undefine cmd_prims;
  run_state := R_IDLE;
  hiz_valid := false;
  for s: slice_t do
    credits[s] := FIFO_DEPTH;
    empty_queue(wire[s]);
    if MUTANT != 13 then credit_wire[s] := 0; end;
    done_wire[s] := 0;
    done_expected[s] := 0;
    slice_in_reset[s] := (SCOPE = 1);
    empty_queue(fifo[s]);
    updates_done[s] := 0;
    readout_open[s] := false;
  end;
  reads_sent := 0;
  beats_out := 0;
  for s: slice_t do
    empty_queue(ret_wire[s]);
    words_back[s] := 0;
  end;
  prims := 0;
end;

procedure reset_apb();
begin
  apb_in_reset := true;
  if apb_req & ghost[apb_id].state = G_PENDING then
    ghost[apb_id].state := G_WITHDRAWN;
  end;
  ghost[apb_id].apb_reset := true;
  apb_req := false;
  apb_config := 0;
  if MUTANT = 7 then
    apb_ack_s1 := false;
    apb_ack_s2 := false;
  else
    apb_ack_s1 := true;
    apb_ack_s2 := true;
  end;
  apb_alive_s1 := false;
  apb_alive_s2 := false;
  apb_dropped := false;
end;

function apb_core_reset(): boolean;
begin
  return apb_rst_s2 | !apb_alive_s2;
end;

function apb_pending(): boolean;
begin
  return apb_req | apb_ack_s2;
end;

-- APB clock

procedure apb_clock();
var
  was_pending: boolean;
  was_req: boolean;
begin
  was_pending := apb_pending();
  was_req := apb_req;

  -- see the acknowledge: the handshake is complete
  if apb_req & apb_ack_s2 then
    assert ghost[apb_id].state = G_RAN "acknowledged command has run";
    apb_req := false;
  end;

  -- drop the request while the core is in reset
  if apb_core_reset() & apb_req & MUTANT != 5 then
    if !apb_ack_s2 then
      assert ghost[apb_id].state = G_DROPPED | ghost[apb_id].state = G_RAN "dropped only by a core reset";
      apb_dropped := true;
    end;
    apb_req := false;
  end;

  apb_ack_s2 := apb_ack_s1;
  apb_ack_s1 := ack;
  apb_alive_s2 := apb_alive_s1;
  apb_alive_s1 := alive;
  apb_rst_s2 := apb_rst_s1;
  apb_rst_s1 := core_in_reset;

  if apb_req != was_req then
    req_changed := true;
  end;

  -- pending falls only once the command has run or was dropped
  if was_pending & !apb_pending() then
    assert ghost[apb_id].state = G_NONE | ghost[apb_id].state = G_RAN | ghost[apb_id].state = G_WITHDRAWN |
           (ghost[apb_id].state = G_DROPPED & (apb_dropped | ghost[apb_id].apb_reset))
           "pending falls after the command ran or was dropped";
  end;
end;

-- An APB cycle (5 ns) is longer than the worst synchronizer latency (3 core
-- cycles), so a request that falls stays low until the core has seen it.
-- The guard stands for that clock ratio and a running core clock.
ruleset c: cmd_t do
  rule "APB command write"
    SCOPE = 2 & !apb_in_reset & (apb_req | low_cycles = SYNC_WORST | core_in_reset | MUTANT = 12)
  ==>
  begin
    if !apb_pending() & !apb_core_reset() then
      apb_req := true;
      low_cycles := 0;
      apb_cmd := c;
      apb_id := apb_next_id;
      apb_next_id := 1 - apb_next_id;
      ghost[apb_id].state := G_PENDING;
      ghost[apb_id].config := apb_config;
      ghost[apb_id].apb_reset := false;
      req_changed := true;
    end;
    apb_clock();
  end;
end;

rule "APB configuration write"
  SCOPE = 2 & !apb_in_reset & apb_config = 0
==>
begin
  if !apb_pending() then
    apb_config := 1;
  end;
  apb_clock();
end;

rule "APB idle cycle"
  SCOPE = 2 & !apb_in_reset
==>
begin
  apb_clock();
end;

rule "APB reset asserted"
  SCOPE = 2 & !apb_in_reset & apb_resets_left > 0
==>
begin
  if apb_req then req_changed := true; end;
  reset_apb();
  apb_resets_left := apb_resets_left - 1;
end;

-- The APB reset synchronizer holds the reset for two APB cycles, longer
-- than the three core cycles in which the core can still acknowledge.
rule "APB reset released"
  apb_in_reset & (low_cycles = SYNC_WORST | core_in_reset | MUTANT = 12)
==>
begin
  apb_in_reset := false;
end;

rule "STATUS.dropped cleared"
  SCOPE = 2 & !apb_in_reset & apb_dropped
==>
begin
  apb_dropped := false;
  apb_clock();
end;

-- Core clock: request synchronizer and command register

procedure copy_command();
begin
  cmd_valid := true;
  cmd_code := apb_cmd;
  cmd_config := apb_config;
  cmd_id := apb_id;
  cmd_prims := prims;
end;

procedure discard_command();
begin
  cmd_valid := false;
  undefine cmd_code;
  undefine cmd_config;
  undefine cmd_id;
  undefine cmd_prims;
  core_state := C_IDLE;
  core_count := 0;
end;

procedure start_command();
begin
  assert ghost[cmd_id].state != G_RAN "command runs twice";
  assert ghost[cmd_id].state != G_DROPPED "command dropped by a core reset runs";
  assert ghost[cmd_id].state != G_NONE "command runs without a write";
  assert ghost[cmd_id].config = cmd_config "command runs with its own configuration";
  ghost[cmd_id].state := G_RAN;
  ack := true;
  core_state := C_ACKED;
  if SCOPE = 1 then
    ack := false;
    core_state := C_IDLE;
  end;
  if SCOPE = 2 then
    run_state := R_WAIT;
    return;
  end;
  switch cmd_code
  case CMD_CLEAR: run_state := R_SEND_CLEAR;
  case CMD_FLUSH: run_state := R_SEND_FLUSH;
  case CMD_READ:
    if hiz_valid then run_state := R_READOUT_FLUSH; else run_state := R_WAIT; end;
  end;
end;

procedure core_clock(late: boolean);
var
  seen: boolean;
begin
  seen := req_s2;

  switch core_state
  case C_IDLE:
    if !seen then
      seen_low := true;
    elsif seen_low & !cmd_valid then
      core_state := C_WAIT_COPY;
      core_count := COPY_DELAY;
    end;
  case C_WAIT_COPY:
    if !seen then
      core_state := C_IDLE;
      core_count := 0;
    elsif core_count > 1 then
      core_count := core_count - 1;
    else
      copy_command();
      if MUTANT = 11 then
        start_command();
      else
        core_state := C_CHECK;
        if MUTANT = 3 then core_count := SYNC_WORST - 1; else core_count := CHECK_CYCLES; end;
      end;
    end;
  case C_CHECK:
    if !seen then
      discard_command();
    elsif core_count > 1 then
      core_count := core_count - 1;
    else
      core_count := 0;
      start_command();
    end;
  case C_ACKED:
    if !seen then
      ack := false;
      core_state := C_IDLE;
    end;
  end;

  -- alive follows the first low request after reset
  if MUTANT = 6 then alive := true; else alive := seen_low; end;

  if !apb_req & low_cycles < SYNC_WORST then
    low_cycles := low_cycles + 1;
  end;

  -- two-flop synchronizer; a late capture keeps the old value one cycle
  req_s2 := req_s1;
  if !late then
    req_s1 := apb_req;
    req_changed := false;
  end;
end;

rule "core clock"
  SCOPE = 2 & !core_in_reset
==>
begin
  core_clock(false);
end;

rule "core clock, late capture of a changed request"
  SCOPE = 2 & !core_in_reset & req_changed & req_s1 != apb_req
==>
begin
  core_clock(true);
  req_changed := false;
end;

-- Spine part: the crossing reduced to a copy and an acknowledge
ruleset c: cmd_t do
  rule "core copies a command"
    SCOPE = 1 & !core_in_reset & !cmd_valid & core_state = C_IDLE
  ==>
  begin
    apb_id := apb_next_id;
    apb_next_id := 1 - apb_next_id;
    apb_cmd := c;
    ghost[apb_id].state := G_PENDING;
    ghost[apb_id].config := apb_config;
    copy_command();
    core_state := C_CHECK;
  end;
end;

rule "core acknowledges the command"
  SCOPE = 1 & !core_in_reset & core_state = C_CHECK
==>
begin
  start_command();
end;

rule "core reset asserted"
  !core_in_reset & core_resets_left > 0
==>
begin
  reset_core();
  core_resets_left := core_resets_left - 1;
  apb_rst_s1 := true;
  apb_rst_s2 := true;
end;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

ruleset s: slice_t do
  rule "slice leaves reset"
    SCOPE = 1 & !core_in_reset & slice_in_reset[s]
  ==>
  begin
    slice_in_reset[s] := false;
  end;
end;

-- Core command sequencer

rule "send clear"
  SCOPE = 1 & run_state = R_SEND_CLEAR & can_send()
==>
begin
  send_op(OP_CLEAR, false);
  hiz_valid := true;
  run_state := R_WAIT;
end;

rule "send flush"
  SCOPE = 1 & run_state = R_SEND_FLUSH & can_send()
==>
begin
  send_op(OP_FLUSH, false);
  run_state := R_WAIT;
end;

rule "send readout flush"
  SCOPE = 1 & run_state = R_READOUT_FLUSH & can_send()
==>
begin
  send_op(OP_FLUSH, true);
  reads_sent := 0;
  beats_out := 0;
  for s: slice_t do
    words_back[s] := 0;
  end;
  run_state := R_READS;
end;

rule "send read"
  SCOPE = 1 & run_state = R_READS & can_send() & (reads_sent - beats_out < RETURN_ROOM | MUTANT = 2)
==>
var
  d: desc_t;
begin
  undefine d;
  d.op := OP_READ;
  d.ret := true;
  d.word := reads_sent;
  d.readout := true;
  d.prims := cmd_prims;
  send(d);
  reads_sent := reads_sent + 1;
  if reads_sent = READ_WORDS then run_state := R_WAIT; end;
end;

function command_finished(): boolean;
begin
  if SCOPE = 2 then return true; end;
  if !forall s: slice_t do done_expected[s] = 0 end then return false; end;
  if cmd_code = CMD_READ & hiz_valid then return beats_out = READ_WORDS; end;
  return true;
end;

rule "command finished"
  cmd_valid & run_state = R_WAIT & command_finished()
==>
begin
  cmd_valid := false;
  undefine cmd_code;
  undefine cmd_config;
  undefine cmd_id;
  undefine cmd_prims;
  run_state := R_IDLE;
  reads_sent := 0;
  beats_out := 0;
  for s: slice_t do
    words_back[s] := 0;
  end;
end;

rule "primitive accepted"
  SCOPE = 1 & prim_ready()
==>
var
  d: desc_t;
begin
  undefine d;
  d.op := OP_UPDATE;
  d.ret := false;
  d.readout := false;
  send(d);
  prims := (prims + 1) % COUNT_MOD;
end;

-- Spine delivery and returns

ruleset s: slice_t do
  rule "descriptor arrives at slice"
    SCOPE = 1 & wire[s].count > 0
  ==>
  begin
    assert !slice_in_reset[s] "descriptor reaches a slice in reset";
    assert fifo[s].count < FIFO_DEPTH "slice input FIFO overflow";
    push(fifo[s], wire[s].items[0]);
    pop(wire[s]);
  end;

  rule "slice handles descriptor"
    !slice_in_reset[s] & fifo[s].count > 0
  ==>
  var
    d: desc_t;
  begin
    d := fifo[s].items[0];
    pop(fifo[s]);
    credit_wire[s] := credit_wire[s] + 1;
    switch d.op
    case OP_UPDATE:
      assert !readout_open[s] "update between a readout's flush and its last read";
      updates_done[s] := (updates_done[s] + 1) % COUNT_MOD;
    case OP_CLEAR, OP_FLUSH:
      assert d.prims = updates_done[s] "command acts after the primitives before its copy";
      assert done_wire[s] < 2 "done wire overflow";
      done_wire[s] := done_wire[s] + 1;
      if d.readout then readout_open[s] := true; end;
    case OP_READ:
      assert d.prims = updates_done[s] "read acts after the primitives before its copy";
      if d.ret then
        push(ret_wire[s], d);
      end;
      if d.word = READ_WORDS - 1 then readout_open[s] := false; end;
    end;
  end;

  rule "credit arrives at top"
    credit_wire[s] > 0
  ==>
  begin
    assert credits[s] < FIFO_DEPTH "credit count above FIFO depth";
    credits[s] := credits[s] + 1;
    credit_wire[s] := credit_wire[s] - 1;
  end;

  rule "done arrives at top"
    done_wire[s] > 0
  ==>
  begin
    assert done_expected[s] > 0 "unexpected cmd_done";
    done_expected[s] := done_expected[s] - 1;
    done_wire[s] := done_wire[s] - 1;
  end;
end;

-- Both slices return every read word. A beat of the readout is formed
-- from the oldest word of each slice.
ruleset s: slice_t do
  rule "read return arrives at top"
    ret_wire[s].count > 0
  ==>
  begin
    assert cmd_valid & cmd_code = CMD_READ "unexpected read return";
    assert words_back[s] - beats_out < RETURN_ROOM "return buffer overflow";
    assert ret_wire[s].items[0].word = words_back[s] "returns of one slice in read order";
    pop(ret_wire[s]);
    words_back[s] := words_back[s] + 1;
  end;
end;

rule "readout beat taken"
  forall s: slice_t do words_back[s] > beats_out end
==>
begin
  beats_out := beats_out + 1;
end;

-- Start with both domains out of reset and idle

startstate "idle"
  for i: id_t do
    ghost[i].state := G_NONE;
    undefine ghost[i].config;
    ghost[i].apb_reset := false;
  end;
  apb_in_reset := false;
  apb_req := false;
  apb_cmd := CMD_CLEAR;
  apb_id := 0;
  apb_config := 0;
  apb_ack_s1 := false;
  apb_ack_s2 := false;
  apb_alive_s1 := true;
  apb_alive_s2 := true;
  apb_rst_s1 := false;
  apb_rst_s2 := false;
  apb_dropped := false;
  apb_next_id := 0;
  for s: slice_t do
    credit_wire[s] := 0;
  end;
  reset_core();
  core_in_reset := false;
  req_s1 := false;
  req_s2 := false;
  seen_low := true;
  alive := true;
  for s: slice_t do
    slice_in_reset[s] := false;
  end;
  core_resets_left := CORE_RESETS;
  apb_resets_left := APB_RESETS;
  low_cycles := SYNC_WORST;
end;

-- Checks

invariant "credits stay within the FIFO depth"
  forall s: slice_t do
    core_in_reset | slice_in_reset[s] |
    credits[s] + wire[s].count + fifo[s].count + credit_wire[s] = FIFO_DEPTH
  end;

invariant "a pending command is held by the APB request"
  SCOPE = 1 | forall i: id_t do
    (ghost[i].state = G_PENDING) -> (apb_req & apb_id = i)
  end;

liveness "every command handshake ends"
  !apb_pending() & !cmd_valid;

liveness "spine drains"
  forall s: slice_t do
    wire[s].count = 0 & fifo[s].count = 0 & credit_wire[s] = 0 & ret_wire[s].count = 0
  end & beats_out = reads_sent;
