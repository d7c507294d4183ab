-- Ilminster-RFE message model
-- Cut down to finish within five minutes: write B has one beat, each port
-- buffer and each replica input holds one beat, each ack stream one ack in
-- flight, and the generation has one bit.

const
  PORTS: 3;
  CONTEXTS: 2;
  QUORUM: 2;
  BEATS: 2;
  B_BEATS: 1;
  BUFFER_BEATS: 1;
  REPLICA_DESCRIPTORS: 1;
  REPLICA_BEATS: 1;
  ACK_SLOTS: 1;
  WRITE_A: 0;
  WRITE_B: 1;
  WRITES: 2;

  -- Protocol rules that the fault runs switch off one at a time
  CHECK_GENERATION: true;
  FREE_AFTER_ACCEPT: true;
  PERMANENT_BEAT_MASK: true;
  RECHECK_PORT_AT_C3: true;
  FREE_AFTER_BEATS: true;

type
  Port: scalarset(PORTS);
  Context: scalarset(CONTEXTS);
  Write: 0..WRITES-1;
  HostPosition: 0..WRITES;
  Generation: 0..1;
  BeatIndex: 0..BEATS-1;
  BeatCount: 0..BEATS;
  PortCount: 0..PORTS;
  PortMask: array [Port] of boolean;
  Status: enum { STATUS_SUCCESS, STATUS_WRITE_FAULT, STATUS_INVALID_NAMESPACE };
  CompletionState: enum { CPL_NONE, CPL_DUE, CPL_QUEUED, CPL_ACCEPTED };
  RetireState: enum { RETIRE_NONE, RETIRE_ASKED, RETIRE_DONE };

  Descriptor: record
    context: Context;
    generation: Generation;
    write: Write;
  end;

  Beat: record
    write: Write;
    index: BeatIndex;
    last: boolean;
  end;

  -- The write field of an ack is a ghost used only by the checks
  Ack: record
    context: Context;
    generation: Generation;
    success: boolean;
    write: Write;
  end;

  FanoutEntry: record
    write: Write;
    beat_mask: PortMask;
    beats_left: BeatCount;
    tracked: boolean;
    context: Context;
  end;

  EgressPort: record
    up: boolean;
    desc_count: 0..1;
    desc: Descriptor;
    beat_count: 0..BUFFER_BEATS;
    beats: array [0..BUFFER_BEATS-1] of Beat;
  end;

  Replica: record
    desc_count: 0..REPLICA_DESCRIPTORS;
    descs: array [0..REPLICA_DESCRIPTORS-1] of Descriptor;
    received: BeatCount;
    beat_count: 0..REPLICA_BEATS;
    beats: array [0..REPLICA_BEATS-1] of Beat;
    pending: array [Write] of boolean;
    pending_desc: array [Write] of Descriptor;
    applied: array [Write] of boolean;
    ack_count: 0..ACK_SLOTS;
    acks: array [0..ACK_SLOTS-1] of Ack;
  end;

  ContextEntry: record
    busy: boolean;
    generation: Generation;
    write: Write;
    live: PortMask;
    answered: PortMask;
    success: PortMask;
    armed: boolean;
    completion: CompletionState;
    status: Status;
    completion_for: Write;
    retire: RetireState;
  end;

var
  host_next: HostPosition;
  staged: boolean;
  staged_context: Context;
  staged_mask: PortMask;

  order_valid: boolean;
  order_context: Context;

  contexts: array [Context] of ContextEntry;

  fanout_count: 0..WRITES;
  fanout: array [0..WRITES-1] of FanoutEntry;

  ports: array [Port] of EgressPort;
  replicas: array [Port] of Replica;

  cpl_valid: boolean;
  cpl_command: Write;
  cpl_for: Write;
  cpl_status: Status;
  cpl_has_context: boolean;
  cpl_context: Context;

  completions: array [Write] of 0..1;

-- Counting helpers

