const
  BUCKETS: 2;
  WAYS: 2;
  KEYS: 2;                   -- key 1 hashes to bucket 0, key 2 to bucket 1
  SEQS: 2;
  QUEUE_DEPTH: 2;
  EVENT_CREDITS: 2;
  EVENT_BUFFER: 2;
  LOCK_LIMIT: 5;
  MAX_OUTSTANDING: 7;

  -- 0 any lookup or none, 1 a lookup to bucket 0 every cycle, 2 lookups alternating between buckets every cycle
  LOOKUP_STREAM: 0;

  -- design alternatives that must fail
  NAIVE_START: false;        -- start when the pending register is empty, ignoring decisions in flight
  NAIVE_FORWARD: false;      -- compare with the pending register when the result is formed
  NAIVE_COPY_FILL: false;    -- fill the copy from the read data alone
  NAIVE_SWEEP_COPY: false;   -- a lookup read in the sweep's first cycle validates the copy
  NAIVE_COPY_TAG: false;     -- write the copy tag with the data, a cycle after the read
  NAIVE_COPY_READ_DATA: false; -- a copy hit takes the copy data through the read-data register

  LEARN_CHOICES: KEYS * SEQS;
  CPU_CHOICES: 2;            -- delete of way 0, or write of key 1 with sequence 0 into way 1, bucket 0
  ARM_CHOICES: BUCKETS;      -- way 0 of either bucket
  ENV_LEARN: 1;
  ENV_CPU: ENV_LEARN + LEARN_CHOICES;
  ENV_SWEEP: ENV_CPU + CPU_CHOICES;
  ENV_ARM: ENV_SWEEP + 1;
  ENV_LAST: ENV_ARM + ARM_CHOICES - 1;

type
  BucketIndex: 0..BUCKETS-1;
  WayIndex: 0..WAYS-1;
  KeyId: 1..KEYS;
  SeqValue: 0..SEQS-1;
  Match: 0..SEQS;            -- 0 no match, else the sequence number plus 1
  Ticket: 1..MAX_OUTSTANDING;
  Stage: 1..3;

  Entry: record
    valid: boolean;
    key: KeyId;
    seq: SeqValue;
  end;

  Row: array [WayIndex] of Entry;

  OpKind: enum { LEARN, CPU_WRITE, CPU_DELETE, AGING };
  EventKind: enum { EV_NONE, EV_NEW, EV_MOVE, EV_STALE, EV_FULL };

  Operation: record
    kind: OpKind;
    bucket: BucketIndex;
    way: WayIndex;           -- CPU and aging operations
    entry: Entry;            -- CPU write
    key: KeyId;              -- learn
    seq: SeqValue;
    ticket: Ticket;
  end;

  InFlight: record
    valid: boolean;
    op: Operation;
    data: Row;
    locked: 1..LOCK_LIMIT+1; -- cycles the bucket has been locked, this one included
  end;

  LookupStage: record
    valid: boolean;
    key: KeyId;
    copy_hit: boolean;
    match: array [WayIndex] of Match;
    expected: Match;
  end;

  ReadSource: enum { NO_READ, LOOKUP_READ, OPERATION_READ };

  PendingWrite: record
    valid: boolean;
    bucket: BucketIndex;
    way: WayIndex;
    entry: Entry;
  end;

  LookupCopy: record
    valid: boolean;
    bucket: BucketIndex;
    data: Row;
  end;

var
  sram: array [BucketIndex] of Row;
  table: array [BucketIndex] of Row;          -- abstract table, changed when a decision completes
  pending: PendingWrite;
  copy: LookupCopy;
  read_source: ReadSource;                    -- SRAM read of the last cycle
  sram_out: Row;                              -- SRAM output of that read
  read_forward: boolean;                      -- that read found its bucket pending
  read_forward_way: WayIndex;
  fill_bucket: BucketIndex;                   -- bucket of last cycle's lookup read, filled into the copy now
  queue: array [0..QUEUE_DEPTH-1] of Operation;
  queue_count: 0..QUEUE_DEPTH;
  cpu_slot: Operation;
  cpu_slot_full: boolean;
  aging_armed: boolean;
  aging_op: Operation;
  pipe: array [Stage] of InFlight;
  lookup: array [1..2] of LookupStage;
  event_buffer: array [0..EVENT_BUFFER-1] of Ticket;
  event_count: 0..EVENT_BUFFER;
  event_credits: 0..EVENT_CREDITS;
  credits_owed: 0..EVENT_CREDITS;
  sweeping: boolean;
  sweep_bucket: BucketIndex;
  hot_bucket: BucketIndex;
  ever_started: boolean;

