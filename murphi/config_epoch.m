-- SIZES
const
  WALKERS: 2;
  CONTEXTS: 2;
  COUNTER_BITS: 3;                     -- $clog2(WALKERS * CONTEXTS + 1)
  COUNTER_TOP: (1 << COUNTER_BITS) - 1;
  RESPONSE_DEPTH: 1;
  TX_DEPTH: 1;                         -- tx register, skid stage folded in
  GENERATIONS: 6;                      -- a multiple of the three subtree slots

-- SEEDED FAULT SWITCHES
  COUNT_READS: false;
  DECREMENT_AT_ARRIVAL: false;
  HOST_SWAPS_EARLY: false;
  WRITE_AT_LOW_FLIT: false;

type
  walker_t: scalarset(WALKERS);
  context_t: scalarset(CONTEXTS);
  object_t: enum { ROOT, SLOT_0, SLOT_1, SLOT_2 };
  generation_t: 0..GENERATIONS-1;
  epoch_t: 0..1;
  count_t: 0..COUNTER_TOP;
  credit_t: 0..CONTEXTS;
  fifo_count_t: 0..CONTEXTS;
  fifo_index_t: 0..CONTEXTS-1;

  flit_kind_t: enum { NO_FLIT, KEY_FLIT, READ_FLIT, LOW_FLIT, HIGH_FLIT };
  flit_t: record
    kind: flit_kind_t;
    walker: walker_t;
    object: object_t;
    swap: boolean;
    retired: boolean;
    data: generation_t;
  end;

  write_t: record
    valid: boolean;
    object: object_t;
    swap: boolean;
    retired: boolean;
    data: generation_t;
  end;

  stage_t: enum { FREE, AT_ROOT, AT_LEAF, LOOKUP_DONE, READ_DONE };
  context_record_t: record
    stage: stage_t;
    epoch: epoch_t;
    generation: generation_t;          -- tree at dispatch, then the tree taken at the root
  end;

  entry_t: record
    lookup: boolean;
    epoch: epoch_t;
  end;

  walker_record_t: record
    memory: array[object_t] of generation_t;
    contexts: array[context_t] of context_record_t;
    fifo_count: fifo_count_t;
    fifo: array[fifo_index_t] of entry_t;
  end;

var
  -- TOP
  head: flit_t;
  pending: write_t;
  epoch: epoch_t;
  in_flight: array[epoch_t] of count_t;
  credits: array[walker_t] of credit_t;
  responses: 0..RESPONSE_DEPTH;
  tx: 0..TX_DEPTH;

  -- WALKERS
  walkers: array[walker_t] of walker_record_t;

  -- HOST SOFTWARE
  host_generation: generation_t;
  host_built: boolean;
  host_open: write_t;

  -- REFERENCE
  committed: array[object_t] of generation_t;

-- HELPERS
function next_generation(g: generation_t): generation_t;
begin
  return (g + 1) % GENERATIONS;
end;

function slot_of(g: generation_t): object_t;
begin
  switch g % 3
  case 0:
    return SLOT_0;
  case 1:
    return SLOT_1;
  else
    return SLOT_2;
  end;
end;

procedure clear_head();
begin
  head.kind := NO_FLIT;
  undefine head.walker;
  undefine head.object;
  undefine head.swap;
  undefine head.retired;
  undefine head.data;
end;

procedure clear_write(var entry: write_t);
begin
  entry.valid := false;
  undefine entry.object;
  undefine entry.swap;
  undefine entry.retired;
  undefine entry.data;
end;

procedure free_context(var entry: context_record_t);
begin
  entry.stage := FREE;
  undefine entry.epoch;
  undefine entry.generation;
end;

procedure count_up(e: epoch_t);
begin
  assert in_flight[e] < COUNTER_TOP "in-flight counter wraps";
  in_flight[e] := in_flight[e] + 1;
end;

procedure count_down(e: epoch_t);
begin
  assert in_flight[e] > 0 "in-flight counter underflows";
  in_flight[e] := in_flight[e] - 1;
end;

function older_key_ahead_of_tx(e: epoch_t): boolean;
begin
  return exists w: walker_t do
    (exists c: context_t do
         walkers[w].contexts[c].stage != FREE
         & walkers[w].contexts[c].stage != READ_DONE
         & walkers[w].contexts[c].epoch = e
       end)
    | (exists i: fifo_index_t do
         i < walkers[w].fifo_count
         & walkers[w].fifo[i].lookup
         & walkers[w].fifo[i].epoch = e
       end)
  end;
end;

function in_hand(w: walker_t): 0..CONTEXTS * 2;
var
  total: 0..CONTEXTS * 2;
begin
  total := walkers[w].fifo_count;
  for c: context_t do
    if walkers[w].contexts[c].stage != FREE then
      total := total + 1;
    end;
  end;
  return total;
end;