function live_count(mask: PortMask): PortCount;
var count: PortCount;
begin
  count := 0;
  for p: Port do
    if mask[p] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function success_count(c: Context): PortCount;
var count: PortCount;
begin
  count := 0;
  for p: Port do
    if contexts[c].success[p] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function waiting_count(c: Context): PortCount;
var count: PortCount;
begin
  count := 0;
  for p: Port do
    if contexts[c].live[p] & !contexts[c].answered[p] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function applied_count(w: Write): PortCount;
var count: PortCount;
begin
  count := 0;
  for p: Port do
    if replicas[p].applied[w] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function write_beats(w: Write): BeatCount;
begin
  if w = WRITE_B then
    return B_BEATS;
  else
    return BEATS;
  endif;
end;

function beat_target(p: Port; e: FanoutEntry): boolean;
begin
  if PERMANENT_BEAT_MASK then
    return e.beat_mask[p];
  else
    return e.beat_mask[p] & ports[p].up;
  endif;
end;

-- Completion and retire decisions of the ack collector

procedure evaluate(c: Context);
begin
  if contexts[c].completion = CPL_NONE then
    if success_count(c) >= QUORUM then
      assert applied_count(contexts[c].write) >= QUORUM "success completion before its quorum applied the write";
      contexts[c].completion := CPL_DUE;
      contexts[c].status := STATUS_SUCCESS;
      contexts[c].completion_for := contexts[c].write;
    elsif success_count(c) + waiting_count(c) < QUORUM then
      contexts[c].completion := CPL_DUE;
      if live_count(contexts[c].live) = 0 then
        contexts[c].status := STATUS_INVALID_NAMESPACE;
      else
        contexts[c].status := STATUS_WRITE_FAULT;
      endif;
      contexts[c].completion_for := contexts[c].write;
    endif;
  endif;

  if contexts[c].retire = RETIRE_NONE & waiting_count(c) = 0 then
    contexts[c].retire := RETIRE_ASKED;
  endif;
end;

-- Fence of one port

procedure fence(p: Port);
begin
  ports[p].up := false;

  -- Flush the queue and buffer
  ports[p].desc_count := 0;
  undefine ports[p].desc;
  ports[p].beat_count := 0;
  undefine ports[p].beats;

  -- Take the port out of every issued write
  if PERMANENT_BEAT_MASK then
    for i: 0..WRITES-1 do
      if i < fanout_count then
        fanout[i].beat_mask[p] := false;
      endif;
    endfor;
  endif;

  -- Count the port as failed where it has not answered
  for c: Context do
    if contexts[c].busy then
      if contexts[c].live[p] & !contexts[c].answered[p] then
        contexts[c].answered[p] := true;
      endif;
      evaluate(c);
    endif;
  endfor;
end;

procedure pop_fanout();
begin
  if fanout_count = 2 then
    fanout[0] := fanout[1];
  endif;
  undefine fanout[fanout_count - 1];
  fanout_count := fanout_count - 1;
end;

startstate "reset"
begin
  host_next := WRITE_A;
  staged := false;
  undefine staged_context;
  undefine staged_mask;
  order_valid := false;
  undefine order_context;

  for c: Context do
    undefine contexts[c];
    contexts[c].busy := false;
    contexts[c].generation := 0;
  endfor;

  fanout_count := 0;
  undefine fanout;

  for p: Port do
    undefine ports[p];
    ports[p].up := true;
    ports[p].desc_count := 0;
    ports[p].beat_count := 0;

    undefine replicas[p];
    replicas[p].desc_count := 0;
    replicas[p].received := 0;
    replicas[p].beat_count := 0;
    replicas[p].ack_count := 0;
    for w: Write do
      replicas[p].pending[w] := false;
      replicas[p].applied[w] := false;
    endfor;
  endfor;

  cpl_valid := false;
  undefine cpl_command;
  undefine cpl_for;
  undefine cpl_status;
  cpl_has_context := false;
  undefine cpl_context;

  for w: Write do
    completions[w] := 0;
  endfor;
