-- SIZE
const
  FLOWS: 2;
  LANES: 2;
  TAGS: 3;
  STAGE_DEPTH: 2;        -- words held between steer and a lane
  SEQ_MOD: 8;            -- TCP sequence, in units of one word
  SEQ_WINDOW: 4;
  REC_MOD: 4;            -- TLS record sequence
  MESSAGES: 5;           -- segments and configuration packets sent in one run
  INSTALL_REC: 0;        -- record sequence field of every install
  REARM_REC: 2;          -- record sequence field of every re-arm

-- SWITCHES
  -- 0: the lane completes every lane_eor it takes, aborts included
  -- 1: the lane returns no completion for an abort word
  -- 2: the tracker marks an abort done itself, the lane still completes it
  ABORT_COMPLETION: 0;
  -- lane_valid is held low while lane_flush is high
  FLUSH_HOLDS_LANES: true;

type
  flow_t: scalarset(FLOWS);
  lane_t: scalarset(LANES);
  tag_t: 0..TAGS-1;
  serial_t: 0..2*TAGS-1;
  seq_t: 0..SEQ_MOD-1;
  rec_t: 0..REC_MOD-1;
  count_t: 0..3;
  reason_t: 0..3;
  result_t: 0..3;
  choice_t: 0..1;

  phase_t: enum { RUNNING, IN_RESET, FLUSHING };
  kind_t: enum { RECORD_KIND, PASS_KIND, CONFIG_KIND };
  op_t: enum { INSTALL, RETIRE, REARM };
  boundary_t: enum { HEADER0, HEADER1, BODY };
  mode_t: enum { PARSE, PASSING };
  slot_state_t: enum { FREE, OUTSTANDING, DONE };
  observed_t: enum { NOT_INSTALLED, IN_SYNC, OUT_OF_SYNC };

  -- flow context, the part the message level needs
  context_t: record
    installed: boolean;
    in_sync: boolean;
    pending: boolean;     -- re-arm pending
    distance: seq_t;      -- re-arm point minus expected sequence
    rec: rec_t;           -- next record sequence
    boundary: boundary_t; -- HEADER1 and BODY mean a record is open
    lane: lane_t;
    sent: count_t;        -- units of the open record steered so far
  end;

  -- segment or configuration packet in the front end
  input_t: record
    valid: boolean;
    config: boolean;
    flow: flow_t;
    offset: 0..2;         -- seg_seq minus expected sequence
    length: 1..2;
    checked: boolean;
    left: 0..2;           -- units not yet steered
    abort: boolean;       -- abort word owed for the flow's open record
    abort_reason: reason_t;
    mode: mode_t;
    pass_reason: reason_t;
    pass_left: 0..2;      -- units of the pass-through unit not yet steered
    pass_lane: lane_t;
    pass_sent: count_t;
    rearm_at_end: boolean;-- the re-arm takes effect after the pass-through unit
    op: op_t;
    distance: seq_t;      -- re-arm point minus expected sequence
  end;

  word_t: record
    flow: flow_t;
    sor: boolean;
    eor: boolean;
    raw: boolean;
    abort: boolean;
    bytes: 0..1;
    rec: rec_t;           -- with sor
    tag: tag_t;           -- with eor
    serial: serial_t;     -- ghost: which allocation of the tag
    declared: count_t;    -- ghost: record length given by its header
  end;

  staging_t: record
    count: 0..STAGE_DEPTH;
    word: array [0..STAGE_DEPTH-1] of word_t;
  end;

  -- record or unit open on a lane
  lane_record_t: record
    open: boolean;
    raw: boolean;
    rec: rec_t;
    bytes: count_t;
  end;

  -- completion (ghost fields carry what the lane saw)
  completion_t: record
    valid: boolean;
    tag: tag_t;
    lane: lane_t;
    serial: serial_t;
    bytes: count_t;
    rec: rec_t;
    declared: count_t;
  end;

  slot_t: record
    state: slot_state_t;
    kind: kind_t;
    reason: reason_t;
    lane: lane_t;
    length: count_t;
    flow: flow_t;
    op: op_t;
    serial: serial_t;
    seen: completion_t;   -- ghost: what the lane saw
  end;

  observer_t: record
    state: observed_t;
    rec: rec_t;
    pending: boolean;
  end;