-- HELPERS

function bucket_of(k: KeyId): BucketIndex;
begin
  return k - 1;
end;

function project(e: Entry; k: KeyId): Match;
begin
  if e.valid & e.key = k then return e.seq + 1; else return 0; end;
end;

function entry_equal(a: Entry; b: Entry): boolean;
begin
  if !a.valid | !b.valid then return a.valid = b.valid; end;
  return a.key = b.key & a.seq = b.seq;
end;

function row_equal(a: Row; b: Row): boolean;
begin
  for w: WayIndex do
    if !entry_equal(a[w], b[w]) then return false; end;
  end;
  return true;
end;

function row_lookup(r: Row; k: KeyId): Match;
begin
  for w: WayIndex do
    if project(r[w], k) != 0 then return project(r[w], k); end;
  end;
  return 0;
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_row(var r: Row);
begin
  for w: WayIndex do clear_entry(r[w]); end;
end;

-- Learn decision, also used for the abstract table
procedure decide(op: Operation; r: Row; var kind: EventKind; var write: boolean;
                 var way: WayIndex; var e: Entry);
var found: boolean;
    free: boolean;
begin
  kind := EV_NONE;
  write := false;
  undefine way;
  undefine e;
  e.valid := false;

  switch op.kind
  case CPU_WRITE:
    write := true;
    way := op.way;
    e := op.entry;
  case CPU_DELETE:
    write := true;
    way := op.way;
  case AGING:
    if r[op.way].valid then
      write := true;
      way := op.way;
      e := r[op.way];
    end;
  case LEARN:
    found := false;
    for w: WayIndex do
      if !found & r[w].valid & r[w].key = op.key then
        found := true;
        way := w;
      end;
    end;
    if found then
      if op.seq < r[way].seq then
        kind := EV_STALE;
        undefine way;
      elsif op.seq = r[way].seq then
        undefine way;
      else
        kind := EV_MOVE;
        write := true;
        e.valid := true;
        e.key := op.key;
        e.seq := op.seq;
      end;
    else
      free := false;
      for w: WayIndex do
        if !free & !r[w].valid then
          free := true;
          way := w;
        end;
      end;
      if free then
        kind := EV_NEW;
        write := true;
        e.valid := true;
        e.key := op.key;
        e.seq := op.seq;
      else
        kind := EV_FULL;
      end;
    end;
  end;
end;

function in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  for s: Stage do
    if pipe[s].valid then n := n + 1; end;
  end;
  return n;
end;

function learns_in_pipe(): 0..3;
var n: 0..3;
begin
  n := 0;
  for s: Stage do
    if pipe[s].valid & pipe[s].op.kind = LEARN then n := n + 1; end;
  end;
  return n;
end;

function cpu_outstanding(): boolean;
begin
  if cpu_slot_full then return true; end;
  for s: Stage do
    if pipe[s].valid & (pipe[s].op.kind = CPU_WRITE | pipe[s].op.kind = CPU_DELETE) then return true; end;
  end;
  return false;
end;

function aging_busy(): boolean;
begin
  if aging_armed then return true; end;
  for s: Stage do
    if pipe[s].valid & pipe[s].op.kind = AGING then return true; end;
  end;
  return false;
end;

function bank_idle(): boolean;
begin
  return queue_count = 0 & !cpu_slot_full & !aging_armed & !pipe[1].valid & !pipe[2].valid
         & !pipe[3].valid & !pending.valid & event_count = 0 & !sweeping;
end;