end;

-- C2 for the head write: lookup, stall checks, allocate

ruleset c: Context do
  rule "C2 allocate"
    host_next < WRITES & !staged & !order_valid & !contexts[c].busy
    & forall p: Port do ports[p].up -> ports[p].desc_count = 0 endforall
    & (exists p: Port do ports[p].up endexists | !cpl_valid)
  ==>
  begin
    if exists p: Port do ports[p].up endexists then
      staged := true;
      staged_context := c;
      for p: Port do
        staged_mask[p] := ports[p].up;
      endfor;
    else
      -- Empty live mask: no context, beats dropped, completion at once
      cpl_valid := true;
      cpl_command := host_next;
      cpl_for := host_next;
      cpl_status := STATUS_INVALID_NAMESPACE;
      cpl_has_context := false;
      fanout[fanout_count].write := host_next;
      for p: Port do
        fanout[fanout_count].beat_mask[p] := false;
      endfor;
      fanout[fanout_count].beats_left := write_beats(host_next);
      fanout[fanout_count].tracked := false;
      fanout_count := fanout_count + 1;
      host_next := host_next + 1;
    endif;
  endrule;
endruleset;

-- C3 for the head write: insert, context word, push, issue

rule "C3 issue"
  staged
==>
var
  c: Context;
begin
  c := staged_context;
  assert !contexts[c].busy "context allocated twice";
  assert !order_valid "ordering entry already taken";

  contexts[c].busy := true;
  contexts[c].write := host_next;
  for p: Port do
    if RECHECK_PORT_AT_C3 then
      contexts[c].live[p] := staged_mask[p] & ports[p].up;
    else
      contexts[c].live[p] := staged_mask[p];
    endif;
    contexts[c].answered[p] := false;
    contexts[c].success[p] := false;
  endfor;
  contexts[c].armed := false;
  contexts[c].completion := CPL_NONE;
  contexts[c].retire := RETIRE_NONE;
  undefine contexts[c].status;
  undefine contexts[c].completion_for;

  order_valid := true;
  order_context := c;

  -- Push the egress descriptors
  for p: Port do
    if contexts[c].live[p] then
      assert ports[p].up "descriptor pushed to a fenced port";
      assert ports[p].desc_count = 0 "descriptor queue overflow";
      ports[p].desc.context := c;
      ports[p].desc.generation := contexts[c].generation;
      ports[p].desc.write := host_next;
      ports[p].desc_count := 1;
    endif;
  endfor;

  -- Hand the beats to the fan-out
  fanout[fanout_count].write := host_next;
  fanout[fanout_count].beat_mask := contexts[c].live;
  fanout[fanout_count].beats_left := write_beats(host_next);
  fanout[fanout_count].tracked := true;
  fanout[fanout_count].context := c;
  fanout_count := fanout_count + 1;

  evaluate(c);

  host_next := host_next + 1;
  staged := false;
  undefine staged_context;
  undefine staged_mask;
end;

-- One payload beat from the host into the port buffers

rule "fan-out beat"
  fanout_count > 0
  & forall p: Port do beat_target(p, fanout[0]) -> ports[p].beat_count < BUFFER_BEATS endforall
==>
var
  beat: Beat;
  c: Context;
begin
  beat.write := fanout[0].write;
  beat.index := write_beats(fanout[0].write) - fanout[0].beats_left;
  beat.last := fanout[0].beats_left = 1;
  for p: Port do
    if beat_target(p, fanout[0]) then
      assert ports[p].up "beat sent to a fenced port";
      ports[p].beats[ports[p].beat_count] := beat;
      ports[p].beat_count := ports[p].beat_count + 1;
    endif;
  endfor;
  fanout[0].beats_left := fanout[0].beats_left - 1;

  -- Arm the ack timer once the last beat is buffered
  if fanout[0].beats_left = 0 then
    if fanout[0].tracked then
      c := fanout[0].context;
      if contexts[c].busy then
        assert contexts[c].write = fanout[0].write "timer armed for a write whose beats are still to come";
        contexts[c].armed := true;
      endif;
    endif;
    pop_fanout();
  endif;
