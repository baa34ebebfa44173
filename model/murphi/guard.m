-- Fill guard and invalidation front end

const
  TAGS: 2;
  LOCALS: 1;
  QUEUE: 2;
  PASS: 2;
  ENTRIES: 2;
  COUNT: 2;
  DEPTH: 1;
  RESETS: false;
  WAIT_CHECKED: true;
  COUNT_STALL: true;
  DRAIN: true;
  POISON_COUNT: true;
  EXACT_DROP: false;
  PROGRESS: false;

  -- levels and sizes share one scale, so a fill overlaps when its size reaches the level
  LEVEL_PAGE: 0;
  LEVEL_BLOCK: 1;
  LEVEL_NONE: 2;
  SIZE_PAGE: 0;
  SIZE_BLOCK: 1;
  SIZE_FAILED: 2;

  RANGE_BLOCK: 1;

type
  key_t: 0..1;
  tag_t: scalarset(TAGS);
  level_t: 0..2;
  size_t: 0..2;
  range_t: 0..1;
  phase_t: enum { IDLE, WAITING, RUNNING, DRAINING, PRESENTED };
  watch_t: enum { UNWATCHED, WATCHING, RETIRED };

  answer_t: record
    pre: level_t;
    prior: boolean;
  end;

  way_t: record
    valid: boolean;
    size: size_t;
    doomed: boolean;
  end;

  lookup_t: record
    key: key_t;
    hit: boolean;
    size: size_t;
    doomed: boolean;
  end;

  entry_t: record
    used: boolean;
    key: key_t;
    count: 0..COUNT;
    level: level_t;
    poison: 0..COUNT;
    cleared: boolean;
  end;

  guard_t: record
    key: key_t;
    size: size_t;
    answer: answer_t;
  end;

  transit_t: record
    key: key_t;
    size: size_t;
    doomed: boolean;
  end;

  inval_t: record
    tag: tag_t;
    range: range_t;
    local: boolean;
    late: boolean;
  end;

var
  banks: array [key_t] of way_t;
  lookups: array [0..DEPTH-1] of lookup_t;
  inflight: 0..DEPTH;
  table: array [0..ENTRIES-1] of entry_t;
  answers: array [key_t] of array [0..COUNT-1] of answer_t;
  waiting: array [key_t] of 0..COUNT;
  guard: guard_t;
  guard_full: boolean;
  transit: transit_t;
  transit_full: boolean;
  queue: array [0..QUEUE-1] of inval_t;
  queued: 0..QUEUE;
  pass: array [0..PASS-1] of inval_t;
  passed: 0..PASS;
  phase: phase_t;
  done: array [key_t] of boolean;
  drain: 0..DEPTH;

  -- host link
  outstanding: array [0..TAGS-1] of tag_t;
  open: 0..TAGS;
  local: array [tag_t] of boolean;

  -- one invalidation at a time is followed through the system
  watch: watch_t;
  watched: tag_t;

-- Range helpers

function level_of(key: key_t; range: range_t): level_t;
begin
  if range = key | range = RANGE_BLOCK then
    return LEVEL_PAGE;
  end;
  return LEVEL_BLOCK;
end;

function lower(a: level_t; b: level_t): level_t;
begin
  if a < b then return a; end;
  return b;
end;

-- Queries

function is_open(tag: tag_t): boolean;
begin
  for i := 0 to TAGS-1 do
    if i < open then
      if outstanding[i] = tag then return true; end;
    end;
  end;
  return false;
end;

