-- Bank pipeline of Sutton-RLX, one clock edge per rule.

-- SCOPE
-- One bank at the smallest size at which its requests collide: vertices 0 and 1
-- share SRAM word 0 (halves 0 and 1), vertex 2 is half 0 of word 1, and the
-- distances are 0 to 3. The merge stage offers at most one event a cycle, any
-- vertex and any distance, up to four events per round with idle cycles
-- anywhere between them. When the bank has drained, the round is checked and a
-- new one starts from the SRAM values. Five events a round give the same
-- result but take about three minutes, against 45 seconds for four.
--
-- Left out:
-- - the crossbar and merge stages, which reach the bank only as one event a
--   cycle, and their own ordering;
-- - the scanner read port and the INIT write port, which the round control uses
--   only while the bank is empty;
-- - the clock gate (the bank requests its clock whenever it holds anything, so
--   every edge of the model is a real edge) and reset;
-- - the unused half of word 1;
-- - distances wider than 2 bits (the pipeline only compares them).
--
-- Rules decided here and kept by the RTL:
-- - An entry is live while its last event's write slot is still ahead, so the
--   live set is the entries of the events of the last two edges. A vertex whose
--   slot is at the coming edge still hits, and its read never meets its own write.
-- - A miss takes the lowest-numbered free entry.
-- - A merge at the compare edge of its entry is folded into the compare: dirty is
--   set when the lower of best and the new distance is below the read half.
-- - A merge after the compare sets dirty when it lowers best below stored.
-- - The slot of a dirty entry writes best, and stored takes best. A merge at the
--   same edge sets dirty when it is below that best.
-- - The bitmap set request is registered at the write edge and is high for one
--   cycle per write.
-- - A read of a word whose other half is written at the same edge returns
--   unknown bits on that half. Only the read vertex's own half is used.

const
  ENTRIES: 3;                           -- at 2, misses on three consecutive edges find no entry
  VERTICES: 3;
  DISTANCES: 4;
  BUDGET: 4;

type
  entry_t: 0..ENTRIES - 1;
  vertex_t: 0..VERTICES - 1;
  half_t: 0..1;
  word_t: 0..1;
  distance_t: 0..DISTANCES - 1;
  offered_t: 0..DISTANCES;              -- DISTANCES when nothing was offered
  budget_t: 0..BUDGET;
  quiet_t: 0..3;

  entry_r: record
    vertex: vertex_t;
    best: distance_t;
    stored: distance_t;
    dirty: boolean;
  end;

  slot_r: record
    valid: boolean;
    entry: entry_t;
    allocated: boolean;                 -- the event read the SRAM
  end;

-- DESIGN STATE
var
  entry: array [entry_t] of entry_r;
  first: slot_r;                        -- B2, event of the last edge
  second: slot_r;                       -- B3, event of the edge before
  set_valid: boolean;
  set_vertex: vertex_t;
  read_data: array [half_t] of distance_t;
  sram: array [vertex_t] of distance_t;

-- CHECKER STATE
var
  initial: array [vertex_t] of distance_t;
  lowest: array [vertex_t] of offered_t;
  marked: array [vertex_t] of boolean;
  budget: budget_t;
  quiet: quiet_t;                       -- edges since the last event

function word(v: vertex_t): word_t;
begin
  return v / 2;
end;

function half(v: vertex_t): half_t;
begin
  return v % 2;
end;

function live(i: entry_t): boolean;
begin
  return (first.valid & first.entry = i) | (second.valid & second.entry = i);
end;

function empty(): boolean;
begin
  return !first.valid & !second.valid & !set_valid;
end;

function expected(v: vertex_t): distance_t;
begin
  if lowest[v] < initial[v] then
    return lowest[v];
  endif;
  return initial[v];
end;

-- ONE CLOCK EDGE
procedure clock(valid: boolean; v: vertex_t; d: distance_t);
var
  hit: array [entry_t] of boolean;
  any_hit: boolean;
  miss: boolean;
  target: entry_t;
  found: boolean;
  compare: boolean;
  compare_entry: entry_t;
  read_half: distance_t;
  write: boolean;
  write_entry: entry_t;
  write_vertex: vertex_t;
  write_value: distance_t;
  read_old: array [vertex_t] of distance_t;
  lower: boolean;