end;

-- Egress ports towards the replicas

ruleset p: Port do
  rule "send descriptor"
    ports[p].desc_count > 0 & replicas[p].desc_count < REPLICA_DESCRIPTORS
  ==>
  begin
    replicas[p].descs[replicas[p].desc_count] := ports[p].desc;
    replicas[p].desc_count := replicas[p].desc_count + 1;
    ports[p].desc_count := 0;
    undefine ports[p].desc;
  endrule;

  rule "send beat"
    ports[p].beat_count > 0 & replicas[p].beat_count < REPLICA_BEATS
  ==>
  begin
    replicas[p].beats[replicas[p].beat_count] := ports[p].beats[0];
    replicas[p].beat_count := replicas[p].beat_count + 1;
    for i: 0..BUFFER_BEATS-1 do
      if i + 1 < ports[p].beat_count then
        ports[p].beats[i] := ports[p].beats[i + 1];
      endif;
    endfor;
    undefine ports[p].beats[ports[p].beat_count - 1];
    ports[p].beat_count := ports[p].beat_count - 1;
  endrule;
endruleset;

-- Replica pairs the head descriptor with beats in order

ruleset p: Port do
  rule "replica takes beat"
    replicas[p].desc_count > 0 & replicas[p].beat_count > 0
  ==>
  var
    beat: Beat;
    desc: Descriptor;
  begin
    beat := replicas[p].beats[0];
    desc := replicas[p].descs[0];
    assert beat.write = desc.write "replica paired a beat with another write";
    assert beat.index = replicas[p].received "replica got a beat out of place";
    assert beat.last = (beat.index = write_beats(desc.write) - 1) "last flag on the wrong beat";

    for i: 0..REPLICA_BEATS-1 do
      if i + 1 < replicas[p].beat_count then
        replicas[p].beats[i] := replicas[p].beats[i + 1];
      endif;
    endfor;
    undefine replicas[p].beats[replicas[p].beat_count - 1];
    replicas[p].beat_count := replicas[p].beat_count - 1;
    replicas[p].received := replicas[p].received + 1;

    if beat.last then
      assert !replicas[p].pending[desc.write] "replica holds one write twice";
      replicas[p].pending[desc.write] := true;
      replicas[p].pending_desc[desc.write] := desc;
      replicas[p].received := 0;
      for i: 0..REPLICA_DESCRIPTORS-1 do
        if i + 1 < replicas[p].desc_count then
          replicas[p].descs[i] := replicas[p].descs[i + 1];
        endif;
      endfor;
      undefine replicas[p].descs[replicas[p].desc_count - 1];
      replicas[p].desc_count := replicas[p].desc_count - 1;
    endif;
  endrule;
endruleset;

-- Replica completes any outstanding write, in any order

ruleset p: Port; w: Write do
  rule "replica applies"
    replicas[p].pending[w] & replicas[p].ack_count < ACK_SLOTS
  ==>
  begin
    assert !replicas[p].applied[w] "write applied twice";
    assert !(w = WRITE_A & replicas[p].applied[WRITE_B]) "replica applied B before A";
    replicas[p].applied[w] := true;

    replicas[p].acks[replicas[p].ack_count].context := replicas[p].pending_desc[w].context;
    replicas[p].acks[replicas[p].ack_count].generation := replicas[p].pending_desc[w].generation;
    replicas[p].acks[replicas[p].ack_count].success := true;
    replicas[p].acks[replicas[p].ack_count].write := w;
    replicas[p].ack_count := replicas[p].ack_count + 1;
    replicas[p].pending[w] := false;
    undefine replicas[p].pending_desc[w];
  endrule;

  rule "replica fails"
    replicas[p].pending[w] & replicas[p].ack_count < ACK_SLOTS
  ==>
  begin
    replicas[p].acks[replicas[p].ack_count].context := replicas[p].pending_desc[w].context;
    replicas[p].acks[replicas[p].ack_count].generation := replicas[p].pending_desc[w].generation;
    replicas[p].acks[replicas[p].ack_count].success := false;
    replicas[p].acks[replicas[p].ack_count].write := w;
    replicas[p].ack_count := replicas[p].ack_count + 1;
    replicas[p].pending[w] := false;
    undefine replicas[p].pending_desc[w];
  endrule;