var
  phase: phase_t;
  resets_left: 0..1;
  messages_left: 0..MESSAGES;
  context: array [flow_t] of context_t;
  input: input_t;
  staging: array [lane_t] of staging_t;
  lane_open: array [lane_t] of array [flow_t] of lane_record_t;
  held: array [serial_t] of completion_t;  -- by allocation, so a stale completion can sit beside a new one
  slot: array [tag_t] of slot_t;
  allocated: serial_t;
  released: serial_t;
  observer: array [flow_t] of observer_t;
  dropped: boolean;

-- FUNCTIONS
function in_flight(): 0..TAGS;
begin
  return (allocated + 2*TAGS - released) % (2*TAGS);
end;

function has_open_record(f: flow_t): boolean;
begin
  return context[f].installed & context[f].in_sync & context[f].boundary != HEADER0;
end;

function behind(d: seq_t): boolean;
begin
  return d >= SEQ_WINDOW;
end;

function staging_space(k: lane_t): boolean;
begin
  return staging[k].count < STAGE_DEPTH;
end;

function tag_space(): boolean;
begin
  return in_flight() < TAGS;
end;

procedure clear_boundary(f: flow_t);
begin
  context[f].boundary := HEADER0;
  undefine context[f].lane;
  undefine context[f].sent;
end;

-- an out-of-sync flow keeps no boundary and no record sequence
procedure go_out_of_sync(f: flow_t; keep_record: boolean);
begin
  context[f].in_sync := false;
  undefine context[f].rec;
  if !keep_record then
    undefine context[f].boundary;
    undefine context[f].lane;
    undefine context[f].sent;
  end;
end;

procedure clear_input();
begin
  undefine input;
  input.valid := false;
end;

procedure clear_pass();
begin
  undefine input.pass_reason;
  undefine input.pass_left;
  undefine input.pass_lane;
  undefine input.pass_sent;
  undefine input.rearm_at_end;
end;

procedure start_pass(reason: reason_t; units: count_t; rearm: boolean);
begin
  input.mode := PASSING;
  input.pass_reason := reason;
  input.pass_left := units;
  input.pass_sent := 0;
  undefine input.pass_lane;
  input.rearm_at_end := rearm;
end;

procedure rearm_now(f: flow_t);
begin
  context[f].in_sync := true;
  context[f].pending := false;
  undefine context[f].distance;
  context[f].rec := REARM_REC;
  clear_boundary(f);
end;

-- tag allocation in stream order
procedure allocate(kind: kind_t; reason: reason_t; f: flow_t; done: boolean;
                   var tag: tag_t; var serial: serial_t);
var t: tag_t;
begin
  t := allocated % TAGS;
  assert slot[t].state = FREE "tag slot reused before its descriptor was taken";
  undefine slot[t];
  slot[t].state := done ? DONE : OUTSTANDING;
  slot[t].kind := kind;
  slot[t].reason := reason;
  slot[t].flow := f;
  slot[t].serial := allocated;
  tag := t;
  serial := allocated;
  allocated := (allocated + 1) % (2*TAGS);
end;

procedure allocate_unit(kind: kind_t; reason: reason_t; k: lane_t; length: count_t;
                        f: flow_t; done: boolean; var tag: tag_t; var serial: serial_t);
begin
  allocate(kind, reason, f, done, tag, serial);
  slot[tag].lane := k;
  slot[tag].length := length;
end;

procedure push_word(k: lane_t; w: word_t);
begin
  assert staging[k].count < STAGE_DEPTH "word pushed into a full lane";
  staging[k].word[staging[k].count] := w;
  staging[k].count := staging[k].count + 1;
end;

procedure pop_word(k: lane_t);
begin
  for i: 0..STAGE_DEPTH-2 do
    staging[k].word[i] := staging[k].word[i+1];
  end;
  undefine staging[k].word[STAGE_DEPTH-1];
  staging[k].count := staging[k].count - 1;
