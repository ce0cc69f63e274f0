const
  WAYS: 2;
  KEYS: 2;
  TICKS: 8;                  -- tick counter modulus, 4,096 scaled by 1/512
  WINDOW_LIMIT: 4;           -- 2,048
  WALK_PERIOD: 2;            -- 1,024
  WINDOW_REGISTER_MAX: 7;    -- values above WINDOW_LIMIT act as WINDOW_LIMIT
  DUPLICATE_MOVES: 5;
  MAX_COUNT: 7;
  CPU_COUNT: 4;              -- a table write sets 0 or 4 moves

  -- design alternatives that must fail
  WALK_STALLS: false;        -- the walk can fall behind without limit
  STORED_COUNT_EVENTS: false; -- STALE and REFRESH report the stored count even after the window closed

type
  WayIndex: 0..WAYS-1;
  KeyId: 1..KEYS;
  Offset: 0..TICKS-1;        -- ticks since the window start, modulo the counter
  Count: 0..MAX_COUNT;
  Age: 0..WINDOW_LIMIT;
  WindowValue: 0..WINDOW_REGISTER_MAX;
  Relation: enum { LOWER, EQUAL, HIGHER };
  EventKind: enum { EV_NONE, EV_NEW, EV_MOVE, EV_DUPLICATE, EV_STALE, EV_FULL, EV_REFRESH };

  -- Only differences of tick values are ever used, so the window start is kept as
  -- now - start modulo TICKS, which is what the 12-bit subtraction in the bank gives.
  Entry: record
    valid: boolean;
    key: KeyId;
    duplicate: boolean;
    count: Count;            -- stored move count
    offset: Offset;          -- stored window start, as now - start; defined while count > 0
    ideal_count: Count;      -- moves in the open window, 0 once it has closed
    age: Age;                -- true ticks since the window start; defined while ideal_count > 0
  end;

  Event: record
    kind: EventKind;
    count: Count;
  end;

var
  window: WindowValue;
  way: array [WayIndex] of Entry;
  since_visit: array [WayIndex] of 0..WALK_PERIOD;

-- HELPERS

function window_ticks(): Age;
begin
  if window > WINDOW_LIMIT then return WINDOW_LIMIT; else return window; end;
end;

function stored_closed(e: Entry): boolean;
begin
  return e.count = 0 | e.offset >= window_ticks();
end;

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure close_ideal(var e: Entry);
begin
  e.ideal_count := 0;
  undefine e.age;
end;

function matching_way(k: KeyId): 0..WAYS;
begin
  for w: WayIndex do
    if way[w].valid & way[w].key = k then return w; end;
  end;
  return WAYS;
end;

function free_way(): 0..WAYS;
begin
  for w: WayIndex do
    if !way[w].valid then return w; end;
  end;
  return WAYS;
end;

procedure report(var v: Event; kind: EventKind; count: Count);
begin
  v.kind := kind;
  v.count := count;
end;

-- LEARN DECISION
-- The stored fields follow the bank's rule, the ideal ones the rule with unwrapped time.
-- Both give an event, and they must agree.

procedure learn(k: KeyId; relation: Relation; new_mac: boolean);
var m: 0..WAYS;
    f: 0..WAYS;
    actual: Event;
    ideal: Event;
    stored_count: Count;