endruleset;

-- Ack collector takes the oldest ack of a port

ruleset p: Port do
  rule "ack arrives"
    replicas[p].ack_count > 0
  ==>
  var
    ack: Ack;
    c: Context;
  begin
    ack := replicas[p].acks[0];
    for i: 0..ACK_SLOTS-1 do
      if i + 1 < replicas[p].ack_count then
        replicas[p].acks[i] := replicas[p].acks[i + 1];
      endif;
    endfor;
    undefine replicas[p].acks[replicas[p].ack_count - 1];
    replicas[p].ack_count := replicas[p].ack_count - 1;

    c := ack.context;
    if ports[p].up
       & contexts[c].busy
       & (!CHECK_GENERATION | contexts[c].generation = ack.generation)
       & contexts[c].live[p]
       & !contexts[c].answered[p] then
      assert contexts[c].write = ack.write "ack credited to another write";
      contexts[c].answered[p] := true;
      if ack.success then
        contexts[c].success[p] := true;
        evaluate(c);
      else
        evaluate(c);
        fence(p);
      endif;
    endif;
  endrule;
endruleset;

-- Ordering entry cleared by the retire

ruleset c: Context do
  rule "retire done"
    contexts[c].busy & contexts[c].retire = RETIRE_ASKED
  ==>
  begin
    assert order_valid & order_context = c "retire of an entry this context does not own";
    order_valid := false;
    undefine order_context;
    contexts[c].retire := RETIRE_DONE;
  endrule;
endruleset;

-- Completion queue, one entry

ruleset c: Context do
  rule "queue completion"
    contexts[c].busy & contexts[c].completion = CPL_DUE & !cpl_valid
  ==>
  begin
    cpl_valid := true;
    cpl_command := contexts[c].write;
    cpl_for := contexts[c].completion_for;
    cpl_status := contexts[c].status;
    cpl_has_context := true;
    cpl_context := c;
    contexts[c].completion := CPL_QUEUED;
  endrule;
endruleset;

rule "host accepts completion"
  cpl_valid
==>
begin
  assert cpl_command = cpl_for "completion carries another command ID";
  assert completions[cpl_for] = 0 "second completion for one write";
  completions[cpl_for] := 1;
  if cpl_has_context then
    if FREE_AFTER_ACCEPT then
      assert contexts[cpl_context].busy & contexts[cpl_context].completion = CPL_QUEUED "completion for a context that is not waiting";
    endif;
    if contexts[cpl_context].busy & contexts[cpl_context].completion = CPL_QUEUED then
      contexts[cpl_context].completion := CPL_ACCEPTED;
    endif;
  endif;
  cpl_valid := false;
  undefine cpl_command;
  undefine cpl_for;
  undefine cpl_status;
  cpl_has_context := false;
  undefine cpl_context;
end;

-- Free list

ruleset c: Context do
  rule "free context"
    contexts[c].busy & contexts[c].retire = RETIRE_DONE
    & (contexts[c].completion = CPL_ACCEPTED | !FREE_AFTER_ACCEPT)
    & (contexts[c].armed | !FREE_AFTER_BEATS)
  ==>
  var
    generation: Generation;
  begin
    generation := (contexts[c].generation + 1) % 2;
    undefine contexts[c];
    contexts[c].busy := false;
    contexts[c].generation := generation;
  endrule;
