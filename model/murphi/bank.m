-- Bank pipeline and sweep

const
  SETS: 2;
  WAYS: 2;
  PACE: 4;
  LAG: 1;
  BOUND: 17;
  CPL_WAIT: 8;
  HOLD_FILLS: true;
  CLEAR_WINS: true;
  FORCE_SLOTS: true;

  TARGET_LARGE: SETS;
  RANGE_ALL: SETS;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  target_t: 0..SETS;
  range_t: 0..SETS;
  kind_t: enum { EMPTY, LOOKUP, FILL };
  phase_t: enum { IDLE, WAITING, LOADED, RUNNING, DRAINING };

  request_t: record
    kind: kind_t;
    target: target_t;
    doomed: boolean;
  end;

  entry_t: record
    valid: boolean;
    doomed: boolean;
  end;

  read_t: record
    busy: boolean;
    set: set_t;
    match: array [way_t] of boolean;
  end;

var
  -- west input, E1 and bank input registers
  slot: array [0..2] of request_t;

  -- lookups after the read, E3 to E7, true when the lookup read a doomed entry
  stale: array [3..7] of boolean;

  ways: array [set_t] of array [way_t] of entry_t;
  large: entry_t;

  phase: phase_t;
  range: range_t;
  next: 0..SETS;
  read1: read_t;
  read2: read_t;
  large1: boolean;
  large2: boolean;
  since: 0..BOUND+1;
  wait: 0..CPL_WAIT;

-- Helpers

function covers(r: range_t; s: set_t): boolean;
begin
  return r = s | r = RANGE_ALL;
end;

function forced(): boolean;
begin
  return FORCE_SLOTS & phase = RUNNING & since / PACE > next + LAG;
end;

function fill_in_flight(): boolean;
begin
  for i := 0 to 2 do
    if slot[i].kind = FILL then return true; end;
  end;
  return false;
end;

procedure empty(var r: request_t);
begin
  undefine r;
  r.kind := EMPTY;
end;

procedure idle_read(var r: read_t);
begin
  undefine r;
  r.busy := false;
end;

startstate "empty"
  for i := 0 to 2 do empty(slot[i]); end;
  for i := 3 to 7 do stale[i] := false; end;
  for s : set_t do
    for w : way_t do
      undefine ways[s][w];
      ways[s][w].valid := false;
    end;
  end;
  undefine large;
  large.valid := false;
  phase := IDLE;
  undefine range;
  next := 0;
  idle_read(read1);
  idle_read(read2);
  large1 := false;
  large2 := false;
  since := 0;
  wait := 0;
end;

-- One clock edge
--   request: 0 none, 1 to SETS a lookup of a set, then a fill of set 0 or of the large-page array
--   front: 0 nothing, 1 pass due, 2 load the range of set 0, 3 load the range of every set

