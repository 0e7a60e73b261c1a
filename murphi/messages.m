-- Update, repair and replay messages

const
  KEY_COUNT: 2;
  WAY_COUNT: 2;
  BUCKET_COUNT: 1;
  SLOT_COUNT: 2;
  QUEUE_SIZE: 2;
  BANK_SIZE: 2;
  VALUE_COUNT: 2;
  ERROR_LIMIT: 2;
  UPDATE_LIMIT: 3;

  -- bad rules, each false in the real design
  REPLAY_AT_TAIL: false;
  SWEEP_PARKED_INDEX: false;
  KEEP_BANK_DUPLICATE: false;
  SKIP_LOCATE: false;
  NOT_FENCED_NO_PASS: false;
  REPAIR_READ_CLEARS_HITS: false;
  WRITE_BACK_DUPLICATE: false;
  UPDATE_IGNORES_BANK: false;

type
  KeyId: 0..KEY_COUNT - 1;
  WayId: 0..WAY_COUNT - 1;
  BucketId: 0..BUCKET_COUNT - 1;
  SlotId: 0..SLOT_COUNT - 1;
  QueueIndex: 0..QUEUE_SIZE - 1;
  QueueCount: 0..QUEUE_SIZE;
  BankIndex: 0..BANK_SIZE - 1;
  Value: 1..VALUE_COUNT;
  Ticket: 0..QUEUE_SIZE;
  SlotMask: array [SlotId] of boolean;
  ErrorCount: 0..ERROR_LIMIT;
  UpdateCount: 0..UPDATE_LIMIT;

  Entry: record
    valid: boolean;
    key: KeyId;
    value: Value;
    hit: boolean;
    -- hit or written since the last sweep visit, a copy of hit that only
    -- the visit clears
    recent: boolean;
  end;

  Bucket: record
    slots: array [SlotId] of Entry;
    fenced: boolean;
    bad: boolean;
  end;

  BankEntry: record
    valid: boolean;
    key: KeyId;
    value: Value;
    way: WayId;
    bucket: BucketId;
  end;

  MapEntry: record
    present: boolean;
    value: Value;
  end;

  Operation: enum { INSERT, DELETE, AGE_OUT };

  -- ticket counts the earlier updates of the key still outstanding,
  -- saved marks slots hit or written after its age-out started
  Update: record
    op: Operation;
    key: KeyId;
    value: Value;
    ticket: Ticket;
    way: WayId;
    bucket: BucketId;
    mask: SlotMask;
    saved: SlotMask;
  end;

  Agent: enum { UPDATER, REPAIRER };

  CommandKind: enum { CMD_INSERT, CMD_DELETE, CMD_LOCATE, CMD_BANK_WRITE,
                      CMD_BANK_CLEAR, CMD_REPAIR };

  Command: record
    kind: CommandKind;
    source: Agent;
    key: KeyId;
    value: Value;
    way: WayId;
    bucket: BucketId;
    index: BankIndex;
    waited: boolean;
  end;

  Outcome: enum { DONE, PARKED, REJECTED, TABLE_FULL, NOT_FOUND, NOT_FENCED,
                  IN_WAY, NOT_IN_WAY };

  Reply: record
    full: boolean;
    target: Agent;
    outcome: Outcome;
  end;

  WayOp: enum { READ_KEY, WRITE, SWEEP, AGE, READ_BUCKET, SCRUB, WRITEBACK,
                CLEAR_FENCE };

  WayRequest: record
    full: boolean;
    op: WayOp;
    key: KeyId;
    value: Value;
    valid: boolean;
    way: WayId;
    bucket: BucketId;
    slot: SlotId;
    mask: SlotMask;
  end;

  AnswerKind: enum { KEY_ANSWER, SWEEP_ANSWER, BUCKET_ANSWER, WRITTEN, REFUSED,
                     SCRUBBED, CLEARED };

  WayAnswer: record
    full: boolean;
    kind: AnswerKind;
    fenced: array [WayId] of boolean;
    hit: array [WayId] of boolean;
    hit_slot: array [WayId] of SlotId;
    free: array [WayId] of SlotMask;
  end;

  SequencerPhase: enum { S_IDLE, S_KEY_READ, S_KEY_WRITE, S_LOCATE_READ,
                         S_SWEEP_READ, S_AGE_WRITE };

  RepairPhase: enum { R_IDLE, R_READ, R_KEY_READ, R_MOVE, R_SCRUB,
                      R_WRITEBACK, R_CLEAR };

  Fate: enum { F_PENDING, F_MOVED, F_DROPPED, F_KEEP, F_WRITTEN_BACK };

  JobPhase: enum { J_IDLE, J_NEXT_KEY, J_LOCATE, J_LOCATE_WAIT, J_BANK,
                   J_BANK_WAIT, J_REPAIR, J_REPAIR_WAIT, J_CLEAR, J_CLEAR_WAIT };

  FenceEvent: record
    valid: boolean;
    overflow: boolean;
    bucket: BucketId;
  end;

