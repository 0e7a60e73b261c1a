-- Sequencer pipeline, cycle by cycle

const
  KEY_COUNT: 2;
  WAY_COUNT: 2;
  SLOT_COUNT: 2;
  DEPTH: 6;
  ERROR_LIMIT: 2;
  UPDATE_LIMIT: 2;

  -- bad rule: retire the bank when the fence clear is sent
  RETIRE_AT_START: false;
  -- stronger check: a write is refused after any read that found its
  -- bucket bad, even one whose fence bit is not set yet
  STRICT_FENCE_RACE: false;

type
  KeyId: 0..KEY_COUNT - 1;
  WayId: 0..WAY_COUNT - 1;
  SlotId: 0..SLOT_COUNT - 1;
  Stage: 0..DEPTH - 1;
  ErrorCount: 0..ERROR_LIMIT;
  UpdateCount: 0..UPDATE_LIMIT;

  Entry: record
    valid: boolean;
    key: KeyId;
    hit: boolean;
  end;

  Way: record
    slots: array [SlotId] of Entry;
    fenced: boolean;
    bad: boolean;
  end;

  BankEntry: record
    valid: boolean;
    key: KeyId;
    way: WayId;
  end;

  OpKind: enum { LOOKUP, READ_KEY, WRITE, SCRUB, WRITEBACK, CLEAR_FENCE, BANK_WRITE };

  -- one slot of the pipeline, E0 at stage 0 and the memory edge E2 at
  -- the move from stage 1 to stage 2
  Op: record
    kind: OpKind;
    key: KeyId;
    way: WayId;
    slot: SlotId;
    valid: boolean;
    found_bad: array [WayId] of boolean;
    hit: array [WayId] of boolean;
    hit_slot: array [WayId] of SlotId;
    free: array [WayId] of array [SlotId] of boolean;
    refused: boolean;
  end;

  Task: enum { T_NONE, T_INSERT, T_DELETE, T_REPAIR };

  Step: enum { P_IDLE, P_READ, P_READ_WAIT, P_WRITE, P_WRITE_WAIT,
               P_BANK, P_SCRUB, P_SCRUB_WAIT, P_WRITEBACK, P_WRITEBACK_WAIT,
               P_CLEAR, P_CLEAR_WAIT };

var
  errors: ErrorCount;
  updates: UpdateCount;
  lookup_cycle: boolean;
  table: array [WayId] of Way;
  bank: BankEntry;
  committed_bank: BankEntry;
  pipe: array [Stage] of Op;
  pending_fence: array [WayId] of boolean;

  task: Task;
  step: Step;
  task_key: KeyId;
  task_way: WayId;
  task_slot: SlotId;
  task_move: boolean;
  task_replay: boolean;

  parked: boolean;
  parked_task: Task;
  parked_key: KeyId;
  park_map: boolean;

  believed: array [KeyId] of boolean;

function key_live(key: KeyId): boolean;
begin
  return (bank.valid & bank.key = key) |
         exists w: WayId do exists s: SlotId do
           !table[w].fenced & table[w].slots[s].valid & table[w].slots[s].key = key
         end end;
end;

procedure clear_entry(var entry: Entry);
begin
  entry.valid := false;
  entry.hit := false;
  undefine entry.key;
end;

procedure clear_bank(var entry: BankEntry);
begin
  entry.valid := false;
  undefine entry.key;
  undefine entry.way;
end;

procedure end_task();
begin
  task := T_NONE;
  step := P_IDLE;
  undefine task_key;
  undefine task_way;
  undefine task_slot;
  undefine task_move;
  task_replay := false;
end;

procedure park_task();
begin
  if task_replay then
    -- stays parked, waits for the next repair
  else
    parked := true;
    parked_task := task;
    parked_key := task_key;
    park_map := true;
  end;
  end_task();
end;

procedure unpark();
begin
  parked := false;
  undefine parked_task;
  undefine parked_key;
  park_map := false;
end;

