const
  KEYS: 3;
  SETS: 1;
  WAYS: 2;
  PROBE_LIMIT: 2;
  WB_DEPTH: 2;

  -- an allocation or lowering that finds its write buffer full runs the same probe again
  -- through the re-probe register
  REPLAY: true;

  -- a new insert waits until its pair has a write buffer place for it and for every insert ahead
  -- of it in that pair
  ROOM_CHECK: true;

  -- an even probe also reads the other pair when that pair's write buffer is empty
  OTHER_READ: true;

  SLOTS: 2 * SETS * WAYS;
  DROPPED: SLOTS;
  HASHES: 2 * SETS;

  -- key k hashes to digit k of the hash code (pair * SETS + set, base HASHES), and
  -- bit pair * SETS + set of the fill fills that set with old keys
  HASH_FIRST: 0;
  HASH_LAST: HASHES * HASHES * HASHES - 1;
  FILL_FIRST: 0;
  FILL_LAST: (1 << HASHES) - 1;

type
  key_t: scalarset(KEYS);
  pair_t: 0..1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  level_t: 0..2;
  probe_t: 0..PROBE_LIMIT-1;
  result_t: 0..SLOTS;
  wb_count_t: 0..WB_DEPTH;

  -- an old entry holds a key inserted before the window under check
  entry_t: record
    valid: boolean;
    old: boolean;
    key: key_t;
    level: level_t;
  end;

  view_t: array [way_t] of entry_t;

  -- other: an even probe that also read the same set of the other pair into oview
  insert_t: record
    full: boolean;
    key: key_t;
    level: level_t;
    probe: probe_t;
    view: view_t;
    other: boolean;
    oview: view_t;
  end;

  -- first and cross are known to the bypass only: the pair of the writer's first read and
  -- whether the write took the odd probe read beside it
  write_t: record
    full: boolean;
    pair: pair_t;
    set: set_t;
    way: way_t;
    key: key_t;
    level: level_t;
    first: pair_t;
    cross: boolean;
  end;

  wb_t: record
    count: wb_count_t;
    slot: array [0..WB_DEPTH-1] of write_t;
  end;

  arch_t: array [pair_t] of array [set_t] of array [way_t] of entry_t;

var
  home_pair: array [key_t] of pair_t;
  home_set: array [key_t] of set_t;

  table: arch_t;
  wb: array [pair_t] of wb_t;
  stage1: insert_t;
  stage2: insert_t;
  reprobe: insert_t;

  -- ghost state for the checks
  first_result: array [key_t] of result_t;
  min_level: array [key_t] of level_t;
  queued: array [key_t] of boolean;

-- probe sequence

function probe_pair(k: key_t; n: probe_t): pair_t;
begin
  return (home_pair[k] + n) % 2;
end;

function probe_set(k: key_t; n: probe_t): set_t;
begin
  return (home_set[k] + n / 2) % SETS;
end;

function slot_index(p: pair_t; s: set_t; w: way_t): result_t;
begin
  return (p * SETS + s) * WAYS + w;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_insert(var r: insert_t);
begin
  undefine r;
  r.full := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.full := false;
end;

procedure set_entry(var e: entry_t; k: key_t; l: level_t);
begin
  e.valid := true;
  e.old := false;
  e.key := k;
  e.level := l;
end;

function same_key(e: entry_t; k: key_t): boolean;
begin
  if !e.valid then
    return false;
  end;
  if e.old then
    return false;
  end;
  return e.key = k;
end;

-- write buffer entry onto a view
procedure apply_write(var v: view_t; p: pair_t; s: set_t; w: write_t);
begin
  if w.full then
    if w.pair = p & w.set = s then
      set_entry(v[w.way], w.key, w.level);
    end;
  end;
end;

-- bypass of the last write into both views of the insert behind it
procedure apply_last(var r: insert_t; w: write_t);
var p: pair_t;
    s: set_t;
    near: boolean;
    cross: boolean;
    near_first: boolean;
    near_other: boolean;