var
  errors: ErrorCount;
  updates: UpdateCount;
  table: array [WayId] of array [BucketId] of Bucket;
  bank: array [BankIndex] of BankEntry;
  events: array [WayId] of FenceEvent;

  queue: array [QueueIndex] of Update;
  queued: QueueCount;
  -- pass_left counts from the head to the mark. pass_due is set from a
  -- repair end until the head is replayed, and only the order check reads it.
  pass_left: QueueCount;
  repair_end: boolean;
  pass_due: boolean;

  phase: SequencerPhase;
  current: Update;
  current_parked: boolean;
  current_source: Agent;
  sweep_index: BucketId;
  sweep_candidates: array [WayId] of SlotMask;
  sweep_saved: array [WayId] of SlotMask;

  command: Command;
  command_full: boolean;
  reply: Reply;
  request: WayRequest;

  repair_phase: RepairPhase;
  repair_way: WayId;
  repair_bucket: BucketId;
  repair_index: BankIndex;
  fate: array [BankIndex] of Fate;
  writeback_slot: SlotId;

  believed: array [KeyId] of MapEntry;
  applied: array [KeyId] of MapEntry;
  updater_busy: boolean;
  updater_prior: MapEntry;
  updater_key: KeyId;

  job_phase: JobPhase;
  job_way: WayId;
  job_bucket: BucketId;
  job_key: KeyId;
  job_scan: boolean;
  job_written: array [BankIndex] of boolean;

-- hash of each key in each way: both keys share bucket 0 of way 0,
-- and part in way 1
function home(key: KeyId; way: WayId): BucketId;
begin
  if way = 0 then
    return 0;
  end;
  return key % BUCKET_COUNT;
end;

function fenced_key(key: KeyId): boolean;
begin
  return exists w: WayId do table[w][home(key, w)].fenced end;
end;

function touches(update: Update; index: BucketId): boolean;
begin
  if update.op = AGE_OUT then
    return update.bucket = index;
  end;
  return exists w: WayId do home(update.key, w) = index end;
end;

function parked_at(index: BucketId): boolean;
begin
  return exists q: QueueIndex do q < queued & touches(queue[q], index) end;
end;

function outstanding(key: KeyId): Ticket;
var count: Ticket;
begin
  count := 0;
  for q: QueueIndex do
    if q < queued & queue[q].op != AGE_OUT & queue[q].key = key then
      count := count + 1;
    end;
  end;
  if phase != S_IDLE & !current_parked & !isundefined(current.op) then
    if current.op != AGE_OUT & current.key = key then
      count := count + 1;
    end;
  end;
  return count;
end;

-- value a key takes after an update, absent for a delete
function admissible(key: KeyId; present: boolean; value: Value): boolean;
begin
  if applied[key].present = present then
    if !present | applied[key].value = value then
      return true;
    end;
  end;
  for q: QueueIndex do
    if q < queued & queue[q].op != AGE_OUT & queue[q].key = key then
      if (queue[q].op = INSERT) = present then
        if !present | queue[q].value = value then
          return true;
        end;
      end;
    end;
  end;
  if phase != S_IDLE & !current_parked & !isundefined(current.op) then
    if current.op != AGE_OUT & current.key = key & (current.op = INSERT) = present then
      if !present | current.value = value then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure raise_fence(way: WayId; bucket: BucketId);
begin
  table[way][bucket].fenced := true;
  if !events[way].valid then
    events[way].valid := true;
    events[way].bucket := bucket;
    events[way].overflow := false;
  elsif events[way].bucket != bucket then
    events[way].overflow := true;
  end;
end;

procedure clear_bank_entry(var entry: BankEntry);
begin
  entry.valid := false;
  undefine entry.key;
  undefine entry.value;
  undefine entry.way;
  undefine entry.bucket;
end;

-- remove the bank copies of a key that an update has settled
procedure drop_bank_copies(key: KeyId);
begin
  if !UPDATE_IGNORES_BANK then
    for i: BankIndex do
      if bank[i].valid & bank[i].key = key then
        clear_bank_entry(bank[i]);
      end;
    end;
  end;
end;

procedure clear_entry(var entry: Entry);
begin
  entry.valid := false;
  entry.hit := false;
  entry.recent := false;
  undefine entry.key;
  undefine entry.value;
end;

procedure set_hit(var entry: Entry);
begin
  entry.hit := true;
  entry.recent := true;
end;

-- mark age-outs in flight or parked whose slot was hit or written
procedure protect(way: WayId; bucket: BucketId; slot: SlotId);
begin
  for q: QueueIndex do
    if q < queued & queue[q].op = AGE_OUT then
      if queue[q].way = way & queue[q].bucket = bucket & queue[q].mask[slot] then
        queue[q].saved[slot] := true;
      end;
    end;
  end;
  if phase = S_AGE_WRITE & current.way = way & current.bucket = bucket then
    if current.mask[slot] then
      current.saved[slot] := true;
    end;
  end;
  if (phase = S_AGE_WRITE | phase = S_SWEEP_READ) & sweep_index = bucket then
    if !isundefined(sweep_candidates[way][slot]) then
      if sweep_candidates[way][slot] then
        sweep_saved[way][slot] := true;
      end;
    end;
  end;
end;