endruleset;

-- Fences and bring-up

ruleset c: Context do
  rule "ack timeout"
    contexts[c].busy & contexts[c].armed & waiting_count(c) > 0
  ==>
  begin
    for p: Port do
      if contexts[c].live[p] & !contexts[c].answered[p] then
        assert ports[p].up "timeout on a port that is already down";
        fence(p);
      endif;
    endfor;
  endrule;
endruleset;

ruleset p: Port do
  -- Other traffic can fence a port at any time (its own timeout, a
  -- blocked port or an error ack), so this rule covers every cause.
  rule "fence"
    ports[p].up
  ==>
  begin
    fence(p);
  endrule;

  -- Software resynchronises the replica before the port comes up, so
  -- nothing sent before the fence stays in its input. Late acks stay.
  rule "bring-up"
    !ports[p].up
  ==>
  begin
    ports[p].up := true;
    replicas[p].desc_count := 0;
    undefine replicas[p].descs;
    replicas[p].received := 0;
    replicas[p].beat_count := 0;
    undefine replicas[p].beats;
    for w: Write do
      replicas[p].pending[w] := false;
      undefine replicas[p].pending_desc[w];
    endfor;
  endrule;
endruleset;

-- Quiet end state

rule "finished"
  host_next = WRITES & !staged & fanout_count = 0 & !cpl_valid
  & forall c: Context do !contexts[c].busy endforall
==>
begin
end;

invariant "one context per write"
  forall c1: Context do forall c2: Context do
    (c1 != c2 & contexts[c1].busy & contexts[c2].busy) -> contexts[c1].write != contexts[c2].write
  endforall endforall;

invariant "ordering entry owned by a live context"
  order_valid -> (contexts[order_context].busy & contexts[order_context].retire != RETIRE_DONE);

invariant "write in flight holds the ordering entry"
  forall c: Context do
    (contexts[c].busy & contexts[c].retire = RETIRE_NONE) -> (order_valid & order_context = c)
  endforall;

invariant "no completion before a write is issued"
  forall w: Write do completions[w] = 1 -> w < host_next endforall;

invariant "every write completes once at the end"
  (host_next = WRITES & !staged & fanout_count = 0 & !cpl_valid
   & forall c: Context do !contexts[c].busy endforall)
  -> forall w: Write do completions[w] = 1 endforall;

liveness "every write completes"
  forall w: Write do completions[w] = 1 endforall;

-- Cases the run must reach

cover "B waits behind A"
  host_next = WRITE_B & !staged & order_valid;

cover "B reuses the context of A"
  exists c: Context do contexts[c].busy & contexts[c].write = WRITE_B & contexts[c].generation = 1 endexists;

cover "late ack meets a reused context"
  exists p: Port do
    replicas[p].ack_count > 0
    & contexts[replicas[p].acks[0].context].busy
    & contexts[replicas[p].acks[0].context].generation != replicas[p].acks[0].generation
  endexists;

cover "fence in the middle of a write"
  fanout_count > 0 & fanout[0].tracked & contexts[fanout[0].context].busy
  & fanout[0].beats_left < write_beats(fanout[0].write) & fanout[0].beats_left > 0
  & exists p: Port do contexts[fanout[0].context].live[p] & !fanout[0].beat_mask[p] endexists;

cover "fence between C2 and C3"
  staged & exists p: Port do staged_mask[p] & !ports[p].up endexists;

cover "completion held after the ordering entry is cleared"
  exists c: Context do contexts[c].busy & contexts[c].retire = RETIRE_DONE & contexts[c].completion = CPL_QUEUED endexists;

cover "write fault completion"
  cpl_valid & cpl_status = STATUS_WRITE_FAULT;

cover "invalid namespace completion"
  cpl_valid & cpl_status = STATUS_INVALID_NAMESPACE;