begin
  -- match and allocate
  any_hit := false;
  for i: entry_t do
    hit[i] := valid & live(i) & entry[i].vertex = v;
    if hit[i] then
      assert !any_hit "two live entries hold one vertex";
      any_hit := true;
      target := i;
    endif;
  endfor;
  miss := valid & !any_hit;
  if miss then
    found := false;
    for i: entry_t do
      if !found & !live(i) then
        found := true;
        target := i;
      endif;
    endfor;
    assert found "miss without a free entry";
  endif;

  -- compare slot
  compare := first.valid & first.allocated;
  if compare then
    compare_entry := first.entry;
    assert !isundefined(read_data[half(entry[compare_entry].vertex)]) "compare used unknown read bits";
    read_half := read_data[half(entry[compare_entry].vertex)];
  endif;

  -- write slot
  write := false;
  if second.valid then
    write_entry := second.entry;
    assert !(compare & compare_entry = write_entry) "compare and write of one entry";
    assert !isundefined(entry[write_entry].dirty) "write slot before the compare";
    write := entry[write_entry].dirty;
    write_vertex := entry[write_entry].vertex;
    write_value := entry[write_entry].best;
  endif;

  -- SRAM edge
  for u: vertex_t do
    read_old[u] := sram[u];
  endfor;
  if write then
    assert write_value < sram[write_vertex] "write does not lower the distance";
    sram[write_vertex] := write_value;
  endif;
  for h: half_t do
    undefine read_data[h];
  endfor;
  if miss then
    for u: vertex_t do
      if word(u) = word(v) then
        if write & write_vertex = u then
          undefine read_data[half(u)];
        else
          read_data[half(u)] := read_old[u];
        endif;
      endif;
    endfor;
  endif;

  -- entry update
  for i: entry_t do
    lower := hit[i] & d < entry[i].best;
    if miss & target = i then
      entry[i].vertex := v;
      entry[i].best := d;
      undefine entry[i].stored;
      undefine entry[i].dirty;
    elsif compare & compare_entry = i then
      if lower then
        entry[i].best := d;
      endif;
      entry[i].stored := read_half;
      entry[i].dirty := entry[i].best < read_half;
    elsif write & write_entry = i then
      entry[i].stored := entry[i].best;
      entry[i].dirty := lower;
      if lower then
        entry[i].best := d;
      endif;
    elsif lower then
      if d < entry[i].stored then
        entry[i].dirty := true;
      endif;
      entry[i].best := d;
    endif;
  endfor;

  -- bitmap set request
  set_valid := write;
  if write then
    set_vertex := write_vertex;
    marked[write_vertex] := true;
  else
    undefine set_vertex;
  endif;

  -- event pipeline
  second := first;
  first.valid := valid;
  if valid then
    first.entry := target;
    first.allocated := miss;
  else
    undefine first.entry;
    undefine first.allocated;
  endif;
  if !second.valid then
    undefine second.entry;
    undefine second.allocated;
  endif;
  for i: entry_t do
    if !live(i) then
      undefine entry[i];
    endif;
  endfor;

  -- checker
  if valid then
    budget := budget - 1;
    if d < lowest[v] then
      lowest[v] := d;
    endif;
    quiet := 0;
  elsif quiet < 3 then
    quiet := quiet + 1;
  endif;
end;

-- START
ruleset a: distance_t; b: distance_t; c: distance_t do
  startstate "start"
    undefine entry;
    first.valid := false;
    undefine first.entry;
    undefine first.allocated;
    second.valid := false;
    undefine second.entry;
    undefine second.allocated;
    set_valid := false;
    undefine set_vertex;
    undefine read_data;
    sram[0] := a;
    sram[1] := b;
    sram[2] := c;
    for u: vertex_t do
      initial[u] := sram[u];
      lowest[u] := DISTANCES;
      marked[u] := false;
    endfor;
    budget := BUDGET;
    quiet := 3;
  endstartstate;
endruleset;

-- RULES
rule "idle cycle"
  !(empty() & budget = 0)
==>
begin
  clock(false, 0, 0);
endrule;

ruleset v: vertex_t; d: distance_t do
  rule "event"
    budget > 0
  ==>
  begin
    clock(true, v, d);
  endrule;
endruleset;

rule "round end"
  empty() & budget = 0
==>
begin
  for u: vertex_t do
    assert sram[u] = expected(u) "distance is not the lowest offered";
    assert marked[u] = (sram[u] < initial[u]) "bitmap set does not match the lowered vertices";
    initial[u] := sram[u];
    lowest[u] := DISTANCES;
    marked[u] := false;
  endfor;
  budget := BUDGET;
endrule;

-- INVARIANTS
invariant "pipeline drains three edges after the last event"
  quiet = 3 -> empty();

invariant "stored follows the SRAM once read"
  forall i: entry_t do
    (live(i) & !isundefined(entry[i].stored)) -> entry[i].stored = sram[entry[i].vertex]
  endforall;

invariant "dirty exactly when best is below stored"
  forall i: entry_t do
    (live(i) & !isundefined(entry[i].stored)) -> (entry[i].dirty = (entry[i].best < entry[i].stored))
  endforall;

invariant "lowest offer is in the SRAM or in a live entry"
  forall u: vertex_t do
    sram[u] = expected(u) |
    exists i: entry_t do
      live(i) & entry[i].vertex = u & entry[i].best = expected(u)
    endexists
  endforall;

invariant "SRAM never below the lowest offered"
  forall u: vertex_t do
    sram[u] >= expected(u)
  endforall;
