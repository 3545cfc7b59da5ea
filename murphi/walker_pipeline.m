-- SIZES
const
  CONTEXTS: 3;
  RULE_WRITE_SPACING: 4;               -- edges between rule-write captures
  RULE_WRITE_EDGES: 5;                 -- capture to write-back
  LEAF_PASSES_LIMIT: CONTEXTS - 1;

-- SEEDED FAULT SWITCHES
  RULE_WRITE_NEEDS_GAP: true;
  RULE_WRITE_BURST: false;
  NODE_WRITE_FIRST: true;

  DISTANCE_TOP: RULE_WRITE_BURST ? RULE_WRITE_EDGES : RULE_WRITE_SPACING;

type
  context_t: 0..CONTEXTS-1;
  slot_t: 0..1;
  bit_t: 0..1;
  node_t: 0..1;
  pending_t: 0..3;
  passes_t: 0..LEAF_PASSES_LIMIT;

  request_kind_t: enum { NO_REQUEST, KEY, NODE_WRITE, RULE_WRITE, NODE_READ, RULE_READ };
  request_t: record
    kind: request_kind_t;
    slot: slot_t;                      -- rule write, rule read
    data: bit_t;                       -- rule write
  end;

  state_t: enum {
    FREE, READY, IN_LOOP, LEAF_WAIT, IN_RULE,
    NODE_READ_BUSY, READ_READY, RULE_READ_WAIT, RULE_READ_BUSY
  };
  context_record_t: record
    state: state_t;
    node: node_t;                      -- READY
    slot: slot_t;                      -- rule read
    behind_write: boolean;             -- rule read behind an unfinished write-back
    wait_node: pending_t;              -- earlier node writes still to land
    wait_rule: array[slot_t] of pending_t;
    overtaken: boolean;                -- a later write landed before this read
    passes: passes_t;                  -- times another leaf took the port first
  end;

  node_op_t: enum { NODE_IDLE, NODE_LOOKUP, NODE_WRITE_OP, NODE_READ_OP };
  node_stage_t: record
    op: node_op_t;
    context: context_t;
    node: node_t;
  end;

  rule_op_t: enum { RULE_IDLE, LEAF_READ, BACK_READ, RMW_READ, RMW_WRITE };
  rule_stage_t: record
    op: rule_op_t;
    context: context_t;
    slot: slot_t;
    data: bit_t;                       -- rule carried by the read-modify-write
    row: array[slot_t] of bit_t;       -- half row read, or merged for the write-back
  end;

var
  -- PIPELINE
  input: request_t;
  port_request: node_stage_t;          -- write port register for node writes and reads
  issue: node_stage_t;
  node_sram: node_stage_t;
  node_register: node_stage_t;
  rule_port: rule_stage_t;             -- rule address register
  rule_sram: rule_stage_t;
  rule_register: rule_stage_t;

  -- TABLES
  contexts: array[context_t] of context_record_t;
  read_queue: array[context_t] of context_t;
  read_count: 0..CONTEXTS;
  leaf_pointer: context_t;

  -- MEMORIES
  rules: array[slot_t] of bit_t;       -- two rules of one half row

  -- TOP
  rule_write_distance: 1..DISTANCE_TOP;
  gap_since_rule_write: boolean;

  -- REFERENCE
  latest_rule: array[slot_t] of bit_t;

-- HELPERS
procedure idle_node(var stage: node_stage_t);
begin
  stage.op := NODE_IDLE;
  undefine stage.context;
  undefine stage.node;
end;

procedure idle_rule(var stage: rule_stage_t);
begin
  stage.op := RULE_IDLE;
  undefine stage.context;
  undefine stage.slot;
  undefine stage.data;
  undefine stage.row;
end;

procedure free_context(var entry: context_record_t);
begin
  entry.state := FREE;
  undefine entry.node;
  undefine entry.slot;
  undefine entry.behind_write;
  undefine entry.wait_node;
  undefine entry.wait_rule;
  undefine entry.overtaken;
  undefine entry.passes;
end;

function node_writes_in(request: node_stage_t; issued: node_stage_t): pending_t;
var
  total: pending_t;
