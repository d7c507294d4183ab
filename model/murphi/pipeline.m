-- Ilminster-RFE descriptor pipeline model

const
  WAYS: 2;
  OVERFLOW_ENTRIES: 1;
  CONTEXTS: 4;
  KEYS: 3;

  -- Pipeline rules that the fault runs switch off one at a time
  COMPARE_OVERFLOW: true;
  INSERT_VISIBLE_NEXT_SLOT: true;
  CLEAR_ONLY_IN_C1_C2: true;
  FREE_AFTER_CLEAR: true;

type
  Key: scalarset(KEYS);
  Context: scalarset(CONTEXTS);
  WayIndex: 0..WAYS-1;
  OverflowIndex: 0..OVERFLOW_ENTRIES-1;
  Phase: 0..3;

  Entry: record
    valid: boolean;
    key: Key;
    context: Context;
  end;

  LocationKind: enum { IN_WAY, IN_OVERFLOW };
  Location: record
    kind: LocationKind;
    way: WayIndex;
    slot: OverflowIndex;
  end;

  ContextPhase: enum { CTX_FREE, CTX_IN_FLIGHT, CTX_RETIRING, CTX_RETIRED };
  ContextEntry: record
    phase: ContextPhase;
    accepted: boolean;
    key: Key;
    location: Location;
  end;

  Decision: enum { DECIDE_NONE, DECIDE_WAIT, DECIDE_WAY, DECIDE_OVERFLOW };

var
  phase: Phase;

  -- Tables
  ways: array [WayIndex] of Entry;
  overflow: array [OverflowIndex] of Entry;
  contexts: array [Context] of ContextEntry;
  free_count: 0..CONTEXTS;
  free_list: array [0..CONTEXTS-1] of Context;

  -- Head of the descriptor path
  head_valid: boolean;
  head_key: Key;
  slot_active: boolean;
  read_data: array [WayIndex] of Entry;
  decision: Decision;
  chosen_way: WayIndex;
  chosen_slot: OverflowIndex;
  chosen_context: Context;

  -- Insert written late, only in the fault run
  late_insert_valid: boolean;
  late_insert_way: WayIndex;
  late_insert: Entry;

  -- Retire requests from the ack side, oldest first
  retire_count: 0..CONTEXTS;
  retire_queue: array [0..CONTEXTS-1] of Context;

  -- Checks only
  key_in_flight: array [Key] of boolean;
  issue_parity: boolean;

function free_contexts(): 0..CONTEXTS;
var count: 0..CONTEXTS;
begin
  count := 0;
  for c: Context do
    if contexts[c].phase = CTX_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure clear_entry(c: Context);
var
  location: Location;
begin
  location := contexts[c].location;

  if location.kind = IN_WAY then
    assert ways[location.way].valid & ways[location.way].context = c "retire cleared an entry it does not own";
    undefine ways[location.way];
    ways[location.way].valid := false;
  else
    assert overflow[location.slot].valid & overflow[location.slot].context = c "retire cleared an overflow entry it does not own";
    undefine overflow[location.slot];
    overflow[location.slot].valid := false;
  endif;
end;

-- One retire clear per cycle, oldest request first

procedure retire_step(way_busy: boolean);
var
  c: Context;
begin
  if retire_count > 0 then
    c := retire_queue[0];
    if contexts[c].location.kind = IN_WAY then
      assert !way_busy "way macro read or written twice in one cycle";
    endif;
    clear_entry(c);
    contexts[c].phase := CTX_RETIRED;
    for i: 0..CONTEXTS-1 do
      if i + 1 < retire_count then
        retire_queue[i] := retire_queue[i + 1];
      endif;
    endfor;
    undefine retire_queue[retire_count - 1];
    retire_count := retire_count - 1;
  endif;
end;

startstate "reset"
begin
  phase := 0;
  for w: WayIndex do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  for s: OverflowIndex do
    undefine overflow[s];
    overflow[s].valid := false;
  endfor;

  -- Fill the free list during the sweep
  free_count := 0;
  undefine free_list;
  for c: Context do
    undefine contexts[c];
    contexts[c].phase := CTX_FREE;
    free_list[free_count] := c;
    free_count := free_count + 1;
  endfor;

  head_valid := false;
  undefine head_key;
  slot_active := false;
  undefine read_data;
  decision := DECIDE_NONE;
  undefine chosen_way;
  undefine chosen_slot;
  undefine chosen_context;
  late_insert_valid := false;
  undefine late_insert_way;
  undefine late_insert;
  retire_count := 0;
  undefine retire_queue;
  for k: Key do
    key_in_flight[k] := false;
  endfor;
  issue_parity := false;