-- memory edge E2 of the op leaving stage 1
procedure memory_edge(var op: Op);
var hit: boolean;
begin
  switch op.kind
  case LOOKUP, READ_KEY:
    if op.kind = LOOKUP then
    end;
    hit := bank.valid & bank.key = op.key & op.kind = LOOKUP;
    for w: WayId do
      op.found_bad[w] := false;
      op.hit[w] := false;
      if !table[w].fenced then
        if table[w].bad then
          op.found_bad[w] := true;
          pending_fence[w] := true;
        else
          for s: SlotId do
            op.free[w][s] := !table[w].slots[s].valid;
            if table[w].slots[s].valid & table[w].slots[s].key = op.key then
              op.hit[w] := true;
              op.hit_slot[w] := s;
              hit := true;
            end;
          end;
        end;
      end;
    end;
    -- A key with no update pending is found whenever no way is fenced or the
    -- bank holds it, through every step of a repair.
    if op.kind = LOOKUP & believed[op.key] & !(parked & parked_key = op.key) &
       !((task = T_INSERT | task = T_DELETE) & task_key = op.key) then
      if (committed_bank.valid & committed_bank.key = op.key) |
         !exists w: WayId do table[w].fenced | op.found_bad[w] end then
        assert hit "lookup misses a key that software holds";
      end;
    end;
  case WRITE:
    if STRICT_FENCE_RACE then
      assert table[op.way].fenced | !pending_fence[op.way] | !op.valid
        "write lands after a read found its bucket bad";
    end;
    if table[op.way].fenced then
      op.refused := true;
    else
      op.refused := false;
      table[op.way].slots[op.slot].valid := op.valid;
      table[op.way].slots[op.slot].hit := op.valid;
      if op.valid then
        table[op.way].slots[op.slot].key := op.key;
      else
        undefine table[op.way].slots[op.slot].key;
      end;
    end;
  case SCRUB:
    for s: SlotId do
      clear_entry(table[op.way].slots[s]);
    end;
    table[op.way].bad := false;
    pending_fence[op.way] := false;
  case WRITEBACK:
    table[op.way].slots[op.slot].valid := true;
    table[op.way].slots[op.slot].key := op.key;
    table[op.way].slots[op.slot].hit := true;
  case CLEAR_FENCE:
    table[op.way].fenced := false;
    clear_bank(committed_bank);
    if !RETIRE_AT_START then
      clear_bank(bank);
    end;
  case BANK_WRITE:
    bank.valid := true;
    bank.key := op.key;
    bank.way := op.way;
    committed_bank := bank;
  end;
end;

-- answer at E6 of a sequencer op
procedure answer(op: Op);
var chosen: boolean;
begin
  switch step
  case P_READ_WAIT:
    if op.kind != READ_KEY then
      error "read wait got another answer";
    end;
    if exists w: WayId do op.found_bad[w] | table[w].fenced end & task != T_REPAIR then
      park_task();
    else
      chosen := false;
      if task = T_REPAIR then
        if exists w: WayId do w != task_way & op.hit[w] end then
          chosen := false;
        else
          for w: WayId do
            for s: SlotId do
              if !chosen & w != task_way & !table[w].fenced & !op.found_bad[w] & op.free[w][s] then
                chosen := true;
                task_slot := s;
              end;
            end;
          end;
        end;
        task_move := chosen;
        if chosen then
          step := P_WRITE;
        else
          step := P_SCRUB;
        end;
      else
        for w: WayId do
          if !chosen & op.hit[w] then
            chosen := true;
            task_way := w;
            task_slot := op.hit_slot[w];
          end;
        end;
        if task = T_INSERT & !chosen then
          for w: WayId do
            for s: SlotId do
              if !chosen & op.free[w][s] then
                chosen := true;
                task_way := w;
                task_slot := s;
              end;
            end;
          end;
        end;
        if chosen then
          step := P_WRITE;
        else
          if task = T_INSERT then
            believed[task_key] := false;
          end;
          if task_replay then
            unpark();
          end;
          end_task();
        end;
      end;
    end;
  case P_WRITE_WAIT:
    if op.kind != WRITE then
      error "write wait got another answer";
    end;
    if task = T_REPAIR then
      task_move := !op.refused;
      step := P_SCRUB;
    elsif op.refused then
      park_task();
    else
      if task_replay then
        unpark();
      end;
      end_task();
    end;
  case P_SCRUB_WAIT:
    if op.kind != SCRUB then
      error "scrub wait got another answer";
    end;
    if bank.valid & !task_move then
      step := P_WRITEBACK;
    else
      step := P_CLEAR;
    end;
  case P_WRITEBACK_WAIT:
    if op.kind != WRITEBACK then
      error "write-back wait got another answer";
    end;
    step := P_CLEAR;
  case P_CLEAR_WAIT:
    if op.kind != CLEAR_FENCE then
      error "fence clear wait got another answer";
    end;
    end_task();
  else
    error "answer with no op outstanding";
  end;
end;

procedure launch(kind: OpKind);
begin
  undefine pipe[0];
  pipe[0].kind := kind;
end;

startstate
begin
  errors := 0;
  updates := 0;
  lookup_cycle := true;
  for w: WayId do
    for s: SlotId do
      clear_entry(table[w].slots[s]);
    end;
    table[w].fenced := false;
    table[w].bad := false;
    pending_fence[w] := false;
  end;
  clear_bank(bank);
  clear_bank(committed_bank);
  undefine pipe;
  end_task();
  parked := false;
  undefine parked_task;
  undefine parked_key;
  park_map := false;
  for k: KeyId do
    believed[k] := false;
  end;
end;

-- Soft error in a way

ruleset w: WayId do
  rule "corrupt way"
    errors < ERROR_LIMIT & !table[w].bad & !table[w].fenced
  ==>
  begin
    errors := errors + 1;
    table[w].bad := true;
  end;
endruleset;

-- Software starts an update or a repair