begin
  total := 0;
  if request.op = NODE_WRITE_OP then
    total := total + 1;
  end;
  if issued.op = NODE_WRITE_OP then
    total := total + 1;
  end;
  return total;
end;

function rule_writes_in(port: rule_stage_t; sram: rule_stage_t;
                        register: rule_stage_t; s: slot_t): pending_t;
var
  total: pending_t;
begin
  total := 0;
  if (port.op = RMW_READ | port.op = RMW_WRITE) & port.slot = s then
    total := total + 1;
  end;
  if sram.op = RMW_READ & sram.slot = s then
    total := total + 1;
  end;
  if register.op = RMW_READ & register.slot = s then
    total := total + 1;
  end;
  return total;
end;

function rule_writes_pending(s: slot_t): pending_t;
var
  total: pending_t;
begin
  total := rule_writes_in(rule_port, rule_sram, rule_register, s);
  if input.kind = RULE_WRITE & input.slot = s then
    total := total + 1;
  end;
  return total;
end;

function in_hand(): 0..CONTEXTS + 1;
var
  total: 0..CONTEXTS + 1;
begin
  total := 0;
  for c: context_t do
    if contexts[c].state != FREE then
      total := total + 1;
    end;
  end;
  if input.kind = KEY | input.kind = NODE_READ | input.kind = RULE_READ then
    total := total + 1;
  end;
  return total;
end;

function free_context_index(): context_t;
begin
  for c: context_t do
    if contexts[c].state = FREE then
      return c;
    end;
  end;
  error "key or read arrives with no free context";
end;

-- A write has landed in its memory. Earlier reads stop waiting for it, and a
-- read that was taken before it and has not read yet is marked overtaken.
procedure node_write_lands(var table: array[context_t] of context_record_t);
begin
  for c: context_t do
    if !isundefined(table[c].wait_node) then
      if table[c].wait_node > 0 then
        table[c].wait_node := table[c].wait_node - 1;
      elsif table[c].state = NODE_READ_BUSY then
        table[c].overtaken := true;
      end;
    end;
  end;
end;

procedure rule_write_lands(var table: array[context_t] of context_record_t; s: slot_t);
begin
  for c: context_t do
    if !isundefined(table[c].wait_rule[s]) then
      if table[c].wait_rule[s] > 0 then
        table[c].wait_rule[s] := table[c].wait_rule[s] - 1;
      elsif table[c].state = RULE_READ_WAIT | table[c].state = RULE_READ_BUSY then
        table[c].overtaken := true;
      end;
    end;
  end;
end;

-- ONE CLOCK EDGE
procedure clock_edge(kind: request_kind_t; s: slot_t; pick: context_t);
var
  next_input: request_t;
  next_port_request: node_stage_t;
  next_issue: node_stage_t;
  next_node_sram: node_stage_t;
  next_node_register: node_stage_t;
  next_rule_port: rule_stage_t;
  next_rule_sram: rule_stage_t;
  next_rule_register: rule_stage_t;
  next_contexts: array[context_t] of context_record_t;
  next_read_queue: array[context_t] of context_t;
  next_read_count: 0..CONTEXTS;
  next_leaf_pointer: context_t;
  next_rules: array[slot_t] of bit_t;
  result_taken: boolean;
  cut_leaf: boolean;
  cut_context: context_t;
  granted: boolean;
  grant: context_t;
  c: context_t;
  any_ready: boolean;