end;

procedure new_word(var w: word_t; f: flow_t);
begin
  undefine w;
  w.flow := f;
  w.sor := false;
  w.eor := false;
  w.raw := false;
  w.abort := false;
  w.bytes := 1;
end;

procedure reset_all();
begin
  for f: flow_t do
    undefine context[f];
    context[f].installed := false;
    undefine observer[f];
    observer[f].state := NOT_INSTALLED;
    for k: lane_t do
      undefine lane_open[k][f];
      lane_open[k][f].open := false;
    end;
  end;
  clear_input();
  for k: lane_t do
    undefine staging[k];
    staging[k].count := 0;
  end;
  for s: serial_t do
    undefine held[s];
    held[s].valid := false;
  end;
  for t: tag_t do
    undefine slot[t];
    slot[t].state := FREE;
  end;
  allocated := 0;
  released := 0;
end;

-- START
-- Runs with and without a reset. The reset rule is enabled in every running
-- state, so only the runs without one can show a stuck tag ring as a deadlock.
ruleset r: 0..1 do
  startstate "start"
  begin
    phase := RUNNING;
    resets_left := r;
    messages_left := MESSAGES;
    dropped := false;
    reset_all();
  end;
end;

-- SEGMENT SOURCE
ruleset f: flow_t; offset: 0..2; length: 1..2 do
  rule "send segment"
    phase != IN_RESET & !input.valid & messages_left > 0
    & (offset = 0
       | (context[f].installed & context[f].in_sync & offset = 1)
       | (context[f].installed & !context[f].in_sync & context[f].pending))
  ==>
  begin
    clear_input();
    input.valid := true;
    input.config := false;
    input.flow := f;
    input.offset := offset;
    input.length := length;
    input.checked := false;
    input.left := length;
    input.abort := false;
    messages_left := messages_left - 1;
  end;
end;

ruleset f: flow_t; op: op_t; d: 0..3 do
  rule "send configuration"
    phase != IN_RESET & !input.valid & messages_left > 0
    & (d = 0 | (op = REARM & context[f].installed & !context[f].in_sync))
  ==>
  begin
    clear_input();
    input.valid := true;
    input.config := true;
    input.flow := f;
    input.op := op;
    input.distance := (d = 3) ? SEQ_MOD - 1 : d;
    input.abort := false;
    messages_left := messages_left - 1;
  end;
end;

-- TCP CHECK
rule "check segment"
  input.valid & !input.config & !input.checked
==>
var f: flow_t; r: seq_t;
begin
  f := input.flow;
  input.checked := true;
  if !context[f].installed then
    start_pass(1, input.length, false);
  elsif context[f].in_sync then
    if input.offset = 0 then
      input.mode := PARSE;
    else
      if has_open_record(f) then
        input.abort := true;
        input.abort_reason := 1;
      end;
      go_out_of_sync(f, input.abort);
      start_pass(0, input.length, false);
    end;
  elsif !context[f].pending then
    start_pass(0, input.length, false);
  else
    r := (context[f].distance + SEQ_MOD - input.offset) % SEQ_MOD;
    if behind(r) then
      context[f].pending := false;
      undefine context[f].distance;
      start_pass(2, input.length, false);
    elsif r >= input.length then
      context[f].distance := r - input.length;
      start_pass(0, input.length, false);
    elsif r = 0 then
      -- re-arm point at the segment's first byte: no pass-through unit
      rearm_now(f);
      input.mode := PARSE;
    else
      context[f].pending := false;
      undefine context[f].distance;
      start_pass(0, r, true);
    end;
  end;
end;

-- ABORT WORD
rule "send abort word"
  input.valid & input.abort
  & staging_space(context[input.flow].lane) & tag_space()