-- RESET
startstate
  clear_head();
  clear_write(pending);
  epoch := 0;
  for e: epoch_t do
    in_flight[e] := 0;
  end;
  for w: walker_t do
    credits[w] := CONTEXTS;
    for o: object_t do
      walkers[w].memory[o] := 0;
    end;
    for c: context_t do
      free_context(walkers[w].contexts[c]);
    end;
    walkers[w].fifo_count := 0;
    for i: fifo_index_t do
      undefine walkers[w].fifo[i];
    end;
  end;
  responses := 0;
  tx := 0;
  host_generation := 0;
  host_built := false;
  clear_write(host_open);
  for o: object_t do
    committed[o] := 0;
  end;
end;

-- HOST SOFTWARE

-- Tree g hangs from the root in slot g mod 3. The host builds tree g+1 in
-- the slot of tree g-2, which no lookup can reach once the swap to tree g has
-- been taken, and sets retired on that write or not.
rule "host offers key"
  head.kind = NO_FLIT
==>
  head.kind := KEY_FLIT;
end;

ruleset w: walker_t do
  rule "host offers read"
    head.kind = NO_FLIT
  ==>
    head.kind := READ_FLIT;
    head.walker := w;
    head.object := ROOT;
  end;
end;

ruleset retired: boolean do
  rule "host opens subtree write"
    head.kind = NO_FLIT
    & !host_open.valid
    & !host_built
  ==>
    host_open.valid := true;
    host_open.object := slot_of(next_generation(host_generation));
    host_open.swap := false;
    host_open.retired := retired;
    host_open.data := next_generation(host_generation);
    head.kind := LOW_FLIT;
    head.object := host_open.object;
    head.swap := false;
    head.retired := retired;
    head.data := host_open.data;
  end;
end;

rule "host opens swap"
  head.kind = NO_FLIT
  & !host_open.valid
  & (host_built | HOST_SWAPS_EARLY)
==>
  host_open.valid := true;
  host_open.object := ROOT;
  host_open.swap := true;
  host_open.retired := false;
  host_open.data := next_generation(host_generation);
  head.kind := LOW_FLIT;
  head.object := ROOT;
  head.swap := true;
  head.retired := false;
  head.data := host_open.data;
end;

rule "host closes write"
  head.kind = NO_FLIT
  & host_open.valid
==>
  head.kind := HIGH_FLIT;
  head.object := host_open.object;
  if host_open.swap then
    host_generation := next_generation(host_generation);
    host_built := false;
  else
    host_built := true;
  end;
  clear_write(host_open);
end;

-- CONFIGURATION DECODER AND DISPATCHER

-- The request bus and the walker input registers are folded into dispatch.
-- A walker takes its requests in bus order and applies a write before any
-- later request reaches its memories, which the walker pipeline model checks.
ruleset w: walker_t do
  rule "request finds no free context"
    (head.kind = KEY_FLIT & credits[w] > 0
     | head.kind = READ_FLIT & head.walker = w & credits[w] > 0)
    & forall c: context_t do walkers[w].contexts[c].stage != FREE end
  ==>
    error "key or read dispatched to a walker with no free context";
  end;

  ruleset c: context_t do
    alias entry: walkers[w].contexts[c] do

      rule "dispatch key"
        head.kind = KEY_FLIT
        & credits[w] > 0
        & entry.stage = FREE
      ==>
        count_up(epoch);
        credits[w] := credits[w] - 1;
        entry.stage := AT_ROOT;
        entry.epoch := epoch;
        entry.generation := committed[ROOT];
        clear_head();
      end;

      rule "dispatch read"
        head.kind = READ_FLIT
        & head.walker = w
        & credits[w] > 0
        & entry.stage = FREE
      ==>
        if COUNT_READS then
          count_up(epoch);
        end;
        credits[w] := credits[w] - 1;
        assert walkers[w].memory[head.object] = committed[head.object]
          "read does not return the last write before it";
        entry.stage := READ_DONE;
        clear_head();
      end;

    end;
  end;
end;

rule "take low flit"
  head.kind = LOW_FLIT
==>
  assert !pending.valid "low flit while another is pending";
  pending.valid := true;
  pending.object := head.object;
  pending.swap := head.swap;
  pending.retired := head.retired;
  pending.data := head.data;
  if WRITE_AT_LOW_FLIT then
    for w: walker_t do
      walkers[w].memory[head.object] := head.data;
    end;
  end;
  clear_head();
end;

rule "high flit without its low flit"
  head.kind = HIGH_FLIT
  & (!pending.valid | pending.object != head.object)
==>
  error "high flit does not match the pending low flit";
end;

-- The response queue is finite, so the decoder holds a write at the head
-- until a response entry is free.
rule "broadcast write"
  head.kind = HIGH_FLIT
  & pending.valid
  & pending.object = head.object
  & (!(pending.swap | pending.retired) | in_flight[1 - epoch] = 0)
  & responses < RESPONSE_DEPTH