begin
  next_contexts := contexts;
  next_read_queue := read_queue;
  next_read_count := read_count;
  next_leaf_pointer := leaf_pointer;
  next_rules := rules;

  -- RESULT REGISTER
  result_taken := false;
  if rule_register.op = LEAF_READ | rule_register.op = BACK_READ then
    free_context(next_contexts[rule_register.context]);
    result_taken := true;
  end;
  for r: context_t do
    if !result_taken & contexts[r].state = READ_READY then
      free_context(next_contexts[r]);
      result_taken := true;
    end;
  end;

  -- RULE SRAM
  idle_rule(next_rule_sram);
  if rule_port.op = RMW_WRITE then
    next_rules := rule_port.row;
    rule_write_lands(next_contexts, rule_port.slot);
  elsif rule_port.op = LEAF_READ then
    for t: slot_t do
      assert contexts[rule_port.context].wait_rule[t] = 0
        "key reads a rule before an earlier rule write has landed";
    end;
    undefine next_contexts[rule_port.context].wait_rule;
    next_rule_sram := rule_port;
    next_rule_sram.row := rules;
  elsif rule_port.op = BACK_READ then
    assert contexts[rule_port.context].wait_rule[rule_port.slot] = 0
      "rule read-back misses an earlier rule write";
    assert !contexts[rule_port.context].overtaken
      "rule read-back returns a later rule write";
    undefine next_contexts[rule_port.context].wait_rule;
    undefine next_contexts[rule_port.context].overtaken;
    next_rule_sram := rule_port;
    next_rule_sram.row := rules;
  elsif rule_port.op = RMW_READ then
    next_rule_sram := rule_port;
    next_rule_sram.row := rules;
  end;

  -- RULE REGISTER
  next_rule_register := rule_sram;

  -- NODE SRAM
  idle_node(next_node_sram);
  if issue.op = NODE_WRITE_OP then
    node_write_lands(next_contexts);
  elsif issue.op = NODE_LOOKUP then
    if issue.node = 0 then
      assert contexts[issue.context].wait_node = 0
        "key reads a node before an earlier node write has landed";
      undefine next_contexts[issue.context].wait_node;
    end;
    next_node_sram := issue;
  elsif issue.op = NODE_READ_OP then
    assert contexts[issue.context].wait_node = 0
      "node read-back misses an earlier node write";
    assert !contexts[issue.context].overtaken
      "node read-back returns a later node write";
    undefine next_contexts[issue.context].wait_node;
    undefine next_contexts[issue.context].overtaken;
    next_node_sram := issue;
  end;

  -- NODE REGISTER
  next_node_register := node_sram;

  -- ISSUE
  any_ready := exists r: context_t do contexts[r].state = READY end;
  idle_node(next_port_request);
  idle_node(next_issue);
  -- Without NODE_WRITE_FIRST the write port waits for an issue slot that no
  -- ready context wants, and holds off the next node request meanwhile.
  if port_request.op != NODE_IDLE & (NODE_WRITE_FIRST | !any_ready) then
    next_issue := port_request;
  else
    if port_request.op != NODE_IDLE then
      next_port_request := port_request;
    end;
    if any_ready then
      assert contexts[pick].state = READY "scheduler picks a context that is not ready";
      next_issue.op := NODE_LOOKUP;
      next_issue.context := pick;
      next_issue.node := contexts[pick].node;
      next_contexts[pick].state := IN_LOOP;
      undefine next_contexts[pick].node;
    end;
  end;

  -- CUT
  cut_leaf := false;
  undefine cut_context;
  if node_register.op = NODE_LOOKUP then
    if node_register.node = 1 then
      cut_leaf := true;
      cut_context := node_register.context;
    else
      next_contexts[node_register.context].state := READY;
      next_contexts[node_register.context].node := 1;
    end;
  elsif node_register.op = NODE_READ_OP then
    next_contexts[node_register.context].state := READ_READY;
  end;

  -- RULE PORT
  idle_rule(next_rule_port);
  if rule_register.op = RMW_READ then
    next_rule_port.op := RMW_WRITE;
    next_rule_port.slot := rule_register.slot;
    next_rule_port.row := rule_register.row;
    next_rule_port.row[rule_register.slot] := rule_register.data;
    for r: context_t do
      if next_contexts[r].state = RULE_READ_WAIT then
        next_contexts[r].behind_write := false;
      end;
    end;
  end;
  if input.kind = RULE_WRITE then
    assert next_rule_port.op = RULE_IDLE
      "rule write meets the write-back of the previous one at the rule port";
    next_rule_port.op := RMW_READ;
    next_rule_port.slot := input.slot;
    next_rule_port.data := input.data;
  end;
  if next_rule_port.op = RULE_IDLE & read_count > 0 then
    c := read_queue[0];
    if !contexts[c].behind_write then
      next_rule_port.op := BACK_READ;
      next_rule_port.context := c;
      next_rule_port.slot := contexts[c].slot;
      next_contexts[c].state := RULE_READ_BUSY;
      undefine next_contexts[c].behind_write;
      for q: context_t do
        if q + 1 < read_count then
          next_read_queue[q] := read_queue[q + 1];
        end;
      end;
      next_read_count := read_count - 1;
      undefine next_read_queue[next_read_count];
    end;
  end;

  -- Waiting leaves go ahead of the leaf at the cut stage, round robin among
  -- themselves, so that a leaf is passed by each other context at most once.
  granted := false;
  undefine grant;
  if next_rule_port.op = RULE_IDLE then
    for step: context_t do
      c := (leaf_pointer + step) % CONTEXTS;
      if !granted & contexts[c].state = LEAF_WAIT then
        granted := true;
        grant := c;
      end;
    end;
    if granted then
      next_leaf_pointer := (grant + 1) % CONTEXTS;
    elsif cut_leaf then
      granted := true;
      grant := cut_context;
    end;
    if granted then
      next_rule_port.op := LEAF_READ;
      next_rule_port.context := grant;
      next_contexts[grant].state := IN_RULE;
      undefine next_contexts[grant].passes;
    end;
  end;
  for r: context_t do
    if contexts[r].state = LEAF_WAIT & granted & grant != r then
      assert contexts[r].passes < LEAF_PASSES_LIMIT "waiting leaf passed over too often";
      next_contexts[r].passes := contexts[r].passes + 1;
    end;
  end;
  if cut_leaf & !(granted & grant = cut_context) then
    next_contexts[cut_context].state := LEAF_WAIT;
    next_contexts[cut_context].passes := 0;
  end;

  -- CONTEXT LOAD
  switch input.kind
  case KEY:
    c := free_context_index();
    next_contexts[c].state := READY;
    next_contexts[c].node := 0;
    next_contexts[c].wait_node := node_writes_in(next_port_request, next_issue);
    for t: slot_t do
      next_contexts[c].wait_rule[t] :=
        rule_writes_in(next_rule_port, next_rule_sram, next_rule_register, t);
    end;
  case NODE_READ:
    c := free_context_index();
    next_contexts[c].state := NODE_READ_BUSY;
    next_contexts[c].wait_node := node_writes_in(next_port_request, next_issue);
    next_contexts[c].overtaken := false;
    assert next_port_request.op = NODE_IDLE "node request meets a held one at the write port";
    next_port_request.op := NODE_READ_OP;
    next_port_request.context := c;
    next_port_request.node := 0;
  case RULE_READ:
    c := free_context_index();
    next_contexts[c].state := RULE_READ_WAIT;
    next_contexts[c].slot := input.slot;
    next_contexts[c].behind_write := rule_port.op = RMW_READ | rule_sram.op = RMW_READ;
    next_contexts[c].wait_rule[input.slot] :=
      rule_writes_in(next_rule_port, next_rule_sram, next_rule_register, input.slot);
    next_contexts[c].overtaken := false;
    next_read_queue[next_read_count] := c;
    next_read_count := next_read_count + 1;
  case NODE_WRITE:
    assert next_port_request.op = NODE_IDLE "node request meets a held one at the write port";
    next_port_request.op := NODE_WRITE_OP;
    next_port_request.node := 0;
  else
  end;

  -- CAPTURE
  next_input.kind := kind;
  undefine next_input.slot;
  undefine next_input.data;
  switch kind
  case RULE_WRITE:
    next_input.slot := s;
    next_input.data := 1 - latest_rule[s];
    latest_rule[s] := next_input.data;
    rule_write_distance := 1;
    gap_since_rule_write := false;
  case RULE_READ:
    next_input.slot := s;
  else
  end;
  if kind != RULE_WRITE & rule_write_distance < DISTANCE_TOP then
    rule_write_distance := rule_write_distance + 1;
  end;
  if kind = NO_REQUEST then
    gap_since_rule_write := true;
  end;

  input := next_input;
  port_request := next_port_request;
  issue := next_issue;
  node_sram := next_node_sram;
  node_register := next_node_register;
  rule_port := next_rule_port;
  rule_sram := next_rule_sram;
  rule_register := next_rule_register;
  contexts := next_contexts;
  read_queue := next_read_queue;
  read_count := next_read_count;
  leaf_pointer := next_leaf_pointer;
  rules := next_rules;