-- Tickets only record learn order, so they are renumbered 1..n after every cycle.
function rank(t: Ticket): Ticket;
var n: 0..MAX_OUTSTANDING;
begin
  n := 1;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].ticket < t then n := n + 1; end;
    end;
  end;
  for s: Stage do
    if pipe[s].valid & pipe[s].op.kind = LEARN then
      if pipe[s].op.ticket < t then n := n + 1; end;
    end;
  end;
  for i: 0..EVENT_BUFFER-1 do
    if i < event_count then
      if event_buffer[i] < t then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure renumber();
var q: array [0..QUEUE_DEPTH-1] of Ticket;
    p: array [Stage] of Ticket;
    b: array [0..EVENT_BUFFER-1] of Ticket;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then q[i] := rank(queue[i].ticket); end;
  end;
  for s: Stage do
    if pipe[s].valid & pipe[s].op.kind = LEARN then p[s] := rank(pipe[s].op.ticket); end;
  end;
  for i: 0..EVENT_BUFFER-1 do
    if i < event_count then b[i] := rank(event_buffer[i]); end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then queue[i].ticket := q[i]; end;
  end;
  for s: Stage do
    if pipe[s].valid & pipe[s].op.kind = LEARN then pipe[s].op.ticket := p[s]; end;
  end;
  for i: 0..EVENT_BUFFER-1 do
    if i < event_count then event_buffer[i] := b[i]; end;
  end;
end;

-- Fields that nothing reads any more are undefined, so equal states compare equal.
procedure canonicalize();
var keep_pending: boolean;
    keep_copy: boolean;
begin
  keep_pending := pending.valid | read_forward;
  if !keep_pending then
    undefine pending;
    pending.valid := false;
  end;

  keep_copy := copy.valid;
  if lookup[1].valid & lookup[1].copy_hit then keep_copy := true; end;
  if !keep_copy then
    undefine copy;
    copy.valid := false;
  end;

  for i: 0..QUEUE_DEPTH-1 do
    if i >= queue_count then undefine queue[i]; end;
  end;
  for i: 0..EVENT_BUFFER-1 do
    if i >= event_count then undefine event_buffer[i]; end;
  end;
  if !cpu_slot_full then undefine cpu_slot; end;
  if !aging_armed then undefine aging_op; end;
  if !sweeping then undefine sweep_bucket; end;
  for i: 1..2 do
    if !lookup[i].valid then undefine lookup[i]; lookup[i].valid := false; end;
  end;
  if lookup[1].valid then undefine lookup[1].match; end;
  if LOOKUP_STREAM != 2 then undefine hot_bucket; end;
  renumber();
end;

-- LOOKUP RESULT

function first_match(m: array [WayIndex] of Match): Match;
begin
  for w: WayIndex do
    if m[w] != 0 then return m[w]; end;
  end;
  return 0;
end;

-- Naive forward: the pending register is compared when the result is formed, a cycle
-- after the ways. Every other lookup is checked as soon as its ways are compared.
procedure finish_lookup(var l: LookupStage; pend: PendingWrite);
var m: array [WayIndex] of Match;
begin
  m := l.match;
  if pend.valid & pend.bucket = bucket_of(l.key) then
    m[pend.way] := project(pend.entry, l.key);
  end;
  assert first_match(m) = l.expected "lookup result matches the table at its read";
  undefine l;
  l.valid := false;
end;

-- ENVIRONMENT

function env_allowed(env: 0..ENV_LAST): boolean;
begin
  if env = 0 then return true; end;
  if env < ENV_CPU then return queue_count < QUEUE_DEPTH & !sweeping; end;
  if env < ENV_SWEEP then return !cpu_outstanding() & !sweeping; end;
  if env = ENV_SWEEP then return bank_idle(); end;
  return !aging_busy() & !sweeping;
end;

procedure env_operation(env: 0..ENV_LAST; var op: Operation);
var j: 0..ENV_LAST;
begin
  undefine op;
  if env < ENV_CPU then
    j := env - ENV_LEARN;
    op.kind := LEARN;
    op.key := j / SEQS + 1;
    op.seq := j % SEQS;
    op.bucket := bucket_of(op.key);
  elsif env < ENV_SWEEP then
    j := env - ENV_CPU;
    op.bucket := 0;
    op.way := j;
    if j = 0 then
      op.kind := CPU_DELETE;
    else
      op.kind := CPU_WRITE;
      op.entry.valid := true;
      op.entry.key := 1;
      op.entry.seq := 0;
    end;
  else
    j := env - ENV_ARM;
    op.kind := AGING;
    op.bucket := j;
    op.way := 0;
  end;