ruleset request : 0..SETS+2; front : 0..3 do
  rule "clock"
    (request != 0 -> !forced())
    & (request > SETS -> phase != WAITING)
    & (front = 1 -> phase = IDLE)
    & (front >= 2 -> phase = WAITING & (!HOLD_FILLS | !fill_in_flight()))
  ==>
  var
    op: 0..2;
    target: target_t;
    r: range_t;
    head: request_t;
    set_valid: array [set_t] of array [way_t] of boolean;
    clear_valid: array [set_t] of array [way_t] of boolean;
    set_large: boolean;
    clear_large: boolean;
    way: 0..WAYS;
    hit_doomed: boolean;
    hit: boolean;
    sweeping: boolean;
  begin
    if request = 0 then
      op := 0;
      target := 0;
    elsif request <= SETS then
      op := 1;
      target := request - 1;
    else
      op := 2;
      target := request = SETS + 1 ? 0 : TARGET_LARGE;
    end;
    r := front = 3 ? RANGE_ALL : 0;
    for s : set_t do
      for w : way_t do
        set_valid[s][w] := false;
        clear_valid[s][w] := false;
      end;
    end;
    set_large := false;
    clear_large := false;

    -- load the range and mark what it removes
    if front >= 2 then
      range := r;
      for s : set_t do
        for w : way_t do
          if ways[s][w].valid then
            ways[s][w].doomed := covers(r, s);
          end;
        end;
      end;
      if large.valid then large.doomed := true; end;
      for i := 0 to 2 do
        if slot[i].kind = FILL then
          slot[i].doomed := slot[i].target = TARGET_LARGE | covers(r, slot[i].target);
        end;
      end;
    end;

    -- completion eight cycles after done
    if phase = DRAINING then
      if wait + 1 = CPL_WAIT then
        for s : set_t do
          for w : way_t do
            if ways[s][w].valid then
              assert !ways[s][w].doomed "stale translation cached after the completion";
            end;
          end;
        end;
        if large.valid then
          assert !large.doomed "stale large page cached after the completion";
        end;
        for i := 3 to 6 do
          assert !stale[i] "result that read a removed entry leaves after the completion";
        end;
        phase := IDLE;
        wait := 0;
      else
        wait := wait + 1;
      end;
    end;

    -- results move towards the east edge
    for i := 7 to 4 by -1 do
      stale[i] := stale[i-1];
    end;

    -- read or write at E3
    head := slot[2];
    sweeping := false;
    stale[3] := false;
    if head.kind = LOOKUP then
      hit := false;
      hit_doomed := false;
      for w : way_t do
        if !hit & ways[head.target][w].valid then
          hit := true;
          hit_doomed := ways[head.target][w].doomed;
        end;
      end;
      if !hit & large.valid then
        hit_doomed := large.doomed;
      end;
      stale[3] := hit_doomed;
    elsif head.kind = FILL then
      if head.target = TARGET_LARGE then
        set_large := true;
      else
        way := WAYS;
        for w : way_t do
          if way = WAYS & !ways[head.target][w].valid then way := w; end;
        end;
        if way = WAYS then way := 0; end;
        set_valid[head.target][way] := true;
      end;
    elsif phase = RUNNING & next < SETS then
      sweeping := true;
    end;

    -- sweep clear two cycles after the read
    if read2.busy then
      for w : way_t do
        clear_valid[read2.set][w] := read2.match[w];
      end;
    end;
    clear_large := large2;
    read2 := read1;
    large2 := large1;
    large1 := false;
    if sweeping then
      read1.busy := true;
      read1.set := next;
      for w : way_t do
        read1.match[w] := ways[next][w].valid & covers(range, next);
      end;
      next := next + 1;
    else
      idle_read(read1);
    end;

    -- valid bits
    for s : set_t do
      for w : way_t do
        if set_valid[s][w] & !(clear_valid[s][w] & CLEAR_WINS) then
          ways[s][w].valid := true;
          ways[s][w].doomed := head.doomed;
        elsif clear_valid[s][w] then
          undefine ways[s][w];
          ways[s][w].valid := false;
        end;
      end;
    end;
    if set_large & !(clear_large & CLEAR_WINS) then
      large.valid := true;
      large.doomed := head.doomed;
    elsif clear_large then
      undefine large;
      large.valid := false;
    end;

    -- done once every set is read and every removal applied
    if phase = RUNNING then
      if next = SETS & !read1.busy & !read2.busy & !large1 & !large2 then
        assert since <= BOUND "pass longer than the pace rule allows";
        phase := DRAINING;
        wait := 0;
        next := 0;
        undefine range;
        since := 0;
      elsif since <= BOUND then
        since := since + 1;
      else
        error "pass longer than the pace rule allows";
      end;
    end;

    -- start one cycle after the load
    if phase = LOADED then
      phase := RUNNING;
      large1 := large.valid;
      since := since + 1;
    end;
    if front >= 2 then
      phase := LOADED;
      since := 0;
    end;
    if front = 1 then
      phase := WAITING;
    end;

    -- requests move towards the bank
    slot[2] := slot[1];
    slot[1] := slot[0];
    if op = 0 then
      empty(slot[0]);
    else
      slot[0].kind := op = 1 ? LOOKUP : FILL;
      slot[0].target := target;
      slot[0].doomed := false;
      if op = 1 then undefine slot[0].doomed; end;
    end;
  end;
end;

invariant "doomed entries exist only during a pass"
  (phase = IDLE | phase = WAITING) ->
    forall s : set_t do forall w : way_t do ways[s][w].valid -> !ways[s][w].doomed end end
    & (large.valid -> !large.doomed);