end;

-- RESET
startstate
  input.kind := NO_REQUEST;
  undefine input.slot;
  undefine input.data;
  idle_node(port_request);
  idle_node(issue);
  idle_node(node_sram);
  idle_node(node_register);
  idle_rule(rule_port);
  idle_rule(rule_sram);
  idle_rule(rule_register);
  for c: context_t do
    free_context(contexts[c]);
    undefine read_queue[c];
  end;
  read_count := 0;
  leaf_pointer := 0;
  for s: slot_t do
    rules[s] := 0;
    latest_rule[s] := 0;
  end;
  rule_write_distance := DISTANCE_TOP;
  gap_since_rule_write := true;
end;

-- EDGES
-- The request set stands for the top: at most CONTEXTS keys and reads in
-- hand, and rule writes at least RULE_WRITE_SPACING edges apart with a free
-- bus cycle between them, which the low flit of every write gives. With
-- RULE_WRITE_BURST a rule write comes exactly RULE_WRITE_SPACING edges after
-- the previous one, or after that one has landed.
ruleset kind: request_kind_t; s: slot_t; pick: context_t do
  rule "clock edge"
    (kind = RULE_WRITE | kind = RULE_READ | s = 0)
    & (contexts[pick].state = READY
       | (pick = 0 & !exists r: context_t do contexts[r].state = READY end))
    & ((kind != KEY & kind != NODE_READ & kind != RULE_READ) | in_hand() < CONTEXTS)
    & (kind != RULE_WRITE
       | (rule_write_distance >= RULE_WRITE_SPACING
          & (gap_since_rule_write | !RULE_WRITE_NEEDS_GAP)
          & (!RULE_WRITE_BURST
             | rule_write_distance = RULE_WRITE_SPACING
             | rule_write_distance = RULE_WRITE_EDGES)))
    & ((kind != NODE_WRITE & kind != NODE_READ)
       | NODE_WRITE_FIRST
       | (port_request.op = NODE_IDLE & input.kind != NODE_WRITE & input.kind != NODE_READ))
  ==>
    clock_edge(kind, s, pick);
  end;
