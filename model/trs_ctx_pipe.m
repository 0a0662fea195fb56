-- SIZE
const
  FLOWS: 3;              -- flows 0 and 2 share bank 0, flow 1 is in bank 1
  BANKS: 2;
  MOD: 4;                -- width of the abstract counters
  SEGMENTS: 4;           -- segments and configuration packets in one run

-- SWITCHES
  -- cycles a landed write stays a forwarding source (3 covers every read issued before it)
  LANDED_WINDOW: 3;
  -- a full write buffer takes the bank and holds the read behind it
  WRITE_STALL: true;
  -- a configuration packet sets the expected sequence at the TCP check stage
  CONFIG_SEQUENCE_AT_CHECK: true;
  -- the input offers only back-to-back two-beat (64-byte) segments
  FULL_RATE_ONLY: false;
  -- A beat with more than two header starts keeps the loop for extra cycles.
  -- 0: those cycles freeze the whole context pipeline, the write buffers and
  --    the landed writes, which is a step in which nothing changes
  -- 1: only the stages behind the loop hold, the rest goes on
  LOOP_STALL: 0;
  LOOP_STALLS: 2;        -- extra loop cycles per run when LOOP_STALL = 1

type
  flow_t: 0..FLOWS-1;
  bank_t: 0..BANKS-1;
  count_t: 0..MOD-1;
  stage_t: 1..7;         -- 1 input, 2 bank address, 3 SRAM read, 4 SRAM output, 5 TCP check, 6 loop, 7 steer

  -- abstract context: each field moves on with every update, so a stale copy differs
  context_t: record
    expected: count_t;   -- merged at the TCP check, +1 per segment
    boundary: count_t;   -- merged at the loop input, +1 per beat
    lane: 0..1;          -- merged at steer, flips per segment
    sequence: count_t;   -- merged at steer, +1 per beat
  end;

  entry_t: record
    valid: boolean;
    flow: flow_t;
    first: boolean;      -- seg_sop: this beat reads the bank
    last: boolean;       -- seg_eop: this beat writes the context back
    config: boolean;
    context: context_t;  -- working copy, valid from the read on
    reference: context_t;-- ghost: the context before this beat, one segment at a time
  end;

  write_t: record
    valid: boolean;
    flow: flow_t;
    context: context_t;
  end;

var
  pipe: array [stage_t] of entry_t;
  buffer: array [bank_t] of write_t;
  landed: array [bank_t] of array [0..2] of write_t;
  bank: array [flow_t] of context_t;       -- each flow has its own address in its bank
  reference: array [flow_t] of context_t;  -- ghost: sequential result so far
  segments_left: 0..SEGMENTS;
  second_beat: boolean;                    -- the next beat is the second of a two-beat segment
  second_flow: flow_t;
  loop_stalls_left: 0..LOOP_STALLS;
  running: array [5..7] of write_t;        -- context of the segment's previous beat after each merge stage

-- FUNCTIONS
function bank_of(f: flow_t): bank_t;
begin
  return f % BANKS;
end;

function reads(e: entry_t): boolean;
begin
  return e.valid & e.first;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

function next_context(c: context_t; first: boolean; config: boolean): context_t;
var n: context_t;
begin
  if config then
    n.expected := 0;
    n.boundary := 0;
    n.lane := 0;
    n.sequence := 0;
  else
    n := c;
    if first then
      n.expected := (c.expected + 1) % MOD;
      n.lane := 1 - c.lane;
    end;
    n.boundary := (c.boundary + 1) % MOD;
    n.sequence := (c.sequence + 1) % MOD;
  end;
  return n;
end;

-- the read in the address flop waits while its bank's full buffer must write
function stall(): boolean;
var b: bank_t;
begin
  if !WRITE_STALL | !reads(pipe[2]) then
    return false;
  end;
  b := bank_of(pipe[2].flow);
  return buffer[b].valid & pipe[7].valid & pipe[7].last & bank_of(pipe[7].flow) = b;
end;