function locals_open(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for i := 0 to TAGS-1 do
    if i < open then
      if local[outstanding[i]] then n := n + 1; end;
    end;
  end;
  return n;
end;

function is_watched(tag: tag_t): boolean;
begin
  if watch = UNWATCHED then return false; end;
  return watched = tag;
end;

function marked(): boolean;
begin
  for k : key_t do
    for j := 0 to COUNT-1 do
      if j < waiting[k] then
        if answers[k][j].pre != LEVEL_NONE then return true; end;
      end;
    end;
  end;
  if guard_full then
    if guard.answer.pre != LEVEL_NONE then return true; end;
  end;
  return false;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e := 0 to ENTRIES-1 do
    if !table[e].used then n := n + 1; end;
  end;
  return n;
end;

function find(key: key_t): 0..ENTRIES;
begin
  for e := 0 to ENTRIES-1 do
    if table[e].used then
      if table[e].key = key then return e; end;
    end;
  end;
  return ENTRIES;
end;

function owed(key: key_t): 0..COUNT;
begin
  if guard_full then
    if guard.key = key then return waiting[key] + 1; end;
  end;
  return waiting[key];
end;

function late_pending(): boolean;
begin
  for i := 0 to QUEUE-1 do
    if i < queued then
      if queue[i].late then return true; end;
    end;
  end;
  for i := 0 to PASS-1 do
    if i < passed then
      if pass[i].late then return true; end;
    end;
  end;
  return false;
end;

-- Ready signals

function lookup_ready(): boolean;
begin
  if inflight = DEPTH | free_entries() <= inflight then
    return false;
  end;
  if COUNT_STALL then
    for e := 0 to ENTRIES-1 do
      if table[e].used then
        if table[e].count + inflight >= COUNT then return false; end;
      end;
    end;
  end;
  return true;
end;

function fill_ready(): boolean;
begin
  return !guard_full & phase != WAITING;
end;

function quiet(): boolean;
begin
  return inflight = 0 & waiting[0] = 0 & waiting[1] = 0 & !guard_full
    & !transit_full & queued = 0 & phase = IDLE & open = 0 & free_entries() = ENTRIES;
end;

-- Poison every entry with one invalidation

procedure poison(range: range_t);
begin
  for e := 0 to ENTRIES-1 do
    if table[e].used then
      table[e].level := lower(table[e].level, level_of(table[e].key, range));
      table[e].poison := table[e].count;
    end;
  end;
end;

procedure apply_late();
begin
  for i := 0 to QUEUE-1 do
    if i < queued then
      if queue[i].late then
        poison(queue[i].range);
        queue[i].late := false;
      end;
    end;
  end;
  for i := 0 to PASS-1 do
    if i < passed then
      if pass[i].late then
        poison(pass[i].range);
        pass[i].late := false;
      end;
    end;
  end;
end;

procedure free_entry(e: 0..ENTRIES-1);
begin
  undefine table[e];
  table[e].used := false;
end;

procedure clear_way(var way: way_t);
begin
  undefine way;
  way.valid := false;
end;

procedure reset_all();
begin
  for k : key_t do
    clear_way(banks[k]);
    undefine answers[k];
    waiting[k] := 0;
    done[k] := false;
  end;
  undefine lookups;
  inflight := 0;
  for e := 0 to ENTRIES-1 do
    free_entry(e);
  end;
  undefine guard;
  guard_full := false;
  undefine transit;
  transit_full := false;
  undefine queue;
  queued := 0;
  undefine pass;
  passed := 0;
  phase := IDLE;
  drain := 0;
  undefine outstanding;
  open := 0;
  for t : tag_t do
    local[t] := false;
  end;
  watch := UNWATCHED;
  undefine watched;
end;

startstate "empty"
  reset_all();
end;

-- Completion of the watched invalidation

procedure settle();
begin
  if watch = RETIRED & !marked() then
    watch := UNWATCHED;
    undefine watched;
  end;
end;

procedure retire(tag: tag_t);
begin
  if watch = WATCHING & watched = tag then
    for k : key_t do
      if banks[k].valid then
        assert !banks[k].doomed "stale translation cached after its completion";
      end;
    end;
    for i := 0 to DEPTH-1 do
      if i < inflight then
        if lookups[i].hit then
          assert !lookups[i].doomed "result that read a removed entry leaves after the completion";
        end;
      end;
    end;
    if transit_full then
      assert !transit.doomed "stale fill on its way to a bank at the completion";
    end;
    watch := RETIRED;
    settle();
  end;
end;

-- Lookups

ruleset k : key_t do
  rule "lookup" lookup_ready() ==>
  var l: lookup_t;
  begin
    l.key := k;
    l.hit := banks[k].valid;
    if l.hit then
      l.size := banks[k].size;
      l.doomed := banks[k].doomed;
    else
      undefine l.size;
      undefine l.doomed;
    end;
    lookups[inflight] := l;
    inflight := inflight + 1;
  end;
end;

-- A miss is held while a poison waits for the fill check, which keeps it inside the window the guard may poison.
rule "result" inflight > 0 & !late_pending() ==>
var key: key_t; e: 0..ENTRIES;
begin
  key := lookups[0].key;

  -- record a miss and hand it to the host link
  if !lookups[0].hit then
    e := find(key);
    if e = ENTRIES then
      for f := 0 to ENTRIES-1 do
        if e = ENTRIES & !table[f].used then e := f; end;
      end;
      assert e != ENTRIES "miss table overflow";
      table[e].used := true;
      table[e].key := key;
      table[e].count := 0;
      table[e].level := LEVEL_NONE;
      table[e].poison := 0;
      table[e].cleared := false;
    end;
    assert table[e].count < COUNT "outstanding count overflow";
    table[e].count := table[e].count + 1;
    answers[key][waiting[key]].pre := LEVEL_NONE;
    answers[key][waiting[key]].prior := false;
    waiting[key] := waiting[key] + 1;
  end;

  -- shift the pipeline
  for i := 0 to DEPTH-1 do
    if i + 1 < DEPTH then lookups[i] := lookups[i+1]; end;
  end;
  undefine lookups[DEPTH-1];
  inflight := inflight - 1;
  if drain > 0 then drain := drain - 1; end;
end;

-- Fills

ruleset k : key_t; s : size_t do
  rule "fill" waiting[k] > 0 & fill_ready() ==>
  begin
    guard.key := k;
    guard.size := s;
    guard.answer := answers[k][0];
    guard_full := true;
    for j := 0 to COUNT-1 do
      if j + 1 < COUNT then answers[k][j] := answers[k][j+1]; end;
    end;
    undefine answers[k][COUNT-1];
    waiting[k] := waiting[k] - 1;
  end;
end;

rule "check" guard_full & !transit_full ==>
var e: 0..ENTRIES; poisoned: boolean; written: boolean; overlaps: boolean;
begin
  e := find(guard.key);
  if e = ENTRIES then
    error "fill matches no miss-table entry";
  end;

  poisoned := guard.size != SIZE_FAILED & guard.size >= table[e].level;
  written := !poisoned & guard.size != SIZE_FAILED;
  overlaps := guard.size != SIZE_FAILED & guard.size >= guard.answer.pre;

  -- guard decisions against the miss's history
  if written & watch = RETIRED then
    assert !overlaps "guard writes a fill whose invalidation has completed";
  end;
  if poisoned then
    assert guard.answer.prior | guard.answer.pre != LEVEL_NONE
      "guard drops a fill whose miss came after every invalidation";
    if EXACT_DROP then
      assert guard.answer.prior | overlaps "guard drops a fill that overlaps no earlier invalidation";
    end;
  end;

  -- scenario covers
  if written & table[e].cleared then
    cover "old fill dropped then new fill written" true;
    cover "busy page filled across an invalidation" table[e].count >= 2;
  end;

  -- lower the counts
  if table[e].poison > 0 then
    table[e].poison := table[e].poison - 1;
    if table[e].poison = 0 & POISON_COUNT then
      table[e].level := LEVEL_NONE;
      if poisoned then table[e].cleared := true; end;
    end;
  end;
  table[e].count := table[e].count - 1;
  if table[e].count = 0 then
    free_entry(e);
  end;

  -- send the fill to its bank
  if written then
    transit.key := guard.key;
    transit.size := guard.size;
    transit.doomed := watch = WATCHING & overlaps;
    transit_full := true;
  end;
  undefine guard;
  guard_full := false;
  apply_late();
  settle();
end;

rule "write" transit_full ==>
begin
  banks[transit.key].valid := true;
  banks[transit.key].size := transit.size;
  banks[transit.key].doomed := transit.doomed;
  undefine transit;
  transit_full := false;
end;

-- Invalidations from the host link

ruleset tag : tag_t; r : range_t; l : boolean; late : boolean; follow : boolean do
  rule "invalidate" !is_open(tag) & !is_watched(tag) & queued < QUEUE
    & (!late | guard_full) & (!l | locals_open() < LOCALS)
    & (!follow | watch = UNWATCHED) ==>
  begin
    outstanding[open] := tag;
    open := open + 1;
    local[tag] := l;
    queue[queued].tag := tag;
    queue[queued].range := r;
    queue[queued].local := l;
    queue[queued].late := late;
    queued := queued + 1;

    -- mark what predates the invalidation
    for k : key_t do
      for j := 0 to COUNT-1 do
        if j < waiting[k] then
          if follow then
            answers[k][j].pre := level_of(k, r);
          else
            answers[k][j].prior := true;
          end;
        end;
      end;
    end;
    if guard_full then
      if follow then
        guard.answer.pre := level_of(guard.key, r);
      else
        guard.answer.prior := true;
      end;
    end;
    if follow then
      watch := WATCHING;
      watched := tag;
      for k : key_t do
        if banks[k].valid then
          banks[k].doomed := banks[k].size >= level_of(k, r);
        end;
      end;
      for i := 0 to DEPTH-1 do
        if i < inflight then
          if lookups[i].hit then
            lookups[i].doomed := lookups[i].size >= level_of(lookups[i].key, r);
          end;
        end;
      end;
      if transit_full then
        transit.doomed := transit.size >= level_of(transit.key, r);
      end;
    end;

    if !late then
      poison(r);
    end;
  end;
end;

-- Front end

rule "pass due" phase = IDLE & queued > 0 ==>
begin
  phase := WAITING;
end;

rule "load" phase = WAITING & !transit_full & (!WAIT_CHECKED | !guard_full) ==>
var n: 0..PASS;
begin
  n := 0;
  for i := 0 to PASS-1 do
    if i < queued then n := n + 1; end;
  end;
  for i := 0 to PASS-1 do
    if i < n then pass[i] := queue[i]; end;
  end;
  passed := n;
  for i := 0 to QUEUE-1 do
    if i + n < QUEUE then
      queue[i] := queue[i+n];
    else
      undefine queue[i];
    end;
  end;
  queued := queued - n;
  for k : key_t do done[k] := false; end;
  phase := RUNNING;
end;

ruleset k : key_t do
  rule "sweep" phase = RUNNING & !done[k] ==>
  begin
    for i := 0 to PASS-1 do
      if i < passed then
        if banks[k].valid then
          if banks[k].size >= level_of(k, pass[i].range) then
            clear_way(banks[k]);
          end;
        end;
      end;
    end;
    done[k] := true;
    if done[0] & done[1] then
      phase := DRAINING;
      if DRAIN then drain := inflight; end;
    end;
  end;
end;

rule "present" phase = DRAINING & drain = 0 ==>
begin
  for i := 0 to PASS-1 do
    if i < passed then retire(pass[i].tag); end;
  end;
  phase := PRESENTED;
end;

-- Completion at the host link

rule "complete" phase = PRESENTED ==>
var any_local: boolean; n: 0..TAGS;
begin
  any_local := false;
  for i := 0 to PASS-1 do
    if i < passed then
      assert is_open(pass[i].tag) "completion for an invalidation that is not outstanding";
      assert outstanding[i] = pass[i].tag "completion out of order";
      if pass[i].local then any_local := true; end;
    end;
  end;

  -- take a local completion for every local invalidation still open
  if any_local then
    for i := 0 to TAGS-1 do
      if i >= passed & i < open then
        if local[outstanding[i]] then retire(outstanding[i]); end;
      end;
    end;
  end;

  -- drop what completed
  n := 0;
  for i := 0 to TAGS-1 do
    if i < open then
      if i >= passed & !(any_local & local[outstanding[i]]) then
        outstanding[n] := outstanding[i];
        n := n + 1;
      else
        local[outstanding[i]] := false;
      end;
    end;
  end;
  for i := 0 to TAGS-1 do
    if i >= n then undefine outstanding[i]; end;
  end;
  open := n;
  undefine pass;
  passed := 0;
  phase := IDLE;
end;

-- Reset

rule "reset" RESETS & !quiet() ==>
begin
  reset_all();
end;

-- Properties

invariant "outstanding count matches the answers owed"
  forall k : key_t do
    find(k) = ENTRIES ? owed(k) = 0 : table[find(k)].count = owed(k)
  end;

invariant "poison count within the outstanding count"
  forall e : 0..ENTRIES-1 do
    table[e].used -> table[e].poison <= table[e].count
  end;

liveness "every miss answered and every entry freed" !PROGRESS | quiet();