end;

-- PROPERTIES
invariant "no rule write is lost"
  forall s: slot_t do
    rule_writes_pending(s) = 0 -> rules[s] = latest_rule[s]
  end;

liveness "waiting leaf gets the rule port in the end"
  forall c: context_t do contexts[c].state != LEAF_WAIT end;

cover "key waits at its root for an earlier node write"
  exists c: context_t do
    contexts[c].state = READY & contexts[c].node = 0 & contexts[c].wait_node > 0
  end;

cover "leaf reads the row one edge after a write-back"
  rule_port.op = LEAF_READ & rule_sram.op = RULE_IDLE & rule_register.op = RMW_READ;

cover "rule write captured as the previous write-back takes the port"
  input.kind = RULE_WRITE & rule_port.op = RMW_WRITE;

cover "leaf waits while a read-modify-write holds the port"
  exists c: context_t do contexts[c].state = LEAF_WAIT end
  & (rule_port.op = RMW_READ | rule_port.op = RMW_WRITE);

cover "two leaves wait at once"
  exists c: context_t do exists d: context_t do
    c != d & contexts[c].state = LEAF_WAIT & contexts[d].state = LEAF_WAIT
  end end;

cover "rule read-back waits behind a write-back"
  exists c: context_t do
    contexts[c].state = RULE_READ_WAIT & contexts[c].behind_write
  end;

cover "node write takes the issue slot from a ready context"
  issue.op = NODE_WRITE_OP & exists c: context_t do contexts[c].state = READY end;

cover "every context in hand"
  forall c: context_t do contexts[c].state != FREE end;