begin
  if w.full & r.full then
    p := probe_pair(r.key, r.probe);
    s := probe_set(r.key, r.probe);
    near := w.first = p & w.set = s;
    cross := w.first != p & w.set = s;

    -- a write that took its odd probe went to the pair opposite its first read
    if w.cross then
      near_first := cross;
      near_other := near;
    else
      near_first := near;
      near_other := cross;
    end;

    if near_first then
      set_entry(r.view[w.way], w.key, w.level);
    end;
    if near_other & r.other then
      cover "last write bypassed into the other pair's view" true;
      set_entry(r.oview[w.way], w.key, w.level);
    end;
  end;
end;

-- sram with the buffered writes on top, oldest first
function committed(): arch_t;
var a: arch_t;
    e: write_t;
begin
  a := table;
  for p: pair_t do
    for i: 0..WB_DEPTH-1 do
      if i < wb[p].count then
        e := wb[p].slot[i];
        set_entry(a[p][e.set][e.way], e.key, e.level);
      end;
    end;
  end;
  return a;
end;

procedure drain(p: pair_t);
var e: write_t;
    i: wb_count_t;
begin
  if wb[p].count > 0 then
    e := wb[p].slot[0];
    if table[p][e.set][e.way].valid & !same_key(table[p][e.set][e.way], e.key) then
      error "write buffer drain overwrote another key";
    end;
    set_entry(table[p][e.set][e.way], e.key, e.level);
    i := 0;
    while i + 1 < wb[p].count do
      wb[p].slot[i] := wb[p].slot[i + 1];
      i := i + 1;
    end;
    wb[p].count := wb[p].count - 1;
    undefine wb[p].slot[wb[p].count];
  end;
end;

procedure wb_push(w: write_t);
var e: write_t;
begin
  if wb[w.pair].count = WB_DEPTH then
    error "write into a full write buffer";
  end;
  e := w;
  undefine e.first;
  undefine e.cross;
  wb[w.pair].slot[wb[w.pair].count] := e;
  wb[w.pair].count := wb[w.pair].count + 1;
end;

-- result check against the first decision
procedure record_result(k: key_t; r: result_t; l: level_t);
begin
  if isundefined(first_result[k]) then
    first_result[k] := r;
  elsif first_result[k] != r then
    error "insert got another local ID than the first insert of its key";
  end;
  if r != DROPPED then
    if isundefined(min_level[k]) then
      min_level[k] := l;
    elsif l < min_level[k] then
      min_level[k] := l;
    end;
  end;
end;

procedure queue_node(k: key_t);
begin
  if queued[k] then
    error "key queued for expansion twice";
  end;
  queued[k] := true;
end;

function idle(): boolean;
begin
  return !stage1.full & !stage2.full & !reprobe.full & wb[0].count = 0 & wb[1].count = 0;
end;

-- one clk cycle, offer is the head of the input fifos
procedure clock(offer: insert_t; out_stall: boolean);
var
  p: pair_t;
  s: set_t;
  final: probe_t;
  cross: boolean;
  v: view_t;
  hit: boolean;
  free: boolean;
  way: way_t;
  write: write_t;
  next_probe: insert_t;
  candidate: insert_t;
  stall: boolean;
  read_pair: pair_t;
  other_pair: pair_t;
  replay: boolean;
  e: entry_t;
  a: arch_t;