==>
var f: flow_t; k: lane_t; w: word_t; t: tag_t; s: serial_t;
begin
  f := input.flow;
  k := context[f].lane;
  allocate_unit(RECORD_KIND, input.abort_reason, k, context[f].sent, f, ABORT_COMPLETION = 2, t, s);
  new_word(w, f);
  w.eor := true;
  w.abort := true;
  w.bytes := 0;
  w.tag := t;
  w.serial := s;
  push_word(k, w);
  if context[f].in_sync then
    clear_boundary(f);
  else
    go_out_of_sync(f, false);
  end;
  input.abort := false;
  undefine input.abort_reason;
end;

-- PASS-THROUGH UNITS
ruleset k: lane_t do
  rule "steer pass-through unit"
    input.valid & !input.config & input.checked & !input.abort
    & input.mode = PASSING & input.pass_left > 0
    & (input.pass_sent = 0 | input.pass_lane = k)
    & staging_space(k) & (input.pass_left > 1 | tag_space())
  ==>
  var f: flow_t; w: word_t; t: tag_t; s: serial_t;
  begin
    f := input.flow;
    new_word(w, f);
    w.raw := true;
    if input.pass_sent = 0 then
      w.sor := true;
      w.rec := 0;
      input.pass_lane := k;
    end;
    input.pass_sent := input.pass_sent + 1;
    input.pass_left := input.pass_left - 1;
    input.left := input.left - 1;
    if input.pass_left = 0 then
      allocate_unit(PASS_KIND, input.pass_reason, k, input.pass_sent, f, false, t, s);
      w.eor := true;
      w.tag := t;
      w.serial := s;
      if input.rearm_at_end then
        rearm_now(f);
        input.mode := PARSE;
      end;
      clear_pass();
    end;
    push_word(k, w);
    if input.left = 0 then
      clear_input();
    end;
  end;
end;

-- RECORD PARSING
-- A record is two header units and zero or one body unit. A bad type or
-- version shows in the first header unit, a bad length in the second.
rule "bad header"
  input.valid & !input.config & input.checked & !input.abort
  & input.mode = PARSE & input.left > 0 & context[input.flow].boundary != BODY
==>
var f: flow_t;
begin
  f := input.flow;
  if context[f].boundary = HEADER1 then
    -- the header opened a record in an earlier unit, so it is aborted first
    input.abort := true;
    input.abort_reason := 2;
  end;
  go_out_of_sync(f, input.abort);
  start_pass(3, input.left, false);
end;

-- choice at the second header unit: 0 no body, 1 one body unit
ruleset k: lane_t; c: choice_t do
  rule "steer record unit"
    input.valid & !input.config & input.checked & !input.abort
    & input.mode = PARSE & input.left > 0
    & (context[input.flow].boundary != HEADER0 -> k = context[input.flow].lane)
    & (context[input.flow].boundary != HEADER1 -> c = 0)
    & staging_space(k)
    & ((context[input.flow].boundary = HEADER1 & c = 0)
       | context[input.flow].boundary = BODY -> tag_space())
  ==>
  var f: flow_t; w: word_t; t: tag_t; s: serial_t;
  begin
    f := input.flow;
    new_word(w, f);
    switch context[f].boundary
    case HEADER0:
      w.sor := true;
      w.rec := context[f].rec;
      context[f].rec := (context[f].rec + 1) % REC_MOD;
      context[f].boundary := HEADER1;
      context[f].lane := k;
      context[f].sent := 1;
    case HEADER1:
      if c = 0 then
        allocate_unit(RECORD_KIND, 0, k, 2, f, false, t, s);
        w.eor := true;
        w.tag := t;
        w.serial := s;
        w.declared := 2;
        clear_boundary(f);
      else
        context[f].boundary := BODY;
        context[f].sent := 2;
      end;
    case BODY:
      allocate_unit(RECORD_KIND, 0, k, context[f].sent + 1, f, false, t, s);
      w.eor := true;
      w.tag := t;
      w.serial := s;
      w.declared := 3;
      clear_boundary(f);
    end;
    push_word(k, w);
    input.left := input.left - 1;
    if input.left = 0 then
      clear_input();
    end;
  end;
end;

-- CONFIGURATION
rule "configuration operation"
  input.valid & input.config & !input.abort & tag_space()