end;

function lookup_allowed(k: 0..KEYS): boolean;
begin
  switch LOOKUP_STREAM
  case 1: return k != 0 & bucket_of(k) = 0;
  case 2: return k != 0 & bucket_of(k) = hot_bucket;
  end;
  return true;
end;

-- ONE CYCLE

procedure cycle(look: 0..KEYS; env: 0..ENV_LAST; evt: 0..2);
var pend: PendingWrite;
    source: ReadSource;
    read_data: Row;
    lookup_read: boolean;
    copy_answer: boolean;
    drain: boolean;
    start: boolean;
    sram_free: boolean;
    stall: boolean;
    b: BucketIndex;
    kind: EventKind;
    write: boolean;
    way: WayIndex;
    e: Entry;
    kind_a: EventKind;
    write_a: boolean;
    way_a: WayIndex;
    e_a: Entry;
    op: Operation;
    arrival: Operation;
    started: InFlight;
    compared: LookupStage;
    new_lookup: LookupStage;
    sweep_start: boolean;
begin
  pend := pending;
  source := read_source;

  -- port arbiter
  lookup_read := false;
  copy_answer := false;
  if look != 0 & !sweeping then
    b := bucket_of(look);
    if copy.valid & copy.bucket = b then
      copy_answer := true;
    else
      lookup_read := true;
    end;
  end;
  sram_free := !sweeping & !lookup_read;
  drain := sram_free & pend.valid;

  stall := false;
  if pipe[3].valid then
    decide(pipe[3].op, pipe[3].data, kind, write, way, e);
    if write & pend.valid then stall := true; end;
    if pipe[3].op.kind = LEARN & kind != EV_NONE & event_count = EVENT_BUFFER then stall := true; end;
  end;
  assert NAIVE_START | !stall "decision never waits";

  start := false;
  if sram_free & !drain & !stall then
    if NAIVE_START then
      start := !pend.valid & !pipe[1].valid;
    else
      start := !pend.valid & !pipe[1].valid & !pipe[2].valid & !pipe[3].valid;
    end;
    if start then
      if cpu_slot_full then
        op := cpu_slot;
      elsif aging_armed then
        op := aging_op;
      elsif queue_count > 0 & event_credits > 0 then
        op := queue[0];
      else
        start := false;
      end;
    end;
  end;

  -- lookup result formed a cycle after the compare (naive forward only)
  if lookup[2].valid then
    finish_lookup(lookup[2], pend);
  end;

  -- read-data register, loaded at the end of this cycle from last cycle's SRAM read,
  -- with the forward found at that read taken from the pending data register now
  undefine read_data;
  if source != NO_READ then
    read_data := sram_out;
    if read_forward then
      read_data[read_forward_way] := pend.entry;
    end;
  end;

  -- key compares of last cycle's lookup: a copy hit compares on the copy itself
  compared := lookup[1];
  if compared.valid then
    if compared.copy_hit then
      assert copy.bucket = bucket_of(compared.key) "copy still holds the bucket";
      if NAIVE_COPY_READ_DATA then
        read_data := copy.data;
      end;
      for w: WayIndex do
        compared.match[w] := project(copy.data[w], compared.key);
      end;
    else
      for w: WayIndex do
        compared.match[w] := project(read_data[w], compared.key);
      end;
    end;
    if NAIVE_FORWARD & !compared.copy_hit then
      lookup[2] := compared;
    else
      assert first_match(compared.match) = compared.expected "lookup result matches the table at its read";
    end;
  end;

  -- the operation read last cycle takes whatever the register holds
  if source = OPERATION_READ then
    pipe[1].data := read_data;
  end;

  -- new lookup
  undefine new_lookup;
  new_lookup.valid := false;
  if look != 0 then
    b := bucket_of(look);
    if sweeping then
      assert row_lookup(table[b], look) = 0 "lookup during a sweep misses";
    else
      new_lookup.valid := true;
      new_lookup.key := look;
      new_lookup.expected := row_lookup(table[b], look);
      new_lookup.copy_hit := copy_answer;
    end;
  end;
  lookup[1] := new_lookup;

  -- copy: the pending entry of the tagged bucket, ahead of the fill from last cycle's read
  if source = LOOKUP_READ then
    if NAIVE_COPY_TAG & !sweeping then
      copy.valid := true;
      copy.bucket := fill_bucket;
    end;
    for w: WayIndex do
      if !NAIVE_COPY_FILL & pend.valid & pend.bucket = fill_bucket & pend.way = w then
        copy.data[w] := pend.entry;
      else
        copy.data[w] := sram_out[w];
      end;
    end;
  elsif copy.valid & pend.valid & copy.bucket = pend.bucket then
    copy.data[pend.way] := pend.entry;
  end;
  sweep_start := env = ENV_SWEEP;
  undefine fill_bucket;
  if lookup_read then
    b := bucket_of(look);
    fill_bucket := b;
    if !NAIVE_COPY_TAG then
      copy.valid := true;
      copy.bucket := b;
      undefine copy.data;
    end;
  end;
  if sweep_start & !(NAIVE_SWEEP_COPY & lookup_read) then
    copy.valid := false;
  end;

  -- SRAM read of this cycle and its forward compare
  read_source := NO_READ;
  undefine sram_out;
  read_forward := false;
  undefine read_forward_way;
  if lookup_read then
    b := bucket_of(look);
    read_source := LOOKUP_READ;
    sram_out := sram[b];
    if !NAIVE_FORWARD & pend.valid & pend.bucket = b then
      read_forward := true;
      read_forward_way := pend.way;
    end;
  elsif start then
    read_source := OPERATION_READ;
    sram_out := sram[op.bucket];
  end;

  -- decision, second cycle
  if pipe[3].valid & !stall then
    assert pipe[3].locked <= LOCK_LIMIT "bucket lock within limit";
    assert row_equal(pipe[3].data, table[pipe[3].op.bucket]) "locked bucket unchanged since its read";
    decide(pipe[3].op, table[pipe[3].op.bucket], kind_a, write_a, way_a, e_a);
    assert kind = kind_a & write = write_a "decision matches the table";
    if write then
      assert way = way_a & entry_equal(e, e_a) "written entry matches the table";
      assert !pend.valid "pending register loaded while valid";
      pending.valid := true;
      pending.bucket := pipe[3].op.bucket;
      pending.way := way;
      pending.entry := e;
      table[pipe[3].op.bucket][way] := e;
    elsif !pend.valid then
      -- the data register loads at every decision, so nothing may read the old entry
      undefine pending;
      pending.valid := false;
    end;
    if pipe[3].op.kind = LEARN then
      assert event_count < EVENT_BUFFER "event buffer has a free entry at every learn decision";
      if kind = EV_NONE then
        event_credits := event_credits + 1;
      else
        event_buffer[event_count] := pipe[3].op.ticket;
        event_count := event_count + 1;
      end;
    end;
  end;
  if drain then
    pending.valid := false;
  end;

  -- advance, or hold every stage behind a stalled decision
  if stall then
    for s: Stage do
      if pipe[s].valid & pipe[s].locked <= LOCK_LIMIT then pipe[s].locked := pipe[s].locked + 1; end;
    end;
  else
    pipe[3] := pipe[2];
    pipe[2] := pipe[1];
    undefine pipe[1];
    pipe[1].valid := false;
    for s: 2..3 do
      if pipe[s].valid then pipe[s].locked := pipe[s].locked + 1; end;
    end;
  end;

  -- operation read
  if start then
    if LOOKUP_STREAM = 2 then ever_started := true; end;
    undefine started;
    started.valid := true;
    started.op := op;
    started.locked := 2;
    pipe[1] := started;
    if cpu_slot_full then
      cpu_slot_full := false;
    elsif aging_armed then
      aging_armed := false;
    else
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_count then queue[i] := queue[i+1]; else undefine queue[i]; end;
      end;
      queue_count := queue_count - 1;
      event_credits := event_credits - 1;
    end;
  end;

  -- SRAM write
  if drain then
    sram[pend.bucket][pend.way] := pend.entry;
  end;
  if sweeping then
    clear_row(sram[sweep_bucket]);
    if sweep_bucket = BUCKETS - 1 then
      sweeping := false;
    else
      sweep_bucket := sweep_bucket + 1;
    end;
  end;

  -- event slot and credit return
  if evt = 1 then
    assert event_buffer[0] = 1 "events leave in learn order";
    for i: 0..EVENT_BUFFER-2 do
      if i + 1 < event_count then event_buffer[i] := event_buffer[i+1]; else undefine event_buffer[i]; end;
    end;
    event_count := event_count - 1;
    credits_owed := credits_owed + 1;
  elsif evt = 2 then
    credits_owed := credits_owed - 1;
    event_credits := event_credits + 1;
  end;

  -- arrivals
  if env != 0 & env != ENV_SWEEP then
    env_operation(env, arrival);
    switch arrival.kind
    case LEARN:
      arrival.ticket := MAX_OUTSTANDING;
      queue[queue_count] := arrival;
      queue_count := queue_count + 1;
    case AGING:
      aging_armed := true;
      aging_op := arrival;
    else
      cpu_slot_full := true;
      cpu_slot := arrival;
    end;
  end;
  if sweep_start then
    sweeping := true;
    sweep_bucket := 0;
    pending.valid := false;
    for i: BucketIndex do clear_row(table[i]); end;
  end;

  if LOOKUP_STREAM = 2 then hot_bucket := 1 - hot_bucket; end;
  canonicalize();