ruleset k: KeyId do
  rule "software insert"
    task = T_NONE & !parked & updates < UPDATE_LIMIT
  ==>
  begin
    updates := updates + 1;
    believed[k] := true;
    task := T_INSERT;
    task_key := k;
    step := P_READ;
    if park_map | exists w: WayId do table[w].fenced end then
      park_task();
    end;
  end;

  rule "software delete"
    task = T_NONE & !parked & updates < UPDATE_LIMIT
  ==>
  begin
    updates := updates + 1;
    believed[k] := false;
    task := T_DELETE;
    task_key := k;
    step := P_READ;
    if park_map | exists w: WayId do table[w].fenced end then
      park_task();
    end;
  end;
endruleset;

-- Repair of a fenced way, the key located and written to the bank first

function live_in_way(k: KeyId): boolean;
begin
  return exists v: WayId do exists s: SlotId do
    !table[v].fenced & table[v].slots[s].valid & table[v].slots[s].key = k
  end end;
end;

-- The bank has one entry, so a repair starts only when one key needs it.
ruleset w: WayId; k: KeyId do
  rule "software repairs way"
    task = T_NONE & table[w].fenced & !bank.valid & believed[k] & !live_in_way(k) &
    forall j: KeyId do (j != k & believed[j]) -> live_in_way(j) end
  ==>
  begin
    task := T_REPAIR;
    task_way := w;
    task_key := k;
    step := P_BANK;
  end;
endruleset;

rule "replay parked update"
  task = T_NONE & parked & !exists w: WayId do table[w].fenced end
==>
begin
  task := parked_task;
  task_key := parked_key;
  task_replay := true;
  step := P_READ;
end;

-- Run one clock edge of the stages already filled
procedure edge();
var done: Op; has_done: boolean;
begin
  -- run the memory edge of the op leaving stage 1
  if !isundefined(pipe[1].kind) then
    memory_edge(pipe[1]);
  end;

  -- set fence bits at E5
  if !isundefined(pipe[4].kind) then
    if pipe[4].kind = LOOKUP | pipe[4].kind = READ_KEY then
      for w: WayId do
        if pipe[4].found_bad[w] then
          table[w].fenced := true;
          pending_fence[w] := false;
        end;
      end;
    end;
  end;

  -- set hit bits at E6
  has_done := !isundefined(pipe[5].kind);
  if has_done then
    done := pipe[5];
    if done.kind = LOOKUP then
      for w: WayId do
        if done.hit[w] & !table[w].fenced then
          if table[w].slots[done.hit_slot[w]].valid then
            table[w].slots[done.hit_slot[w]].hit := true;
          end;
        end;
      end;
    end;
  end;

  -- shift the pipeline
  for i: Stage do
    if DEPTH - 1 - i > 0 then
      pipe[DEPTH - 1 - i] := pipe[DEPTH - 2 - i];
    end;
  end;
  undefine pipe[0];

  -- deliver the answer of a sequencer op
  if has_done then
    if done.kind != LOOKUP & done.kind != BANK_WRITE then
      answer(done);
    end;
  end;
end;

-- One cycle without a lookup; the sequencer may use it as an idle slot

rule "idle cycle"
  true
==>
begin
  edge();
  if !lookup_cycle then
    switch step
    case P_READ:
      launch(READ_KEY);
      pipe[0].key := task_key;
      step := P_READ_WAIT;
    case P_WRITE:
      launch(WRITE);
      pipe[0].key := task_key;
      if task = T_REPAIR then
        pipe[0].way := 1 - task_way;
        pipe[0].valid := true;
      else
        pipe[0].way := task_way;
        pipe[0].valid := task = T_INSERT;
      end;
      pipe[0].slot := task_slot;
      step := P_WRITE_WAIT;
    case P_BANK:
      launch(BANK_WRITE);
      pipe[0].key := task_key;
      pipe[0].way := task_way;
      step := P_READ;
    case P_SCRUB:
      launch(SCRUB);
      pipe[0].way := task_way;
      step := P_SCRUB_WAIT;
    case P_WRITEBACK:
      launch(WRITEBACK);
      pipe[0].way := task_way;
      pipe[0].key := task_key;
      pipe[0].slot := 0;
      step := P_WRITEBACK_WAIT;
    case P_CLEAR:
      launch(CLEAR_FENCE);
      pipe[0].way := task_way;
      if RETIRE_AT_START then
        clear_bank(bank);
      end;
      step := P_CLEAR_WAIT;
    else
    end;
  end;
  lookup_cycle := !lookup_cycle;
end;

-- One cycle with a lookup, every other cycle at most

ruleset k: KeyId do
  rule "lookup cycle"
    lookup_cycle
  ==>
  begin
    edge();
    launch(LOOKUP);
    pipe[0].key := k;
    lookup_cycle := false;
  end;
endruleset;

invariant "one live way copy of a key"
  forall k: KeyId do
    forall v: WayId do forall s: SlotId do forall x: WayId do forall t: SlotId do
      (!table[v].fenced & !table[x].fenced &
       table[v].slots[s].valid & table[x].slots[t].valid &
       table[v].slots[s].key = k & table[x].slots[t].key = k)
      -> (v = x & s = t)
    end end end end
  end;