==>
var f: flow_t; result: result_t; t: tag_t; s: serial_t;
begin
  f := input.flow;
  if input.op = RETIRE & has_open_record(f) then
    -- the abort word goes first, the response after it
    input.abort := true;
    input.abort_reason := 3;
  else
    switch input.op
    case INSTALL:
      if context[f].installed then
        result := 1;
      else
        context[f].installed := true;
        context[f].in_sync := true;
        context[f].pending := false;
        undefine context[f].distance;
        context[f].rec := INSTALL_REC;
        clear_boundary(f);
        result := 0;
      end;
    case RETIRE:
      if !context[f].installed then
        result := 2;
      else
        undefine context[f];
        context[f].installed := false;
        result := 0;
      end;
    case REARM:
      if !context[f].installed then
        result := 2;
      elsif context[f].in_sync | behind(input.distance) then
        result := 1;
      else
        context[f].pending := true;
        context[f].distance := input.distance;
        result := 0;
      end;
    end;
    allocate(CONFIG_KIND, result, f, true, t, s);
    slot[t].op := input.op;
    clear_input();
  end;
end;

-- LANES
-- lane side of one word
procedure lane_word(k: lane_t; w: word_t);
var f: flow_t;
begin
  f := w.flow;
  assert (w.bytes = 0) = w.abort "lane_bytes is 0 exactly on abort words";
  assert w.abort -> w.eor "abort without lane_eor";
  if w.sor then
    assert !lane_open[k][f].open "second open record of one flow on a lane";
    lane_open[k][f].open := true;
    lane_open[k][f].raw := w.raw;
    lane_open[k][f].rec := w.rec;
    lane_open[k][f].bytes := w.bytes;
  else
    assert lane_open[k][f].open "word for a record that is not open on this lane";
    assert lane_open[k][f].raw = w.raw "lane_raw changed inside a unit";
    lane_open[k][f].bytes := lane_open[k][f].bytes + w.bytes;
  end;
  if w.abort then
    assert !lane_open[k][f].raw "abort word for a pass-through unit";
  end;
  if w.eor then
    assert !held[w.serial].valid "lane holds two completions of one allocation";
    if !(w.abort & ABORT_COMPLETION = 1) then
      held[w.serial].valid := true;
      held[w.serial].tag := w.tag;
      held[w.serial].lane := k;
      held[w.serial].serial := w.serial;
      held[w.serial].bytes := lane_open[k][f].bytes;
      held[w.serial].rec := lane_open[k][f].rec;
      if w.abort | w.raw then
        undefine held[w.serial].declared;
      else
        held[w.serial].declared := w.declared;
      end;
    end;
    undefine lane_open[k][f];
    lane_open[k][f].open := false;
  end;
end;

ruleset k: lane_t do
  rule "lane takes word"
    staging[k].count > 0 & (phase = RUNNING | (phase = FLUSHING & !FLUSH_HOLDS_LANES))
  ==>
  var w: word_t;
  begin
    w := staging[k].word[0];
    pop_word(k);
    -- a lane drops whatever it takes while lane_flush is high
    if phase = RUNNING then
      lane_word(k, w);
    end;
  end;

  -- TRACKER
  -- A lane returns its completions in any order and may hold them. The
  -- completion FIFO is folded into this step because the tracker takes
  -- completions in any order across lanes as well.
  ruleset s: serial_t do
    rule "completion taken"
      held[s].valid & held[s].lane = k & phase != IN_RESET
    ==>
    var t: tag_t;
    begin
      t := held[s].tag;
      if slot[t].state = OUTSTANDING & slot[t].kind != CONFIG_KIND & slot[t].lane = k then
        assert slot[t].serial = s "completion of an earlier record released the tag's new owner";
        slot[t].state := DONE;
        slot[t].seen := held[s];
      else
        dropped := true;
      end;
      undefine held[s];
      held[s].valid := false;
    end;
  end;
end;

-- RELEASE
-- desc_ready low is the rule not firing, and the slot stays taken until then
rule "descriptor taken"
  in_flight() > 0 & slot[released % TAGS].state = DONE & phase != IN_RESET
