-- SIZES AND SWITCHES
const
  TILES: 2;
  LAST_ROUND: 2;
  QUEUE_DEPTH: 2;
  PIPELINE_DEPTH: 2;
  INIT_CYCLES: 1;
  RESETS: 1;             -- core resets per tile
  STRAY_INITS: 1;        -- CONTROL.INIT writes outside search preparation
  STRAY_ENDS: 1;         -- round_end_valid with no round open

  -- Both are true in the design. Setting one to false shows the loss it prevents.
  FETCHER_WAITS: true;
  END_WAITS_FOR_LANES: true;

type
  tile_t: 0..TILES-1;
  round_t: 0..LAST_ROUND+1;
  slot_t: 0..QUEUE_DEPTH-1;
  fill_t: 0..QUEUE_DEPTH;
  phase_t: enum { IDLE, RELAX, FLUSH, DRAIN, INIT, RESET };
  sequencer_t: enum { PREPARE, START, RUN, FINISH, DONE };

  tile_state: record
    phase: phase_t;
    round: round_t;                  -- round of the last start
    in_flight: 0..PIPELINE_DEPTH;
    changed: boolean;                -- a bitmap bit is set
    front_full: boolean;             -- frontier lane register holds an entry
    front_round: round_t;
    init_left: 0..INIT_CYCLES;
    init_needed: boolean;
    init_ignored: boolean;
    end_without_start: boolean;
    dropped: 0..3;                   -- saturating copy of DROPPED_COUNT
  end;

  lane_state: record
    fill: fill_t;
    entry: array[slot_t] of round_t; -- round tag of each queued update
  end;

var
  tile: array[tile_t] of tile_state;
  lane: array[tile_t] of lane_state;

  -- sequencer
  sequencer: sequencer_t;
  current_round: round_t;
  start_valid: array[tile_t] of boolean;
  end_valid: array[tile_t] of boolean;

  -- host register writes
  init_write: array[tile_t] of boolean;
  fresh: array[tile_t] of boolean;

  -- edge fetcher
  stored: 0..TILES+1;
  stored_for: round_t;
  sending_for: round_t;
  entry_sent: 0..TILES-1;            -- updates already derived from the oldest entry

  -- budgets and ghost state
  resets_left: array[tile_t] of 0..RESETS;
  stray_inits_left: 0..STRAY_INITS;
  stray_ends_left: 0..STRAY_ENDS;
  spoiled: boolean;                  -- a reset or an INIT has cut into this search
  start_beat_init: boolean;          -- ghost for the cover below

-- HELPERS
function all_tiles_idle(): boolean;
begin
  for t: tile_t do
    if tile[t].phase != IDLE then
      return false;
    end;
  end;
  return true;
end;

function lanes_empty(): boolean;
begin
  for t: tile_t do
    if lane[t].fill != 0 then
      return false;
    end;
  end;
  return true;
end;

function start_open(): boolean;
begin
  for t: tile_t do
    if start_valid[t] then
      return true;
    end;
  end;
  return false;
end;

function end_open(): boolean;
begin
  for t: tile_t do
    if end_valid[t] then
      return true;
    end;
  end;
  return false;
end;

procedure pop_lane(t: tile_t);
begin
  for s: slot_t do
    if s + 1 < lane[t].fill then
      lane[t].entry[s] := lane[t].entry[s + 1];
    end;
  end;
  lane[t].fill := lane[t].fill - 1;
  undefine lane[t].entry[lane[t].fill];
end;

procedure drop_update(t: tile_t);
begin
  pop_lane(t);
  if tile[t].dropped < 3 then
    tile[t].dropped := tile[t].dropped + 1;
  end;
  if !spoiled then
    error "update dropped in a search that no reset or INIT has cut into";
  end;
end;

procedure clear_tile(t: tile_t);
begin
  tile[t].phase := IDLE;
  tile[t].round := 0;
  tile[t].in_flight := 0;
  tile[t].changed := false;
  tile[t].front_full := false;
  undefine tile[t].front_round;
  undefine tile[t].init_left;
  tile[t].init_needed := true;
  tile[t].init_ignored := false;
  tile[t].end_without_start := false;
  tile[t].dropped := 0;
end;

procedure start_search();
begin
  sequencer := PREPARE;
  undefine current_round;
  stored := 1;                       -- the source vertex
  stored_for := 0;
  undefine sending_for;
  entry_sent := 0;
  spoiled := false;
  for t: tile_t do
    fresh[t] := false;
  end;
end;

startstate "power up"
begin
  for t: tile_t do
    clear_tile(t);
    lane[t].fill := 0;
    undefine lane[t].entry;
    start_valid[t] := false;
    end_valid[t] := false;
    init_write[t] := false;
    resets_left[t] := RESETS;
  end;
  stray_inits_left := STRAY_INITS;
  stray_ends_left := STRAY_ENDS;
  start_beat_init := false;
  start_search();