end;

-- Host offers the next write

ruleset k: Key do
  rule "descriptor arrives"
    !head_valid
  ==>
  begin
    head_valid := true;
    head_key := k;
  endrule;
endruleset;

-- Ack side: every replica answered, completion accepted

ruleset c: Context do
  rule "ack side asks retire"
    contexts[c].phase = CTX_IN_FLIGHT
  ==>
  begin
    key_in_flight[contexts[c].key] := false;
    contexts[c].phase := CTX_RETIRING;
    retire_queue[retire_count] := c;
    retire_count := retire_count + 1;
  endrule;

  rule "completion accepted"
    contexts[c].phase != CTX_FREE & !contexts[c].accepted
  ==>
  begin
    contexts[c].accepted := true;
  endrule;

  rule "context freed"
    (contexts[c].phase = CTX_RETIRED | (!FREE_AFTER_CLEAR & contexts[c].phase = CTX_RETIRING))
    & contexts[c].accepted
  ==>
  begin
    undefine contexts[c];
    contexts[c].phase := CTX_FREE;
    free_list[free_count] := c;
    free_count := free_count + 1;
  endrule;
endruleset;

-- One clock cycle of the slot sequencer

rule "clock"
  true
==>
var
  match: boolean;
  way_found: boolean;
  slot_found: boolean;
  c: Context;
  overflow_before: array [OverflowIndex] of Entry;
begin
  switch phase
  case 0:
    -- C0: read the ways at their own index
    slot_active := head_valid;
    if head_valid then
      read_data := ways;
    endif;
    if late_insert_valid then
      ways[late_insert_way] := late_insert;
      late_insert_valid := false;
      undefine late_insert_way;
      undefine late_insert;
    endif;
    if !CLEAR_ONLY_IN_C1_C2 then
      retire_step(slot_active);
    endif;

  case 1:
    -- C1: register read data, retire clear
    retire_step(false);

  case 2:
    -- C2: compare, choose a place, allocate a context
    overflow_before := overflow;
    retire_step(false);
    if slot_active then
      match := false;
      for w: WayIndex do
        if read_data[w].valid & read_data[w].key = head_key then
          match := true;
        endif;
      endfor;
      if COMPARE_OVERFLOW then
        for s: OverflowIndex do
          if overflow_before[s].valid & overflow_before[s].key = head_key then
            match := true;
          endif;
        endfor;
      endif;

      way_found := false;
      for w: WayIndex do
        if !way_found & !read_data[w].valid then
          way_found := true;
          chosen_way := w;
        endif;
      endfor;
      slot_found := false;
      for s: OverflowIndex do
        if !slot_found & !overflow_before[s].valid then
          slot_found := true;
          chosen_slot := s;
        endif;
      endfor;

      if match | free_count = 0 | (!way_found & !slot_found) then
        decision := DECIDE_WAIT;
        undefine chosen_way;
        undefine chosen_slot;
      else
        chosen_context := free_list[0];
        for i: 0..CONTEXTS-1 do
          if i + 1 < free_count then
            free_list[i] := free_list[i + 1];
          endif;
        endfor;
        undefine free_list[free_count - 1];
        free_count := free_count - 1;
        if way_found then
          decision := DECIDE_WAY;
          undefine chosen_slot;
        else
          decision := DECIDE_OVERFLOW;
          undefine chosen_way;
        endif;
      endif;
    endif;

  case 3:
    -- C3: insert, write the context word, issue
    if !CLEAR_ONLY_IN_C1_C2 then
      retire_step(decision = DECIDE_WAY);
    endif;
    if decision = DECIDE_WAY | decision = DECIDE_OVERFLOW then
      c := chosen_context;
      assert contexts[c].phase = CTX_FREE "context allocated twice";
      assert !key_in_flight[head_key] "write issued while an earlier write to its key is in flight";

      contexts[c].phase := CTX_IN_FLIGHT;
      contexts[c].accepted := false;
      contexts[c].key := head_key;
      undefine contexts[c].location;
      if decision = DECIDE_WAY then
        assert !ways[chosen_way].valid "insert over a valid way entry";
        contexts[c].location.kind := IN_WAY;
        contexts[c].location.way := chosen_way;
        if INSERT_VISIBLE_NEXT_SLOT then
          ways[chosen_way].valid := true;
          ways[chosen_way].key := head_key;
          ways[chosen_way].context := c;
        else
          late_insert_valid := true;
          late_insert_way := chosen_way;
          late_insert.valid := true;
          late_insert.key := head_key;
          late_insert.context := c;
        endif;
      else
        assert !overflow[chosen_slot].valid "insert over a valid overflow entry";
        contexts[c].location.kind := IN_OVERFLOW;
        contexts[c].location.slot := chosen_slot;
        overflow[chosen_slot].valid := true;
        overflow[chosen_slot].key := head_key;
        overflow[chosen_slot].context := c;
      endif;

      key_in_flight[head_key] := true;
      issue_parity := !issue_parity;
      head_valid := false;
      undefine head_key;
    endif;

    -- A waiting head stays and repeats its lookup
    slot_active := false;
    undefine read_data;
    decision := DECIDE_NONE;
    undefine chosen_way;
    undefine chosen_slot;
    undefine chosen_context;
  endswitch;

  phase := (phase + 1) % 4;