==>
var t: tag_t; f: flow_t;
begin
  t := released % TAGS;
  f := slot[t].flow;
  assert slot[t].serial = released "descriptor out of allocation order";
  switch slot[t].kind
  case CONFIG_KIND:
    switch slot[t].op
    case INSTALL:
      assert (slot[t].reason = 0) = (observer[f].state = NOT_INSTALLED) "install result";
      if slot[t].reason = 0 then
        observer[f].state := IN_SYNC;
        observer[f].rec := INSTALL_REC;
        observer[f].pending := false;
      end;
    case RETIRE:
      assert (slot[t].reason = 2) = (observer[f].state = NOT_INSTALLED) "retire result";
      undefine observer[f];
      observer[f].state := NOT_INSTALLED;
    case REARM:
      assert (slot[t].reason = 2) = (observer[f].state = NOT_INSTALLED) "re-arm result";
      assert observer[f].state = IN_SYNC -> slot[t].reason = 1 "re-arm accepted in sync";
      if slot[t].reason = 0 then
        observer[f].pending := true;
      end;
    end;
  case RECORD_KIND:
    if ABORT_COMPLETION != 2 | slot[t].reason = 0 then
      assert slot[t].length = slot[t].seen.bytes "descriptor length differs from bytes on the lane";
    end;
    if slot[t].reason = 0 then
      assert slot[t].seen.bytes = slot[t].seen.declared "complete record length differs from its header";
    end;
    if ABORT_COMPLETION != 2 | slot[t].reason = 0 then
      if observer[f].state = IN_SYNC then
        assert slot[t].seen.rec = observer[f].rec "record sequence out of order";
      elsif observer[f].state = OUT_OF_SYNC & observer[f].pending then
        assert slot[t].seen.rec = REARM_REC "record sequence after re-arm";
      else
        error "record of a flow that is not in sync and has no re-arm";
      end;
      observer[f].rec := (slot[t].seen.rec + 1) % REC_MOD;
    end;
    observer[f].state := (slot[t].reason = 1 | slot[t].reason = 2) ? OUT_OF_SYNC : IN_SYNC;
    observer[f].pending := false;
  case PASS_KIND:
    assert slot[t].length = slot[t].seen.bytes "pass-through length differs from bytes on the lane";
    if slot[t].reason = 1 then
      assert observer[f].state = NOT_INSTALLED "pass-through reason 1 for an installed flow";
    else
      assert observer[f].state != NOT_INSTALLED "pass-through reason for a flow not installed";
      if slot[t].reason = 2 then
        assert observer[f].pending "re-arm passed without a re-arm";
        observer[f].pending := false;
      end;
      observer[f].state := OUT_OF_SYNC;
      undefine observer[f].rec;
    end;
  end;
  undefine slot[t];
  slot[t].state := FREE;
  released := (released + 1) % (2*TAGS);
end;

-- RESET
rule "reset"
  phase = RUNNING & resets_left > 0
==>
begin
  resets_left := 0;
  phase := IN_RESET;
  -- lane_flush rises with the reset, so lanes drop open records and held completions
  reset_all();
end;

rule "reset released"
  phase = IN_RESET
==>
begin
  phase := FLUSHING;
end;

rule "flush ends"
  phase = FLUSHING
==>
begin
  phase := RUNNING;
end;

-- QUIET
function drained(): boolean;
begin
  return phase = RUNNING & !input.valid & in_flight() = 0
    & (forall k: lane_t do staging[k].count = 0 end)
    & (forall s: serial_t do !held[s].valid end);
end;

rule "idle"
  drained() & messages_left = 0
==>
begin
end;

-- PROPERTIES
invariant "completion for a tag that is not outstanding"
  ABORT_COMPLETION = 2 | !dropped;

invariant "a held completion is owned by its slot"
  forall s: serial_t do
    held[s].valid & ABORT_COMPLETION != 2 ->
      (slot[held[s].tag].state = OUTSTANDING & slot[held[s].tag].lane = held[s].lane
       & slot[held[s].tag].serial = s)
  end;