==>
  if pending.swap | pending.retired then
    assert !older_key_ahead_of_tx(1 - epoch)
      "waiting write released while a result of the previous epoch is ahead of the tx register";
  end;
  for w: walker_t do
    walkers[w].memory[pending.object] := pending.data;
  end;
  responses := responses + 1;
  committed[pending.object] := pending.data;
  if pending.swap then
    epoch := 1 - epoch;
  end;
  clear_write(pending);
  clear_head();
end;

-- WALKERS
ruleset w: walker_t; c: context_t do
  alias walker: walkers[w]; entry: walkers[w].contexts[c] do

    rule "visit root"
      entry.stage = AT_ROOT
    ==>
      assert walker.memory[ROOT] = entry.generation
        | walker.memory[ROOT] = next_generation(entry.generation)
        "key reads a root older than at dispatch or two swaps newer";
      entry.generation := walker.memory[ROOT];
      entry.stage := AT_LEAF;
    end;

    rule "visit leaf"
      entry.stage = AT_LEAF
    ==>
      assert walker.memory[slot_of(entry.generation)] = entry.generation
        "lookup mixes two trees";
      entry.stage := LOOKUP_DONE;
    end;

    rule "result into merge FIFO"
      entry.stage = LOOKUP_DONE | entry.stage = READ_DONE
    ==>
      assert walker.fifo_count < CONTEXTS "merge FIFO overflows";
      walker.fifo[walker.fifo_count].lookup := entry.stage = LOOKUP_DONE;
      if entry.stage = LOOKUP_DONE then
        walker.fifo[walker.fifo_count].epoch := entry.epoch;
        if DECREMENT_AT_ARRIVAL then
          count_down(entry.epoch);
        end;
      end;
      walker.fifo_count := walker.fifo_count + 1;
      free_context(entry);
    end;

  end;
end;

-- RESULT MERGE
ruleset w: walker_t do
  rule "merge sends walker result"
    walkers[w].fifo_count > 0
    & tx < TX_DEPTH
  ==>
    assert credits[w] < CONTEXTS "credit returned twice";
    credits[w] := credits[w] + 1;
    if walkers[w].fifo[0].lookup & !DECREMENT_AT_ARRIVAL then
      count_down(walkers[w].fifo[0].epoch);
    end;
    for i: fifo_index_t do
      if i + 1 < walkers[w].fifo_count then
        walkers[w].fifo[i] := walkers[w].fifo[i + 1];
      end;
    end;
    walkers[w].fifo_count := walkers[w].fifo_count - 1;
    undefine walkers[w].fifo[walkers[w].fifo_count];
    tx := tx + 1;
  end;
end;

rule "merge sends write response"
  responses > 0
  & tx < TX_DEPTH
==>
  responses := responses - 1;
  tx := tx + 1;
end;

rule "action stage takes word"
  tx > 0
==>
  tx := tx - 1;
end;

-- PROPERTIES
invariant "credits match the keys and reads in hand"
  forall w: walker_t do
    credits[w] + in_hand(w) = CONTEXTS
  end;

liveness "input head is taken in the end"
  head.kind = NO_FLIT;

cover "swap waits for the previous epoch"
  head.kind = HIGH_FLIT & pending.valid & pending.swap & in_flight[1 - epoch] > 0;

cover "retired write waits for the previous epoch"
  head.kind = HIGH_FLIT & pending.valid & pending.retired & !pending.swap
  & in_flight[1 - epoch] > 0;

cover "key of the old epoch takes the new tree"
  exists w: walker_t do exists c: context_t do
    walkers[w].contexts[c].stage = AT_LEAF
    & walkers[w].contexts[c].epoch != epoch
    & walkers[w].contexts[c].generation = committed[ROOT]
  end end;

cover "key of the old epoch takes the old tree after the swap"
  exists w: walker_t do exists c: context_t do
    walkers[w].contexts[c].stage = AT_LEAF
    & walkers[w].contexts[c].epoch != epoch
    & walkers[w].contexts[c].generation != committed[ROOT]
  end end;

cover "old result waits in a full merge FIFO behind a stalled tx"
  tx = TX_DEPTH
  & exists w: walker_t do
      walkers[w].fifo_count = CONTEXTS
      & walkers[w].fifo[0].lookup
      & walkers[w].fifo[0].epoch != epoch
    end;

cover "read waits for a credit of its walker"
  head.kind = READ_FLIT & credits[head.walker] = 0;

cover "read comes between the two flits of a write"
  head.kind = READ_FLIT & pending.valid;

cover "every key in flight in one epoch"
  in_flight[epoch] = WALKERS * CONTEXTS;

cover "write waits for a free response entry"
  head.kind = HIGH_FLIT & pending.valid & responses = RESPONSE_DEPTH;