end;

-- Every held entry belongs to exactly one live context

invariant "entry owned by a context that holds it"
  forall w: WayIndex do
    ways[w].valid ->
      (contexts[ways[w].context].phase = CTX_IN_FLIGHT | contexts[ways[w].context].phase = CTX_RETIRING)
      & contexts[ways[w].context].location.kind = IN_WAY
      & contexts[ways[w].context].location.way = w
  endforall
  & forall s: OverflowIndex do
    overflow[s].valid ->
      (contexts[overflow[s].context].phase = CTX_IN_FLIGHT | contexts[overflow[s].context].phase = CTX_RETIRING)
      & contexts[overflow[s].context].location.kind = IN_OVERFLOW
      & contexts[overflow[s].context].location.slot = s
  endforall;

invariant "entry never lost"
  forall c: Context do
    ((contexts[c].phase = CTX_IN_FLIGHT | contexts[c].phase = CTX_RETIRING) & !late_insert_valid) ->
      ((contexts[c].location.kind = IN_WAY
        & ways[contexts[c].location.way].valid
        & ways[contexts[c].location.way].context = c)
       | (contexts[c].location.kind = IN_OVERFLOW
        & overflow[contexts[c].location.slot].valid
        & overflow[contexts[c].location.slot].context = c))
  endforall;

invariant "one entry per key in flight"
  forall w1: WayIndex do forall w2: WayIndex do
    (w1 != w2 & ways[w1].valid & ways[w2].valid) -> ways[w1].key != ways[w2].key
  endforall endforall
  & forall w: WayIndex do forall s: OverflowIndex do
    (ways[w].valid & overflow[s].valid) -> ways[w].key != overflow[s].key
  endforall endforall;

invariant "free list holds exactly the free contexts"
  (decision = DECIDE_WAY | decision = DECIDE_OVERFLOW
   -> free_count + 1 = free_contexts() & contexts[chosen_context].phase = CTX_FREE)
  & (!(decision = DECIDE_WAY | decision = DECIDE_OVERFLOW) -> free_count = free_contexts())
  & forall i: 0..CONTEXTS-1 do
    i < free_count -> contexts[free_list[i]].phase = CTX_FREE
  endforall;

liveness "writes keep issuing, even"
  !issue_parity;

liveness "writes keep issuing, odd"
  issue_parity;

-- Cases the run must reach

cover "write waits on a match"
  decision = DECIDE_WAIT
  & (exists w: WayIndex do read_data[w].valid & read_data[w].key = head_key endexists
     | exists s: OverflowIndex do overflow[s].valid & overflow[s].key = head_key endexists);

cover "write waits with ways and overflow full"
  decision = DECIDE_WAIT & free_count > 0
  & forall w: WayIndex do read_data[w].valid endforall
  & forall s: OverflowIndex do overflow[s].valid endforall;

cover "write waits for a context"
  decision = DECIDE_WAIT & free_count = 0;

cover "write goes to the overflow store"
  decision = DECIDE_OVERFLOW;

cover "retire clears the set being looked up"
  phase = 2 & slot_active
  & exists w: WayIndex do read_data[w].valid & !ways[w].valid endexists;