end;

-- TILE CLOCK EDGE
-- One rule is one clk edge of one tile. Every input is sampled against the phase before the
-- edge, and a register write may or may not take effect at this edge.
ruleset t: tile_t; write: boolean do
  rule "tile edge"
    tile[t].phase != RESET & (!write | init_write[t])
  ==>
  var
    before: phase_t;
  begin
    before := tile[t].phase;
    if write then
      init_write[t] := false;
    end;

    switch before

    case IDLE:
      if start_valid[t] & end_valid[t] then
        error "start and end offered together";
      end;
      if start_valid[t] then
        start_valid[t] := false;
        tile[t].phase := RELAX;
        tile[t].round := current_round;
        if write then
          tile[t].init_ignored := true;
          start_beat_init := true;
        end;
      else
        if end_valid[t] then
          end_valid[t] := false;
          tile[t].end_without_start := true;
          if !spoiled & sequencer = FINISH then
            error "end without start in a search that no reset has cut into";
          end;
        end;
        if write then
          tile[t].phase := INIT;
          tile[t].init_left := INIT_CYCLES;
        end;
      end;
      if lane[t].fill != 0 then
        drop_update(t);
      end;

    case RELAX:
      if start_valid[t] then
        error "start offered in RELAX";
      end;
      if write then
        tile[t].init_ignored := true;
      end;
      if lane[t].fill != 0 & tile[t].in_flight < PIPELINE_DEPTH then
        if !spoiled & lane[t].entry[0] != tile[t].round then
          error "update applied in another round";
        end;
        pop_lane(t);
        tile[t].in_flight := tile[t].in_flight + 1;
      end;
      if end_valid[t] then
        tile[t].phase := FLUSH;
      end;

    case FLUSH:
      if start_valid[t] then
        error "start offered in FLUSH";
      end;
      if write then
        tile[t].init_ignored := true;
      end;
      if tile[t].in_flight = 0 then
        tile[t].phase := DRAIN;
      end;

    case DRAIN:
      if start_valid[t] then
        error "start offered in DRAIN";
      end;
      if write then
        tile[t].init_ignored := true;
      end;
      if tile[t].changed then
        if !tile[t].front_full then
          tile[t].front_full := true;
          tile[t].front_round := tile[t].round;
          tile[t].changed := false;
        end;
      elsif !END_WAITS_FOR_LANES | !tile[t].front_full then
        -- round_end_ready pulse, taken at once because the sequencer holds its valid
        if !end_valid[t] then
          error "round_end_ready with no end offered";
        end;
        end_valid[t] := false;
        tile[t].phase := IDLE;
      end;

    case INIT:
      -- start and end wait, updates are accepted and dropped
      if write then
        tile[t].init_ignored := true;
      end;
      if lane[t].fill != 0 then
        drop_update(t);
      end;
      if tile[t].init_left = 0 then
        tile[t].phase := IDLE;
        undefine tile[t].init_left;
        tile[t].init_needed := false;
        tile[t].changed := false;
        if sequencer = PREPARE then
          fresh[t] := true;
        else
          spoiled := true;
        end;
      else
        tile[t].init_left := tile[t].init_left - 1;
      end;

    else
      error "edge in an unexpected phase";
    end;
  end;
end;

-- BANK PIPELINE
ruleset t: tile_t; lower: boolean do
  rule "update applied"
    tile[t].in_flight > 0
  ==>
  begin
    if tile[t].phase != RELAX & tile[t].phase != FLUSH then
      error "update in flight outside RELAX and FLUSH";
    end;
    tile[t].in_flight := tile[t].in_flight - 1;
    if lower then
      tile[t].changed := true;
    end;
  end;
end;

-- CORE RESET
ruleset t: tile_t do
  rule "core reset asserted"
    resets_left[t] > 0 & tile[t].phase != RESET
  ==>
  begin
    resets_left[t] := resets_left[t] - 1;
    clear_tile(t);
    tile[t].phase := RESET;
    spoiled := true;
  end;

  rule "core reset released"
    tile[t].phase = RESET
  ==>
  begin
    tile[t].phase := IDLE;
  end;
end;

-- EDGE FETCHER
ruleset t: tile_t do
  rule "frontier entry taken"
    tile[t].front_full
  ==>
  var
    tag: round_t;
  begin
    tag := tile[t].front_round;
    tile[t].front_full := false;
    undefine tile[t].front_round;
    if !spoiled then
      if !isundefined(sending_for) & sending_for = tag + 1 then
        error "frontier entry arrives after its updates were sent";
      end;
      if stored != 0 & stored_for != tag + 1 then
        error "frontier entries of two rounds held together";
      end;
      stored := stored + 1;
      stored_for := tag + 1;
    end;
  end;
end;