begin
  clear_write(write);
  clear_insert(next_probe);
  stall := false;
  hit := false;
  free := false;
  cross := false;
  replay := false;

  -- P2 decision, first probe
  if stage2.full then
    final := stage2.probe;
    v := stage2.view;
    for w: way_t do
      if !hit & same_key(v[w], stage2.key) then
        hit := true;
        way := w;
      end;
    end;
    if !hit then
      for w: way_t do
        if !free & !v[w].valid then
          free := true;
          way := w;
        end;
      end;
    end;

    -- odd probe from the other pair's read
    if !hit & !free & stage2.other & stage2.probe + 1 < PROBE_LIMIT then
      cross := true;
      final := stage2.probe + 1;
      v := stage2.oview;
      for w: way_t do
        if !hit & same_key(v[w], stage2.key) then
          hit := true;
          way := w;
        end;
      end;
      if !hit then
        for w: way_t do
          if !free & !v[w].valid then
            free := true;
            way := w;
          end;
        end;
      end;
    end;
    p := probe_pair(stage2.key, final);
    s := probe_set(stage2.key, final);

    if hit then
      if stage2.level < v[way].level then
        write.full := true;
      end;
    elsif free then
      write.full := true;
    elsif final + 1 < PROBE_LIMIT then
      next_probe.full := true;
      next_probe.key := stage2.key;
      next_probe.level := stage2.level;
      next_probe.probe := final + 1;
    end;
    if write.full then
      write.pair := p;
      write.set := s;
      write.way := way;
      write.key := stage2.key;
      write.level := stage2.level;
      write.first := probe_pair(stage2.key, stage2.probe);
      write.cross := cross;
    end;

    if REPLAY & write.full & wb[p].count = WB_DEPTH then
      cover "replay on a full write buffer" true;
      replay := true;
      clear_write(write);
      next_probe.full := true;
      next_probe.key := stage2.key;
      next_probe.level := stage2.level;
      next_probe.probe := final;
    end;

    if out_stall & !next_probe.full then
      stall := true;
    end;
  end;

  if stall then
    -- P1 keeps its read data, so the pairs it read must not drain, and the pair that P0 would
    -- address does not drain either
    for q: pair_t do
      if stage1.full & (q = probe_pair(stage1.key, stage1.probe) | stage1.other) then
        if wb[q].count > 0 & q != probe_pair(stage1.key, stage1.probe) then
          cover "drain of the other pair held for P1" true;
        end;
      elsif reprobe.full & q = probe_pair(reprobe.key, reprobe.probe) then
        -- addressed by P0
      elsif !reprobe.full & offer.full & q = home_pair[offer.key] then
        -- addressed by P0
      else
        drain(q);
      end;
    end;
    return;
  end;

  if stage2.full & (hit | free) & !replay then
    a := committed();
    e := a[p][s][way];
    if free & e.valid then
      error "allocation into an occupied slot";
    end;
    if hit & !same_key(e, stage2.key) then
      error "level written into a slot of another key";
    end;
    if hit & e.level != v[way].level then
      error "decision used a stale level";
    end;
    if write.full & stage2.level = 0 then
      queue_node(stage2.key);
    end;
    if cross then
      cover "odd probe decided beside the even one" true;
    end;
    record_result(stage2.key, slot_index(p, s, way), stage2.level);
  elsif stage2.full & !next_probe.full then
    record_result(stage2.key, DROPPED, stage2.level);
  end;

  -- P0 select and SRAM read, the other pair beside an even probe when its buffer is empty
  if reprobe.full then
    candidate := reprobe;
  else
    candidate := offer;
  end;
  if candidate.full then
    read_pair := probe_pair(candidate.key, candidate.probe);
    other_pair := 1 - read_pair;
    s := probe_set(candidate.key, candidate.probe);
    for w: way_t do
      candidate.view[w] := table[read_pair][s][w];
    end;
    if OTHER_READ & candidate.probe % 2 = 0 & wb[other_pair].count = 0 then
      candidate.other := true;
      for w: way_t do
        candidate.oview[w] := table[other_pair][s][w];
      end;
    else
      candidate.other := false;
    end;
  end;

  -- P1 compares the write buffers of both pairs and moves to P2, where the last write is bypassed
  stage2 := stage1;
  if stage2.full then
    p := probe_pair(stage2.key, stage2.probe);
    s := probe_set(stage2.key, stage2.probe);
    for i: 0..WB_DEPTH-1 do
      if i < wb[p].count then
        apply_write(stage2.view, p, s, wb[p].slot[i]);
      end;
    end;
    if stage2.other then
      for i: 0..WB_DEPTH-1 do
        if i < wb[1 - p].count then
          cover "other pair's write buffer searched with an entry" true;
          apply_write(stage2.oview, 1 - p, s, wb[1 - p].slot[i]);
        end;
      end;
    end;
    apply_last(stage2, write);
  end;
  stage1 := candidate;
  reprobe := next_probe;

  -- a write buffer drains in a cycle in which its pair is not read
  for q: pair_t do
    if !candidate.full then
      drain(q);
    elsif q != read_pair & !(candidate.other & q = other_pair) then
      drain(q);
    end;
  end;
  if write.full then
    wb_push(write);
  end;