procedure send_reply(target: Agent; outcome: Outcome);
begin
  assert !reply.full "reply channel busy";
  reply.full := true;
  reply.target := target;
  reply.outcome := outcome;
end;

procedure send_request(op: WayOp; way: WayId; bucket: BucketId);
begin
  assert !request.full "way request channel busy";
  undefine request;
  request.full := true;
  request.op := op;
  request.way := way;
  request.bucket := bucket;
end;

procedure pop_queue();
begin
  for q: QueueIndex do
    if q + 1 < queued then
      queue[q] := queue[q + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
  if pass_left > 0 then
    pass_left := pass_left - 1;
  end;
end;

-- Replay is ready while the head is short of the mark. In the cycle in which
-- a repair ends the mark has not moved yet, so the whole queue counts.
function ready(): boolean;
begin
  if repair_end then
    return queued != 0;
  end;
  return pass_left > 0;
end;

-- move the mark to the tail at the edge after a repair end
procedure pass_mark();
begin
  if repair_end then
    pass_left := queued;
    repair_end := false;
  end;
end;

-- rotate the head to the tail, the bad replay rule
procedure requeue_head();
var head: Update;
begin
  head := queue[0];
  pop_queue();
  queue[queued] := head;
  queued := queued + 1;
end;

procedure finish_current();
begin
  undefine current;
  current_parked := false;
  undefine current_source;
  phase := S_IDLE;
end;

-- take effect in arrival order
procedure take_effect(change: boolean; present: boolean; value: Value);
var key: KeyId;
begin
  key := current.key;
  assert current.ticket = 0 "update to a key took effect ahead of an earlier one";
  for q: QueueIndex do
    if q < queued & queue[q].op != AGE_OUT & queue[q].key = key & !(current_parked & q = 0) then
      assert queue[q].ticket > 0 "two updates of a key hold the same place";
      queue[q].ticket := queue[q].ticket - 1;
    end;
  end;
  if change then
    applied[key].present := present;
    if present then
      applied[key].value := value;
    else
      undefine applied[key].value;
    end;
  end;
end;

-- end an insert or delete that took effect or found nothing to do
procedure complete_update(outcome: Outcome);
begin
  if current_parked then
    pop_queue();
  else
    send_reply(current_source, outcome);
  end;
  finish_current();
end;

-- park the update in flight, or keep a replayed one where it is
procedure park_current();
begin
  if current_parked then
    if REPLAY_AT_TAIL then
      requeue_head();
    end;
    pass_left := 0;
  elsif queued < QUEUE_SIZE then
    queue[queued] := current;
    queued := queued + 1;
    if current.op != AGE_OUT then
      send_reply(current_source, PARKED);
    end;
  elsif current.op != AGE_OUT then
    send_reply(current_source, REJECTED);
  end;
end;

procedure next_age_out(start: WayId);
var chosen: boolean;
begin
  chosen := false;
  for w: WayId do
    if !chosen & w >= start then
      if exists s: SlotId do sweep_candidates[w][s] end then
        chosen := true;
        undefine current;
        current.op := AGE_OUT;
        current.way := w;
        current.bucket := sweep_index;
        current.mask := sweep_candidates[w];
        current.saved := sweep_saved[w];
        current_parked := false;
        for s: SlotId do
          sweep_candidates[w][s] := false;
        end;
        send_request(AGE, w, sweep_index);
        request.mask := current.mask;
        phase := S_AGE_WRITE;
      end;
    end;
  end;
  if !chosen then
    undefine sweep_candidates;
    undefine sweep_saved;
    undefine current;
    current_parked := false;
    phase := S_IDLE;
    sweep_index := (sweep_index + 1) % BUCKET_COUNT;
  end;
end;

-- look for the next bank entry of the bucket under repair
procedure next_bank_entry(start: BankIndex; first: boolean);
var found: boolean;
begin
  found := false;
  for i: BankIndex do
    if !found & (i > start | (first & i = start)) then
      if bank[i].valid & bank[i].way = repair_way & bank[i].bucket = repair_bucket then
        found := true;
        repair_index := i;
        fate[i] := F_PENDING;
        send_request(READ_KEY, repair_way, repair_bucket);
        request.key := bank[i].key;
        repair_phase := R_KEY_READ;
      end;
    end;
  end;
  if !found then
    undefine repair_index;
    send_request(SCRUB, repair_way, repair_bucket);
    repair_phase := R_SCRUB;
  end;
end;

-- an earlier entry of this repair with the same key is queued for write-back
function kept_earlier(index: BankIndex): boolean;
begin
  for i: BankIndex do
    if i < index & !isundefined(fate[i]) then
      if fate[i] = F_KEEP & bank[i].key = bank[index].key then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure next_writeback();
var found: boolean;
begin
  found := false;
  for i: BankIndex do
    if !found & !isundefined(fate[i]) then
      if fate[i] = F_KEEP then
        found := true;
        repair_index := i;
        send_request(WRITEBACK, repair_way, repair_bucket);
        request.slot := writeback_slot;
        request.key := bank[i].key;
        request.value := bank[i].value;
        request.valid := true;
        repair_phase := R_WRITEBACK;
      end;
    end;
  end;
  if !found then
    undefine repair_index;
    send_request(CLEAR_FENCE, repair_way, repair_bucket);
    repair_phase := R_CLEAR;
  end;
end;

procedure end_repair(outcome: Outcome);
begin
  repair_phase := R_IDLE;
  undefine repair_way;
  undefine repair_bucket;
  undefine repair_index;
  undefine fate;
  undefine writeback_slot;
  if !(NOT_FENCED_NO_PASS & outcome = NOT_FENCED) then
    repair_end := true;
  end;
  pass_due := queued > 0;
  send_reply(REPAIRER, outcome);
end;

procedure next_job_bucket();
begin
  for i: BankIndex do
    job_written[i] := false;
  end;
  if job_scan & job_bucket + 1 < BUCKET_COUNT then
    job_bucket := job_bucket + 1;
    job_key := 0;
    job_phase := J_NEXT_KEY;
  else
    job_phase := J_IDLE;
    undefine job_way;
    undefine job_bucket;
    undefine job_key;
    job_scan := false;
  end;
end;

procedure advance_key();
begin
  if job_key + 1 < KEY_COUNT then
    job_key := job_key + 1;
    job_phase := J_NEXT_KEY;
  else
    job_phase := J_REPAIR;
  end;
end;

-- Software learns of an age-out from AGE_LAST. The entry removed is older
-- than any update of the key not yet taken by the sequencer.
procedure age_out(key: KeyId);
begin
  if updater_busy & updater_key = key then
    updater_prior.present := false;
    undefine updater_prior.value;
  end;
  if outstanding(key) = 0 & !(updater_busy & updater_key = key & command_full &
                                 command.source = UPDATER) then
    believed[key].present := false;
    undefine believed[key].value;
  end;
  applied[key].present := false;
  undefine applied[key].value;
end;

procedure post(kind: CommandKind; source: Agent);
begin
  assert !command_full "command slot busy";
  undefine command;
  command_full := true;
  command.kind := kind;
  command.source := source;
  command.waited := repair_phase != R_IDLE;
end;

startstate
begin
  errors := 0;
  updates := 0;
  for w: WayId do
    for b: BucketId do
      for s: SlotId do
        clear_entry(table[w][b].slots[s]);
      end;
      table[w][b].fenced := false;
      table[w][b].bad := false;
    end;
    events[w].valid := false;
    events[w].overflow := false;
    undefine events[w].bucket;
  end;
  for i: BankIndex do
    clear_bank_entry(bank[i]);
  end;
  undefine queue;
  queued := 0;
  pass_left := 0;
  repair_end := false;
  pass_due := false;
  phase := S_IDLE;
  undefine current;
  current_parked := false;
  undefine current_source;
  sweep_index := 0;
  undefine sweep_candidates;
  undefine sweep_saved;
  undefine command;
  command_full := false;
  undefine reply;
  reply.full := false;
  undefine request;
  request.full := false;
  repair_phase := R_IDLE;
  undefine repair_way;
  undefine repair_bucket;
  undefine repair_index;
  undefine fate;
  undefine writeback_slot;
  for k: KeyId do
    believed[k].present := false;
    undefine believed[k].value;
    applied[k].present := false;
    undefine applied[k].value;
  end;
  updater_busy := false;
  undefine updater_prior;
  undefine updater_key;
  job_phase := J_IDLE;
  undefine job_way;
  undefine job_bucket;
  undefine job_key;
  job_scan := false;
  for i: BankIndex do
    job_written[i] := false;
  end;
end;

-- Environment: soft errors and lookups

ruleset w: WayId; b: BucketId do
  rule "corrupt bucket"
    !table[w][b].bad & !table[w][b].fenced & errors < ERROR_LIMIT
  ==>
  begin
    errors := errors + 1;
    table[w][b].bad := true;
  end;
endruleset;

ruleset k: KeyId do
  rule "lookup"
    true
  ==>
  var
    found: boolean;
    fence_hit: boolean;
    value: Value;
    b: BucketId;
  begin
    found := false;
    fence_hit := false;
    for w: WayId do
      b := home(k, w);
      if table[w][b].fenced then
        fence_hit := true;
      elsif table[w][b].bad then
        raise_fence(w, b);
        fence_hit := true;
      else
        for s: SlotId do
          if table[w][b].slots[s].valid & table[w][b].slots[s].key = k then
            assert !found | value = table[w][b].slots[s].value "lookup finds two results";
            found := true;
            value := table[w][b].slots[s].value;
            set_hit(table[w][b].slots[s]);
            protect(w, b, s);
          end;
        end;
      end;
    end;
    for i: BankIndex do
      if bank[i].valid & bank[i].key = k then
        assert !found | value = bank[i].value "lookup finds two results";
        found := true;
        value := bank[i].value;
      end;
    end;
    if found then
      assert admissible(k, true, value) "lookup result differs from the table contents";
    elsif !fence_hit then
      assert admissible(k, false, 1) "lookup misses a key that is present";
    end;
  end;
endruleset;

-- Software: updates

ruleset k: KeyId; v: Value do
  rule "software insert"
    !updater_busy & !command_full & updates < UPDATE_LIMIT
  ==>
  begin
    updates := updates + 1;
    post(CMD_INSERT, UPDATER);
    command.key := k;
    command.value := v;
    updater_busy := true;
    updater_key := k;
    updater_prior := believed[k];
    believed[k].present := true;
    believed[k].value := v;
  end;
endruleset;

ruleset k: KeyId do
  rule "software delete"
    !updater_busy & !command_full & updates < UPDATE_LIMIT
  ==>
  begin
    updates := updates + 1;
    post(CMD_DELETE, UPDATER);
    command.key := k;
    updater_busy := true;
    updater_key := k;
    updater_prior := believed[k];
    believed[k].present := false;
    undefine believed[k].value;
  end;
endruleset;

rule "updater takes reply"
  reply.full & reply.target = UPDATER
==>
begin
  assert updater_busy "reply to an idle updater";
  switch reply.outcome
  case DONE, PARKED, NOT_FOUND:
  case REJECTED, TABLE_FULL:
    believed[updater_key] := updater_prior;
  else
    error "updater got an unexpected reply";
  end;
  updater_busy := false;
  undefine updater_key;
  undefine updater_prior;
  undefine reply;
  reply.full := false;
end;

-- Software: repair procedure

ruleset w: WayId do
  rule "software reads fence event"
    job_phase = J_IDLE & events[w].valid
  ==>
  begin
    job_way := w;
    job_scan := events[w].overflow;
    if job_scan then
      job_bucket := 0;
    else
      job_bucket := events[w].bucket;
    end;
    job_key := 0;
    events[w].valid := false;
    events[w].overflow := false;
    undefine events[w].bucket;
    job_phase := J_NEXT_KEY;
  end;
endruleset;

-- Wait for the outcome of an update in flight before reading the shadow
-- store, because a rejected update leaves the old value in force.
rule "software picks next key"
  job_phase = J_NEXT_KEY & !updater_busy
==>
begin
  if believed[job_key].present & home(job_key, job_way) = job_bucket then
    if SKIP_LOCATE then
      job_phase := J_BANK;
    else
      job_phase := J_LOCATE;
    end;
  else
    advance_key();
  end;
end;

rule "software locates key"
  job_phase = J_LOCATE & !command_full
==>
begin
  post(CMD_LOCATE, REPAIRER);
  command.key := job_key;
  job_phase := J_LOCATE_WAIT;
end;

-- skip a key deleted since it was chosen
rule "software writes bank entry"
  job_phase = J_BANK & !command_full & !updater_busy
==>
var index: BankIndex; free: boolean;
begin
  if believed[job_key].present then
    free := false;
    for i: BankIndex do
      if !free & !bank[i].valid then
        free := true;
        index := i;
      end;
    end;
    assert free "no free bank entry for repair";
    post(CMD_BANK_WRITE, REPAIRER);
    command.key := job_key;
    command.value := believed[job_key].value;
    command.way := job_way;
    command.bucket := job_bucket;
    command.index := index;
    job_written[index] := true;
    job_phase := J_BANK_WAIT;
  else
    advance_key();
  end;
end;

rule "software repairs bucket"
  job_phase = J_REPAIR & !command_full
==>
begin
  post(CMD_REPAIR, REPAIRER);
  command.way := job_way;
  command.bucket := job_bucket;
  job_phase := J_REPAIR_WAIT;
end;

rule "software clears own bank entry"
  job_phase = J_CLEAR & !command_full
==>
var done: boolean;
begin
  done := true;
  for i: BankIndex do
    if done & job_written[i] then
      done := false;
      job_written[i] := false;
      post(CMD_BANK_CLEAR, REPAIRER);
      command.index := i;
      job_phase := J_CLEAR_WAIT;
    end;
  end;
  if done then
    next_job_bucket();
  end;
end;

rule "repairer takes reply"
  reply.full & reply.target = REPAIRER
==>
begin
  switch job_phase
  case J_LOCATE_WAIT:
    switch reply.outcome
    case IN_WAY:
      advance_key();
    case NOT_IN_WAY:
      job_phase := J_BANK;
    else
      error "locate gave an unexpected reply";
    end;
  case J_BANK_WAIT:
    if reply.outcome != DONE then
      error "bank write gave an unexpected reply";
    end;
    advance_key();
  case J_REPAIR_WAIT:
    switch reply.outcome
    case DONE:
      next_job_bucket();
    case NOT_FENCED:
      job_phase := J_CLEAR;
    else
      error "repair gave an unexpected reply";
    end;
  case J_CLEAR_WAIT:
    if reply.outcome != DONE then
      error "bank clear gave an unexpected reply";
    end;
    job_phase := J_CLEAR;
  else
    error "reply to an idle repairer";
  end;
  undefine reply;
  reply.full := false;
end;

-- Sequencer: command from the FIFO head

-- A command that waited at the FIFO head while a repair ran must not start
-- before that repair's replay pass.
rule "sequencer takes command"
  command_full & phase = S_IDLE & repair_phase = R_IDLE & !reply.full & !ready()
==>
begin
  assert !(command.waited & pass_due) "command that waited for a repair ran ahead of its replay pass";
  pass_mark();
  switch command.kind
  case CMD_INSERT, CMD_DELETE:
    undefine current;
    if command.kind = CMD_INSERT then
      current.op := INSERT;
      current.value := command.value;
    else
      current.op := DELETE;
    end;
    current.key := command.key;
    current.ticket := outstanding(command.key);
    current_parked := false;
    current_source := command.source;
    if fenced_key(command.key) |
       exists w: WayId do parked_at(home(command.key, w)) end then
      park_current();
      finish_current();
    else
      send_request(READ_KEY, 0, 0);
      undefine request.way;
      undefine request.bucket;
      request.key := current.key;
      phase := S_KEY_READ;
    end;
  case CMD_LOCATE:
    current_source := command.source;
    send_request(READ_KEY, 0, 0);
    undefine request.way;
    undefine request.bucket;
    request.key := command.key;
    phase := S_LOCATE_READ;
  case CMD_BANK_WRITE:
    bank[command.index].valid := true;
    bank[command.index].key := command.key;
    bank[command.index].value := command.value;
    bank[command.index].way := command.way;
    bank[command.index].bucket := command.bucket;
    send_reply(command.source, DONE);
  case CMD_BANK_CLEAR:
    clear_bank_entry(bank[command.index]);
    send_reply(command.source, DONE);
  case CMD_REPAIR:
    repair_way := command.way;
    repair_bucket := command.bucket;
    send_request(READ_BUCKET, command.way, command.bucket);
    repair_phase := R_READ;
  end;
  undefine command;
  command_full := false;
end;

-- Sequencer: replay of the queue head after a repair

rule "sequencer replays head"
  ready() & phase = S_IDLE & repair_phase = R_IDLE
==>
begin
  pass_mark();
  pass_due := false;
  current := queue[0];
  current_parked := true;
  if current.op = AGE_OUT then
    if table[current.way][current.bucket].fenced then
      park_current();
      finish_current();
    else
      send_request(AGE, current.way, current.bucket);
      request.mask := current.mask;
      phase := S_AGE_WRITE;
    end;
  elsif fenced_key(current.key) then
    park_current();
    finish_current();
  else
    send_request(READ_KEY, 0, 0);
    undefine request.way;
    undefine request.bucket;
    request.key := current.key;
    phase := S_KEY_READ;
  end;
end;

-- Sequencer: no job in the cycle in which a repair ends

rule "sequencer idles as a repair ends"
  repair_end & phase = S_IDLE & repair_phase = R_IDLE & !ready() & !command_full
==>
begin
  pass_mark();
end;

-- Sweeper: visit of one bucket index

rule "sweeper visits"
  phase = S_IDLE & repair_phase = R_IDLE & !ready() & !command_full
==>
begin
  pass_mark();
  if parked_at(sweep_index) & !SWEEP_PARKED_INDEX then
    sweep_index := (sweep_index + 1) % BUCKET_COUNT;
  else
    send_request(SWEEP, 0, sweep_index);
    undefine request.way;
    phase := S_SWEEP_READ;
  end;
end;

-- Sequencer: answers from the ways

procedure sequencer_receive(answer: WayAnswer);
var way: WayId; slot: SlotId; chosen: boolean;
begin
  switch phase
  case S_KEY_READ:
    if answer.kind != KEY_ANSWER then
      error "update read got an unexpected answer";
    end;
    if exists w: WayId do answer.fenced[w] end then
      park_current();
      finish_current();
    else
      chosen := false;
      for w: WayId do
        if !chosen & answer.hit[w] then
          chosen := true;
          way := w;
          slot := answer.hit_slot[w];
        end;
      end;
      if current.op = INSERT & !chosen then
        for w: WayId do
          for s: SlotId do
            if !chosen & answer.free[w][s] then
              chosen := true;
              way := w;
              slot := s;
            end;
          end;
        end;
      end;
      if chosen then
        send_request(WRITE, way, home(current.key, way));
        request.slot := slot;
        request.key := current.key;
        request.valid := current.op = INSERT;
        if current.op = INSERT then
          request.value := current.value;
        end;
        phase := S_KEY_WRITE;
      elsif current.op = INSERT then
        take_effect(false, true, 1);
        complete_update(TABLE_FULL);
      else
        drop_bank_copies(current.key);
        take_effect(true, false, 1);
        complete_update(NOT_FOUND);
      end;
    end;
  case S_KEY_WRITE:
    switch answer.kind
    case WRITTEN:
      drop_bank_copies(current.key);
      if current.op = INSERT then
        take_effect(true, true, current.value);
      else
        take_effect(true, false, 1);
      end;
      complete_update(DONE);
    case REFUSED:
      park_current();
      finish_current();
    else
      error "update write got an unexpected answer";
    end;
  case S_LOCATE_READ:
    if answer.kind != KEY_ANSWER then
      error "locate got an unexpected answer";
    end;
    if exists w: WayId do answer.hit[w] end then
      send_reply(current_source, IN_WAY);
    else
      send_reply(current_source, NOT_IN_WAY);
    end;
    finish_current();
  case S_SWEEP_READ:
    if answer.kind != SWEEP_ANSWER then
      error "sweep got an unexpected answer";
    end;
    next_age_out(0);
  case S_AGE_WRITE:
    way := current.way;
    switch answer.kind
    case WRITTEN:
      if current_parked then
        pop_queue();
        finish_current();
      elsif way + 1 < WAY_COUNT then
        next_age_out(way + 1);
      else
        next_age_out(way);
      end;
    case REFUSED:
      park_current();
      if current_parked then
        finish_current();
      elsif way + 1 < WAY_COUNT then
        next_age_out(way + 1);
      else
        next_age_out(way);
      end;
    else
      error "age-out got an unexpected answer";
    end;
  else
    error "answer with no request outstanding";
  end;
end;

-- Repair engine: answers from the ways

procedure repair_receive(answer: WayAnswer);
var way: WayId; slot: SlotId; chosen: boolean; index: BankIndex;
begin
  switch repair_phase
  case R_READ:
    if answer.kind != BUCKET_ANSWER then
      error "repair read got an unexpected answer";
    end;
    if answer.fenced[repair_way] then
      writeback_slot := 0;
      for i: BankIndex do
        undefine fate[i];
      end;
      next_bank_entry(0, true);
    else
      end_repair(NOT_FENCED);
    end;
  case R_KEY_READ:
    if answer.kind != KEY_ANSWER then
      error "repair key read got an unexpected answer";
    end;
    index := repair_index;
    if (!KEEP_BANK_DUPLICATE & exists w: WayId do w != repair_way & answer.hit[w] end) |
       (!WRITE_BACK_DUPLICATE & kept_earlier(index)) then
      fate[index] := F_DROPPED;
      next_bank_entry(index, false);
    else
      chosen := false;
      for w: WayId do
        for s: SlotId do
          if !chosen & w != repair_way & !answer.fenced[w] & answer.free[w][s] then
            chosen := true;
            way := w;
            slot := s;
          end;
        end;
      end;
      if chosen then
        send_request(WRITE, way, home(bank[index].key, way));
        request.slot := slot;
        request.key := bank[index].key;
        request.value := bank[index].value;
        request.valid := true;
        repair_phase := R_MOVE;
      else
        fate[index] := F_KEEP;
        next_bank_entry(index, false);
      end;
    end;
  case R_MOVE:
    index := repair_index;
    switch answer.kind
    case WRITTEN:
      fate[index] := F_MOVED;
    case REFUSED:
      -- a move refused by a new fence goes back into the bucket instead
      fate[index] := F_KEEP;
    else
      error "repair move got an unexpected answer";
    end;
    next_bank_entry(index, false);
  case R_SCRUB:
    if answer.kind != SCRUBBED then
      error "scrub got an unexpected answer";
    end;
    next_writeback();
  case R_WRITEBACK:
    if answer.kind != WRITTEN then
      error "write-back got an unexpected answer";
    end;
    fate[repair_index] := F_WRITTEN_BACK;
    if writeback_slot + 1 < SLOT_COUNT then
      writeback_slot := writeback_slot + 1;
      next_writeback();
    else
      send_request(CLEAR_FENCE, repair_way, repair_bucket);
      undefine repair_index;
      repair_phase := R_CLEAR;
    end;
  case R_CLEAR:
    if answer.kind != CLEARED then
      error "fence clear got an unexpected answer";
    end;
    end_repair(DONE);
  else
    error "repair engine in an unknown phase";
  end;
end;

-- Ways: one request, one answer

rule "ways answer"
  request.full
==>
var b: BucketId; answer: WayAnswer;
begin
  undefine answer;
  answer.full := true;
  switch request.op
  case READ_KEY:
    answer.kind := KEY_ANSWER;
    for w: WayId do
      b := home(request.key, w);
      answer.hit[w] := false;
      if !table[w][b].fenced & table[w][b].bad then
        raise_fence(w, b);
      end;
      answer.fenced[w] := table[w][b].fenced;
      if !table[w][b].fenced then
        for s: SlotId do
          answer.free[w][s] := !table[w][b].slots[s].valid;
          if table[w][b].slots[s].valid & table[w][b].slots[s].key = request.key then
            answer.hit[w] := true;
            answer.hit_slot[w] := s;
          end;
        end;
      end;
    end;
  case WRITE:
    b := home(request.key, request.way);
    if table[request.way][b].fenced then
      answer.kind := REFUSED;
    else
      answer.kind := WRITTEN;
      if request.valid then
        table[request.way][b].slots[request.slot].valid := true;
        table[request.way][b].slots[request.slot].key := request.key;
        table[request.way][b].slots[request.slot].value := request.value;
        set_hit(table[request.way][b].slots[request.slot]);
        protect(request.way, b, request.slot);
      else
        clear_entry(table[request.way][b].slots[request.slot]);
      end;
    end;
  case SWEEP:
    answer.kind := SWEEP_ANSWER;
    for w: WayId do
      b := request.bucket;
      if !table[w][b].fenced & table[w][b].bad then
        raise_fence(w, b);
      end;
      answer.fenced[w] := table[w][b].fenced;
      for s: SlotId do
        answer.free[w][s] := false;
        if !table[w][b].fenced then
          answer.free[w][s] := table[w][b].slots[s].valid & !table[w][b].slots[s].hit;
          assert !(answer.free[w][s] & table[w][b].slots[s].recent) "sweep visit picks an entry hit or written since the last visit";
          table[w][b].slots[s].hit := false;
          table[w][b].slots[s].recent := false;
        end;
        sweep_saved[w][s] := false;
      end;
    end;
    sweep_candidates := answer.free;
  case AGE:
    b := request.bucket;
    if table[request.way][b].fenced then
      answer.kind := REFUSED;
    else
      answer.kind := WRITTEN;
      for s: SlotId do
        if request.mask[s] & table[request.way][b].slots[s].valid & !table[request.way][b].slots[s].hit then
          assert !current.saved[s] "age-out removes an entry hit or written after it started";
          age_out(table[request.way][b].slots[s].key);
          clear_entry(table[request.way][b].slots[s]);
        end;
      end;
    end;
  case READ_BUCKET:
    answer.kind := BUCKET_ANSWER;
    b := request.bucket;
    if !table[request.way][b].fenced & table[request.way][b].bad then
      raise_fence(request.way, b);
    end;
    answer.fenced[request.way] := table[request.way][b].fenced;
    if REPAIR_READ_CLEARS_HITS then
      for w: WayId do
        if !table[w][b].fenced then
          for s: SlotId do
            table[w][b].slots[s].hit := false;
          end;
        end;
      end;
    end;
  case SCRUB:
    answer.kind := SCRUBBED;
    for s: SlotId do
      clear_entry(table[request.way][request.bucket].slots[s]);
    end;
    table[request.way][request.bucket].bad := false;
  case WRITEBACK:
    answer.kind := WRITTEN;
    table[request.way][request.bucket].slots[request.slot].valid := true;
    table[request.way][request.bucket].slots[request.slot].key := request.key;
    table[request.way][request.bucket].slots[request.slot].value := request.value;
    set_hit(table[request.way][request.bucket].slots[request.slot]);
    protect(request.way, request.bucket, request.slot);
  case CLEAR_FENCE:
    -- fence clear and bank retire at one edge
    answer.kind := CLEARED;
    table[request.way][request.bucket].fenced := false;
    for i: BankIndex do
      if !isundefined(fate[i]) then
        if fate[i] = F_MOVED | fate[i] = F_DROPPED | fate[i] = F_WRITTEN_BACK then
          clear_bank_entry(bank[i]);
        end;
      end;
    end;
  end;
  undefine request;
  request.full := false;
  if repair_phase = R_IDLE then
    sequencer_receive(answer);
  else
    repair_receive(answer);
  end;
end;

-- Ownership

invariant "one live way copy of a key"
  forall k: KeyId do
    forall w1: WayId do forall b1: BucketId do forall s1: SlotId do
    forall w2: WayId do forall b2: BucketId do forall s2: SlotId do
      (table[w1][b1].slots[s1].valid & table[w2][b2].slots[s2].valid &
       !table[w1][b1].fenced & !table[w2][b2].fenced &
       table[w1][b1].slots[s1].key = k & table[w2][b2].slots[s2].key = k)
      -> (w1 = w2 & b1 = b2 & s1 = s2)
    end end end end end end
  end;

invariant "live copies of a key agree"
  forall k: KeyId do
    forall i: BankIndex do
      (bank[i].valid & bank[i].key = k) ->
        ((forall j: BankIndex do
            (bank[j].valid & bank[j].key = k) -> bank[i].value = bank[j].value
          end) &
         (forall w: WayId do forall s: SlotId do
            (!table[w][home(k, w)].fenced & table[w][home(k, w)].slots[s].valid &
             table[w][home(k, w)].slots[s].key = k) ->
              bank[i].value = table[w][home(k, w)].slots[s].value
          end end))
    end
  end;

function quiet(): boolean;
begin
  return queued = 0 & phase = S_IDLE & repair_phase = R_IDLE & !command_full &
         !reply.full & !updater_busy & job_phase = J_IDLE &
         forall w: WayId do !events[w].valid &
           forall b: BucketId do !table[w][b].fenced end end;
end;

function stored(k: KeyId): boolean;
begin
  return exists w: WayId do exists s: SlotId do
    table[w][home(k, w)].slots[s].valid & table[w][home(k, w)].slots[s].key = k
  end end;
end;

function held(k: KeyId): boolean;
begin
  return exists w: WayId do exists s: SlotId do
    table[w][home(k, w)].slots[s].valid & table[w][home(k, w)].slots[s].key = k &
    believed[k].present & table[w][home(k, w)].slots[s].value = believed[k].value
  end end;
end;

-- Quiescence: no fence, nothing parked or moving

invariant "quiet table equals software view"
  quiet() ->
  (forall i: BankIndex do !bank[i].valid end &
   forall k: KeyId do
     believed[k].present = applied[k].present &
     (believed[k].present -> believed[k].value = applied[k].value) &
     (believed[k].present -> held(k)) &
     (!believed[k].present -> !stored(k))
   end);

-- Progress

liveness "parked updates replay"
  queued = 0;

liveness "fences are repaired"
  forall w: WayId do forall b: BucketId do !table[w][b].fenced end end;