-- An entry gives one update to each tile at most, and its last update retires it.
ruleset d: tile_t; last: boolean do
  rule "update sent"
    stored > 0 & lane[d].fill < QUEUE_DEPTH &
    sequencer != PREPARE &
    (FETCHER_WAITS -> (sequencer = RUN & current_round = stored_for)) &
    (last | entry_sent < TILES - 1)
  ==>
  begin
    lane[d].entry[lane[d].fill] := stored_for;
    lane[d].fill := lane[d].fill + 1;
    sending_for := stored_for;
    if last then
      entry_sent := 0;
      stored := stored - 1;
      if stored = 0 then
        undefine stored_for;
      end;
    else
      entry_sent := entry_sent + 1;
    end;
  end;
end;

-- HOST
ruleset t: tile_t do
  rule "INIT written to prepare a search"
    sequencer = PREPARE & !fresh[t] & !init_write[t] & tile[t].phase = IDLE
  ==>
  begin
    init_write[t] := true;
  end;

  rule "INIT written at any time"
    stray_inits_left > 0 & !init_write[t]
  ==>
  begin
    stray_inits_left := stray_inits_left - 1;
    init_write[t] := true;
  end;
end;

-- SEQUENCER
rule "search prepared"
  sequencer = PREPARE & all_tiles_idle() & !end_open()
  & forall t: tile_t do fresh[t] & !init_write[t] end
==>
begin
  sequencer := START;
  current_round := 0;
  for t: tile_t do
    start_valid[t] := true;
  end;
end;

rule "every tile started"
  sequencer = START & !start_open()
==>
begin
  sequencer := RUN;
end;

-- Every update of the round has been accepted by every tile.
rule "round updates delivered"
  sequencer = RUN & lanes_empty() & (stored = 0 | stored_for != current_round)
==>
begin
  sequencer := FINISH;
  for t: tile_t do
    end_valid[t] := true;
  end;
end;

rule "every tile ended"
  sequencer = FINISH & !end_open()
==>
begin
  if current_round = LAST_ROUND then
    sequencer := DONE;
  else
    current_round := current_round + 1;
    sequencer := START;
    for t: tile_t do
      start_valid[t] := true;
    end;
  end;
end;

ruleset t: tile_t do
  rule "end with no round open"
    stray_ends_left > 0 & (sequencer = PREPARE | sequencer = DONE) & !end_valid[t]
  ==>
  begin
    stray_ends_left := stray_ends_left - 1;
    end_valid[t] := true;
  end;
end;

rule "next search"
  sequencer = DONE & all_tiles_idle() & lanes_empty() & !end_open()
  & forall t: tile_t do !tile[t].front_full end
==>
begin
  start_search();
end;

-- PROPERTIES
invariant "start offered only by an open start"
  forall t: tile_t do start_valid[t] -> sequencer = START end;

invariant "every update of a search is delivered before the next"
  sequencer = PREPARE & !spoiled -> lanes_empty();

invariant "a round ends only after its frontier has reached the fetcher"
  sequencer != FINISH & !spoiled
  -> forall t: tile_t do !tile[t].front_full end;

invariant "fetcher holds at most one entry per tile"
  stored <= TILES + 1;

-- REACHED CASES
cover "INIT at the edge of a start" start_beat_init;
cover "INIT ignored outside IDLE"
  exists t: tile_t do tile[t].init_ignored & tile[t].phase != RELAX end;
cover "end without start answered" exists t: tile_t do tile[t].end_without_start end;
cover "update dropped after a reset" exists t: tile_t do tile[t].dropped > 0 end;
cover "start waits for INIT" exists t: tile_t do tile[t].phase = INIT & start_valid[t] end;
cover "end waits for INIT" exists t: tile_t do tile[t].phase = INIT & end_valid[t] end;
cover "reset with an end offered" exists t: tile_t do tile[t].phase = RESET & end_valid[t] end;
cover "reset with a start offered" exists t: tile_t do tile[t].phase = RESET & start_valid[t] end;
cover "reset with updates waiting" exists t: tile_t do tile[t].phase = RESET & lane[t].fill > 0 end;
cover "two updates queued for one tile" exists t: tile_t do lane[t].fill = QUEUE_DEPTH end;
cover "one tile ended while the other drains"
  exists t: tile_t do tile[t].phase = DRAIN & tile[1 - t].phase = IDLE & !end_valid[1 - t] end;
cover "second search" sequencer = RUN & resets_left[0] = 0 & resets_left[1] = 0 & !spoiled;

-- NOT MODELLED
-- Distances, vertices and the bank pipeline (the bank model covers them). An update only
-- carries its round, and a tile changes at most one vertex a round.
-- Cycle timing inside a tile. The end pulse completes in the edge that raises it, because the
-- sequencer holds round_end_valid, and a reset is one step (assert) plus one (release).
-- The register path. A CONTROL.INIT write takes effect at some later edge of its tile.
-- The host restart after a reset. The search goes on with its checks switched off (spoiled),
-- and the next search is checked in full.