end;

-- START

startstate
begin
  for i: BucketIndex do
    clear_row(sram[i]);
    clear_row(table[i]);
  end;
  undefine pending;
  pending.valid := false;
  undefine copy;
  copy.valid := false;
  read_source := NO_READ;
  undefine sram_out;
  read_forward := false;
  undefine read_forward_way;
  undefine fill_bucket;
  undefine queue;
  queue_count := 0;
  undefine cpu_slot;
  cpu_slot_full := false;
  undefine aging_op;
  aging_armed := false;
  for s: Stage do
    undefine pipe[s];
    pipe[s].valid := false;
  end;
  for i: 1..2 do
    undefine lookup[i];
    lookup[i].valid := false;
  end;
  undefine event_buffer;
  event_count := 0;
  event_credits := 0;
  credits_owed := EVENT_CREDITS;
  sweeping := false;
  undefine sweep_bucket;
  undefine hot_bucket;
  if LOOKUP_STREAM = 2 then hot_bucket := 0; end;
  ever_started := false;
end;

ruleset look: 0..KEYS; env: 0..ENV_LAST; evt: 0..2 do
  rule "cycle"
    lookup_allowed(look) & env_allowed(env)
    & (evt != 1 | event_count > 0) & (evt != 2 | credits_owed > 0)
  ==>
  begin
    cycle(look, env, evt);
  end;
end;

-- PROPERTIES

invariant "event credits conserved"
  event_credits + credits_owed + event_count + learns_in_pipe() = EVENT_CREDITS;

invariant "one decision in flight"
  NAIVE_START | (in_flight() <= 1 & (pending.valid -> in_flight() = 0));

invariant "bucket lock within limit"
  forall s: Stage do pipe[s].valid -> pipe[s].locked <= LOCK_LIMIT end;

invariant "SRAM and pending register hold the table"
  sweeping | forall i: BucketIndex do forall w: WayIndex do
    (pending.valid & pending.bucket = i & pending.way = w)
      | entry_equal(sram[i][w], table[i][w])
  end end;

invariant "pending register matches the table"
  pending.valid -> entry_equal(pending.entry, table[pending.bucket][pending.way]);

invariant "two hot buckets leave learning no cycle"
  LOOKUP_STREAM != 2 | !ever_started;

liveness "learning completes"
  LOOKUP_STREAM != 1 | (queue_count = 0 & !cpu_slot_full & !aging_armed & !pipe[1].valid
                       & !pipe[2].valid & !pipe[3].valid & !pending.valid & event_count = 0);