begin
  undefine actual;
  undefine ideal;
  report(actual, EV_NONE, 0);
  report(ideal, EV_NONE, 0);
  m := matching_way(k);

  if m = WAYS then
    f := free_way();
    if f = WAYS then
      report(actual, EV_FULL, 0);
      report(ideal, EV_FULL, 0);
    else
      clear_entry(way[f]);
      way[f].valid := true;
      way[f].key := k;
      way[f].duplicate := false;
      way[f].count := 0;
      way[f].ideal_count := 0;
      report(actual, EV_NEW, 0);
      report(ideal, EV_NEW, 0);
    end;
  else
    if STORED_COUNT_EVENTS | !stored_closed(way[m]) then
      stored_count := way[m].count;
    else
      stored_count := 0;
    end;

    switch relation
    case LOWER:
      report(actual, EV_STALE, stored_count);
      report(ideal, EV_STALE, way[m].ideal_count);
    case EQUAL:
      if new_mac then
        report(actual, EV_REFRESH, stored_count);
        report(ideal, EV_REFRESH, way[m].ideal_count);
      end;
    case HIGHER:
      -- ideal first, it reads the stored duplicate flag before the bank sets it
      if way[m].ideal_count = 0 then
        way[m].ideal_count := 1;
        way[m].age := 0;
      elsif way[m].ideal_count < MAX_COUNT then
        way[m].ideal_count := way[m].ideal_count + 1;
      end;
      if way[m].ideal_count >= DUPLICATE_MOVES & !way[m].duplicate then
        report(ideal, EV_DUPLICATE, way[m].ideal_count);
      else
        report(ideal, EV_MOVE, way[m].ideal_count);
      end;

      if stored_closed(way[m]) then
        way[m].count := 1;
        way[m].offset := 0;
      elsif way[m].count < MAX_COUNT then
        way[m].count := way[m].count + 1;
      end;
      if way[m].count >= DUPLICATE_MOVES & !way[m].duplicate then
        way[m].duplicate := true;
        report(actual, EV_DUPLICATE, way[m].count);
      else
        report(actual, EV_MOVE, way[m].count);
      end;
      if window_ticks() = 0 then close_ideal(way[m]); end;
    end;
  end;

  assert actual.kind = ideal.kind & actual.count = ideal.count "event matches the ideal table";
end;

-- START

ruleset v: WindowValue do
  startstate
  begin
    window := v;
    for w: WayIndex do
      clear_entry(way[w]);
      if WALK_STALLS then undefine since_visit[w]; else since_visit[w] := 0; end;
    end;
  end;
end;

-- MESSAGES

rule "tick"
  WALK_STALLS | forall w: WayIndex do since_visit[w] < WALK_PERIOD end
==>
begin
  for w: WayIndex do
    if !WALK_STALLS then since_visit[w] := since_visit[w] + 1; end;
    if way[w].valid then
      if way[w].count > 0 then way[w].offset := (way[w].offset + 1) % TICKS; end;
      if way[w].ideal_count > 0 then
        way[w].age := way[w].age + 1;
        if way[w].age >= window_ticks() then close_ideal(way[w]); end;
      end;
    end;
  end;
end;

-- The walk visits each way once per period; a visit clears the count of a closed window.
ruleset w: WayIndex do
  rule "aging visit"
    WALK_STALLS | since_visit[w] > 0
  ==>
  begin
    if way[w].valid & way[w].count > 0 & stored_closed(way[w]) then
      way[w].count := 0;
      undefine way[w].offset;
    end;
    if !WALK_STALLS then since_visit[w] := 0; end;
  end;
end;

ruleset k: KeyId; relation: Relation; new_mac: boolean do
  rule "learn"
    (matching_way(k) != WAYS | (relation = HIGHER & !new_mac))
    & (relation = EQUAL | !new_mac)
  ==>
  begin
    learn(k, relation, new_mac);
  end;
end;

ruleset w: WayIndex do
  rule "table delete"
    way[w].valid
  ==>
  begin
    clear_entry(way[w]);
  end;
end;

-- A table write gives either no moves or CPU_COUNT moves in an open window, which is
-- the rule for software: a nonzero move count needs a window start within the window.
ruleset w: WayIndex; k: KeyId; moves: boolean; late: boolean; duplicate: boolean do
  rule "table write"
    (moves | !late) & (!moves | window_ticks() > 0)
  ==>
  begin
    clear_entry(way[w]);
    way[w].valid := true;
    way[w].key := k;
    way[w].duplicate := duplicate;
    if moves then
      way[w].count := CPU_COUNT;
      way[w].ideal_count := CPU_COUNT;
      if late then way[w].age := window_ticks() - 1; else way[w].age := 0; end;
      way[w].offset := way[w].age;
    else
      way[w].count := 0;
      way[w].ideal_count := 0;
    end;
  end;
end;

-- PROPERTIES

invariant "open window stored exactly"
  forall w: WayIndex do
    (way[w].valid & way[w].ideal_count > 0)
      -> (way[w].count = way[w].ideal_count & way[w].offset = way[w].age)
  end;

invariant "closed window never seen open"
  forall w: WayIndex do
    (way[w].valid & way[w].ideal_count = 0) -> stored_closed(way[w])
  end;