end;

ruleset hashes: HASH_FIRST..HASH_LAST; fill: FILL_FIRST..FILL_LAST do
  startstate "batch open"
  var code: 0..HASHES * HASHES * HASHES - 1;
  begin
    undefine home_pair;
    undefine home_set;
    code := hashes;
    for k: key_t do
      home_pair[k] := (code % HASHES) / SETS;
      home_set[k] := (code % HASHES) % SETS;
      code := code / HASHES;
    end;

    for p: pair_t do
      for s: set_t do
        for w: way_t do
          clear_entry(table[p][s][w]);
          if ((fill >> (p * SETS + s)) & 1) = 1 then
            table[p][s][w].valid := true;
            table[p][s][w].old := true;
          end;
        end;
      end;
    end;

    undefine wb;
    wb[0].count := 0;
    wb[1].count := 0;
    clear_insert(stage1);
    clear_insert(stage2);
    clear_insert(reprobe);
    undefine first_result;
    undefine min_level;
    for k: key_t do
      queued[k] := false;
    end;
  end;
end;

-- write buffer places a new insert needs in its pair, one for itself and each insert ahead of it
function room(p: pair_t): boolean;
var n: 0..WB_DEPTH + 2;
begin
  n := wb[p].count;
  if stage1.full then
    if probe_pair(stage1.key, stage1.probe) = p then
      n := n + 1;
    end;
  end;
  if stage2.full then
    if probe_pair(stage2.key, stage2.probe) = p then
      n := n + 1;
    end;
  end;
  return !ROOM_CHECK | n < WB_DEPTH;
end;

ruleset k: key_t; l: level_t; out_stall: boolean do
  rule "insert offered"
    !reprobe.full & (!out_stall | stage2.full) & room(home_pair[k])
  ==>
  var offer: insert_t;
  begin
    clear_insert(offer);
    offer.full := true;
    offer.key := k;
    offer.level := l;
    offer.probe := 0;
    clock(offer, out_stall);
  end;
end;

ruleset out_stall: boolean do
  rule "no insert offered"
    !out_stall | stage2.full
  ==>
  var offer: insert_t;
  begin
    clear_insert(offer);
    clock(offer, out_stall);
  end;
end;

function table_consistent(): boolean;
var a: arch_t;
    n: 0..SLOTS;
    found: boolean;
    level_zero: boolean;
begin
  a := committed();
  for k: key_t do
    n := 0;
    found := false;
    level_zero := false;
    for p: pair_t do
      for s: set_t do
        for w: way_t do
          if same_key(a[p][s][w], k) then
            n := n + 1;
            if !isundefined(min_level[k]) then
              if a[p][s][w].level = min_level[k] then
                found := true;
              end;
            end;
            if a[p][s][w].level = 0 then
              level_zero := true;
            end;
          end;
        end;
      end;
    end;
    -- each key at most once
    if n > 1 then
      return false;
    end;
    -- stored level is the lowest inserted level
    if !isundefined(min_level[k]) & !found then
      return false;
    end;
    -- queued for expansion exactly when stored at level 0
    if queued[k] != level_zero then
      return false;
    end;
    -- a dropped key is never stored
    if !isundefined(first_result[k]) then
      if first_result[k] = DROPPED & n != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "table consistent: each key once, lowest level, queued at level 0, drops not stored"
  table_consistent();

liveness "pipeline and write buffers drain" idle();

cover "re-probe" reprobe.full;
cover "drop" exists k: key_t do !isundefined(first_result[k]) & first_result[k] = DROPPED endexists;
cover "write buffer full" wb[0].count = WB_DEPTH | wb[1].count = WB_DEPTH;
cover "same key in P1 and P2" stage1.full & stage2.full & stage1.key = stage2.key;
cover "lowering waits in a write buffer"
  exists p: pair_t do wb[p].count > 0 & table[p][wb[p].slot[0].set][wb[p].slot[0].way].valid endexists;