procedure keep_running(s: 5..7; e: entry_t);
begin
  if e.valid then
    clear_write(running[s]);
    if !e.last then
      running[s].valid := true;
      running[s].flow := e.flow;
      running[s].context := e.context;
    end;
  end;
end;

-- FORWARDING
-- Youngest older source of flow f for a consumer in stage p-1: the stages
-- from p to steer, the bank's write buffer, then the landed writes.
procedure source(f: flow_t; p: stage_t; var found: boolean; var c: context_t);
var b: bank_t;
begin
  found := false;
  undefine c;
  b := bank_of(f);
  for q: stage_t do
    if !found & q >= p & pipe[q].valid & pipe[q].flow = f then
      found := true;
      c := pipe[q].context;
    end;
  end;
  if !found & buffer[b].valid & buffer[b].flow = f then
    found := true;
    c := buffer[b].context;
  end;
  for i: 0..2 do
    if !found & i < LANDED_WINDOW & landed[b][i].valid & landed[b][i].flow = f then
      found := true;
      c := landed[b][i].context;
    end;
  end;
end;

-- CLOCK
-- One rule is one core clock edge. The input offers nothing (0), a one-beat
-- segment (1), a two-beat segment (2) or a configuration packet (3). With
-- extra = 1 the beat in the loop takes another cycle.
ruleset f: flow_t; offer: 0..3; extra: 0..1 do
  rule "clock"
    (extra = 0 & offer = 0 & f = 0
     & (!FULL_RATE_ONLY | second_beat | segments_left = 0 | stall()))
    | (extra = 0 & offer != 0 & segments_left > 0 & !second_beat & !stall()
       & (!FULL_RATE_ONLY | offer = 2))
    | (extra = 1 & offer = 0 & f = 0 & LOOP_STALL = 1 & loop_stalls_left > 0
       & pipe[5].valid)
  ==>
  var
    found: boolean;
    c: context_t;
    checked: entry_t;
    looped: entry_t;
    steered: entry_t;
    read: array [bank_t] of boolean;
    write: array [bank_t] of boolean;
    held: boolean;
    incoming: entry_t;
    b: bank_t;
  begin
    held := stall() | extra = 1;
    assert !(FULL_RATE_ONLY & held) "write stall with 64-byte segments at full rate";

    -- TCP check: expected sequence merged
    checked := pipe[4];
    if checked.valid & extra = 0 then
      if checked.first then
        source(checked.flow, 5, found, c);
        if found then
          checked.context.expected := c.expected;
        end;
      else
        assert running[5].valid & running[5].flow = checked.flow "beat without its segment";
        checked.context.expected := running[5].context.expected;
      end;
      if !checked.config then
        assert checked.context.expected = checked.reference.expected
          "stale expected sequence at the TCP check";
      end;
      if checked.first & !checked.config then
        checked.context.expected := (checked.context.expected + 1) % MOD;
      end;
      if checked.config & CONFIG_SEQUENCE_AT_CHECK then
        checked.context.expected := 0;
      end;
    end;

    -- loop: boundary state merged at its input, configuration takes effect
    looped := pipe[5];
    if looped.valid & extra = 0 then
      if looped.first then
        source(looped.flow, 6, found, c);
        if found then
          looped.context.boundary := c.boundary;
        end;
      else
        assert running[6].valid & running[6].flow = looped.flow "beat without its segment";
        looped.context.boundary := running[6].context.boundary;
      end;
      if !looped.config then
        assert looped.context.boundary = looped.reference.boundary
          "stale boundary state at the loop input";
        looped.context.boundary := (looped.context.boundary + 1) % MOD;
      else
        looped.context := next_context(looped.context, true, true);
      end;
    end;

    -- steer: lane and record sequence merged
    steered := pipe[6];
    if steered.valid & !steered.config then
      if steered.first then
        source(steered.flow, 7, found, c);
        if found then
          steered.context.lane := c.lane;
          steered.context.sequence := c.sequence;
        end;
      else
        assert running[7].valid & running[7].flow = steered.flow "beat without its segment";
        steered.context.lane := running[7].context.lane;
        steered.context.sequence := running[7].context.sequence;
      end;
      assert steered.context.lane = steered.reference.lane
        "stale lane at steer";
      assert steered.context.sequence = steered.reference.sequence
        "stale record sequence at steer";
      if steered.first then
        steered.context.lane := 1 - steered.context.lane;
      end;
      steered.context.sequence := (steered.context.sequence + 1) % MOD;
    end;

    -- banks: a read wins, a waiting write goes when its bank is free
    for k: bank_t do
      read[k] := reads(pipe[2]) & !held & bank_of(pipe[2].flow) = k;
      write[k] := buffer[k].valid & !read[k];
    end;

    -- the read samples the bank before this edge's writes (never the same bank)
    incoming := pipe[2];
    if reads(incoming) & !held then
      incoming.context := bank[incoming.flow];
    end;

    for k: bank_t do
      for i: 0..1 do
        landed[k][2-i] := landed[k][1-i];
      end;
      clear_write(landed[k][0]);
      for i: 0..2 do
        if i >= LANDED_WINDOW then
          clear_write(landed[k][i]);
        end;
      end;
      if write[k] then
        bank[buffer[k].flow] := buffer[k].context;
        landed[k][0] := buffer[k];
        clear_write(buffer[k]);
      end;
    end;

    -- write back from steer
    if pipe[7].valid & pipe[7].last then
      b := bank_of(pipe[7].flow);
      assert !buffer[b].valid "write buffer overflow: a second write reached a blocked buffer";
      buffer[b].valid := true;
      buffer[b].flow := pipe[7].flow;
      buffer[b].context := pipe[7].context;
    end;

    -- segment state for the next beat
    keep_running(7, steered);
    if extra = 0 then
      keep_running(5, checked);
      keep_running(6, looped);
    end;

    -- shift
    pipe[7] := steered;
    if extra = 1 then
      -- stages 1 to 5 hold, the SRAM output included
      clear_entry(pipe[6]);
      loop_stalls_left := loop_stalls_left - 1;
      return;
    end;
    pipe[6] := looped;
    pipe[5] := checked;
    pipe[4] := pipe[3];
    if held then
      clear_entry(pipe[3]);
    else
      pipe[3] := incoming;
      pipe[2] := pipe[1];
      clear_entry(pipe[1]);
      if second_beat then
        pipe[1].valid := true;
        pipe[1].flow := second_flow;
        pipe[1].first := false;
        pipe[1].last := true;
        pipe[1].config := false;
        second_beat := false;
        undefine second_flow;
      elsif offer != 0 then
        pipe[1].valid := true;
        pipe[1].flow := f;
        pipe[1].first := true;
        pipe[1].last := offer != 2;
        pipe[1].config := offer = 3;
        segments_left := segments_left - 1;
        if offer = 2 then
          second_beat := true;
          second_flow := f;
        end;
      end;
      if pipe[1].valid then
        pipe[1].reference := reference[pipe[1].flow];
        reference[pipe[1].flow] := next_context(reference[pipe[1].flow], pipe[1].first, pipe[1].config);
      end;
    end;
  end;
end;

-- START
startstate "start"
begin
  for s: stage_t do
    clear_entry(pipe[s]);
  end;
  for k: bank_t do
    clear_write(buffer[k]);
    for i: 0..2 do
      clear_write(landed[k][i]);
    end;
  end;
  for f: flow_t do
    bank[f].expected := 0;
    bank[f].boundary := 0;
    bank[f].lane := 0;
    bank[f].sequence := 0;
    reference[f] := bank[f];
  end;
  segments_left := SEGMENTS;
  second_beat := false;
  undefine second_flow;
  loop_stalls_left := LOOP_STALL = 1 ? LOOP_STALLS : 0;
  for s: 5..7 do
    clear_write(running[s]);
  end;
end;

-- PROPERTIES
invariant "bank holds the sequential context once a flow is idle"
  forall f: flow_t do
    ((forall s: stage_t do !(pipe[s].valid & pipe[s].flow = f) end)
     & !(buffer[bank_of(f)].valid & buffer[bank_of(f)].flow = f)
     & !(second_beat & second_flow = f))
    -> bank[f] = reference[f]
  end;
