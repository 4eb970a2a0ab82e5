-- ======================================================================
-- messages.m
-- Tile, write, bitmap and fence message protocol
-- ======================================================================

-- ----------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------

const
  CORES      : 2;
  SLOTS      : 2;
  PASSES     : 3;
  TILES      : 3;
  IDS        : 2;
  STAGING    : 2;
  POSITIONS  : 2;
  DEPTH      : 3;
  BURSTS     : 2;
  MAP_BURSTS : 2;
  SURFACES   : 2;

  -- Issue rule of stepping B0
  STEPPING_B0 : false;

  -- Broken rule for the fault runs, 0 in every committed run
  FAULT : 0;

type
  core_t    : 0..CORES-1;
  slot_t    : 0..SLOTS-1;
  pass_t    : 0..PASSES-1;
  id_t      : 0..IDS-1;
  pos_t     : 0..POSITIONS-1;
  surface_t : 0..SURFACES-1;

  entry_t : record
    is_end : boolean;
    slot   : slot_t;
    pass   : pass_t;
    pos    : pos_t;
  end;

  list_t : record
    count : 0..DEPTH;
    entry : array [0..DEPTH-1] of entry_t;
  end;

  tile_t : record
    slot : slot_t;
    pass : pass_t;
    pos  : pos_t;
  end;

  owner_t : enum { FREE, TILE, PASS_END };

  id_state_t : record
    owner   : owner_t;
    count   : 0..MAP_BURSTS+1;
    last    : boolean;
    retired : boolean;
    tile    : tile_t;
  end;

  job_t : enum { NO_JOB, TILE_JOB, BITMAP_JOB, FENCE_JOB };

  pass_end_t : enum { PE_IDLE, PE_BITMAP, PE_BITMAP_WAIT, PE_FENCE, PE_FENCE_WAIT };

  decoder_t : enum { DEC_IDLE, DEC_OPEN };

var
  -- Command decoder
  decoder        : decoder_t;
  current_slot   : slot_t;
  passes_sent    : 0..PASSES;
  tiles_sent     : 0..TILES;
  slot_open      : array [slot_t] of boolean;
  slot_ended     : array [slot_t] of boolean;
  slot_surface   : array [slot_t] of surface_t;
  slot_pass      : array [slot_t] of pass_t;
  older_slot     : slot_t;

  -- Tile lists, crossbar and staging
  list           : array [core_t] of list_t;
  request_count  : 0..STAGING;
  request_queue  : array [0..STAGING-1] of tile_t;
  staging_free   : 0..STAGING;
  done_count     : 0..STAGING;
  done_queue     : array [0..STAGING-1] of tile_t;

  -- Write master
  job            : job_t;
  job_id         : id_t;
  job_bursts     : 0..MAP_BURSTS;
  bus_count      : array [id_t] of 0..MAP_BURSTS+1;

  -- Tracker
  id_state       : array [id_t] of id_state_t;
  retire_count   : 0..IDS;
  retire_queue   : array [0..IDS-1] of id_t;
  tile_count     : array [slot_t] of 0..TILES;
  end_count      : array [slot_t] of 0..CORES;
  bitmap         : array [slot_t] of array [pos_t] of boolean;
  pass_end       : pass_end_t;
  pass_end_slot  : slot_t;
  pass_end_id    : id_t;
  clear_pending  : boolean;
  clear_slot     : slot_t;
  fence_acked    : boolean;

  -- Reference state
  expected       : array [slot_t] of array [pos_t] of boolean;
  fences_issued  : 0..PASSES;
  fences_acked   : 0..PASSES;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function issue_enable(s : slot_t) : boolean;
begin
  if !slot_open[s] then
    return false;
  end;
  if STEPPING_B0 then
    -- Symmetric hold, the first form of the rule
    if FAULT = 4 then
      return !(slot_open[1-s] & slot_surface[1-s] = slot_surface[s]);
    end;
    return !(slot_open[1-s] & older_slot = 1-s & slot_surface[1-s] = slot_surface[s]);
  end;
  return true;
end;

function staging_needed() : 0..STAGING;
begin
  if STEPPING_B0 & FAULT != 15 then
    return 2;
  end;
  return 1;
end;

function head_tile_ready(c : core_t) : boolean;
begin
  return list[c].count > 0
       & !list[c].entry[0].is_end
       & issue_enable(list[c].entry[0].slot)
       & staging_free >= staging_needed();
end;

function older_waiting() : boolean;
begin
  return exists c : core_t do
    head_tile_ready(c) & slot_open[older_slot] & list[c].entry[0].slot = older_slot
  end;
end;

function free_id_exists() : boolean;
begin
  return exists i : id_t do id_state[i].owner = FREE end;
end;

procedure pop_list(c : core_t);
begin
  for k := 0 to DEPTH-2 do
    if k+1 < list[c].count then
      list[c].entry[k] := list[c].entry[k+1];
    else
      undefine list[c].entry[k];
    end;
  end;
  undefine list[c].entry[DEPTH-1];
  list[c].count := list[c].count - 1;
end;

procedure release_id(i : id_t);
begin
  id_state[i].owner := FREE;
  id_state[i].last := false;
  id_state[i].retired := false;
  undefine id_state[i].tile;
end;

-- Tiles of slot s that have not yet had their bitmap write
function tiles_in_flight(s : slot_t) : 0..TILES;
var n : 0..TILES;
begin
  n := 0;
  for c : core_t do
    for k := 0 to DEPTH-1 do
      if k < list[c].count then
        if !list[c].entry[k].is_end & list[c].entry[k].slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  for k := 0 to STAGING-1 do
    if k < request_count then
      if request_queue[k].slot = s then
        n := n + 1;
      end;
    end;
    if k < done_count then
      if done_queue[k].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for i : id_t do
    if id_state[i].owner = TILE then
      if id_state[i].tile.slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------
-- Command link
-- ----------------------------------------------------------------------

ruleset surface : surface_t do
  rule "setup"
    decoder = DEC_IDLE & passes_sent < PASSES & (!slot_open[0] | !slot_open[1] | FAULT = 8)
  ==>
  var s : slot_t;
  begin
    if !slot_open[0] then
      s := 0;
    elsif !slot_open[1] then
      s := 1;
    else
      s := older_slot;
    end;
    if !slot_open[1-s] then
      older_slot := s;
    end;
    slot_open[s] := true;
    slot_ended[s] := false;
    slot_surface[s] := surface;
    slot_pass[s] := passes_sent;
    passes_sent := passes_sent + 1;
    current_slot := s;
    decoder := DEC_OPEN;
  end;
end;

ruleset c : core_t; p : pos_t do
  rule "tile"
    decoder = DEC_OPEN & tiles_sent < TILES & list[c].count < DEPTH
  ==>
  begin
    list[c].entry[list[c].count].is_end := false;
    list[c].entry[list[c].count].slot := current_slot;
    list[c].entry[list[c].count].pass := slot_pass[current_slot];
    list[c].entry[list[c].count].pos := p;
    list[c].count := list[c].count + 1;
    tiles_sent := tiles_sent + 1;
    tile_count[current_slot] := tile_count[current_slot] + 1;
    expected[current_slot][p] := true;
  end;
end;

rule "pass end"
  decoder = DEC_OPEN & forall c : core_t do list[c].count < DEPTH end
==>
begin
  for c : core_t do
    list[c].entry[list[c].count].is_end := true;
    list[c].entry[list[c].count].slot := current_slot;
    list[c].entry[list[c].count].pass := slot_pass[current_slot];
    undefine list[c].entry[list[c].count].pos;
    list[c].count := list[c].count + 1;
  end;
  slot_ended[current_slot] := true;
  undefine current_slot;
  decoder := DEC_IDLE;
end;

-- ----------------------------------------------------------------------
-- Store scheduler
-- ----------------------------------------------------------------------

ruleset c : core_t do
  rule "end marker"
    list[c].count > 0 & list[c].entry[0].is_end
  ==>
  var s : slot_t;
  begin
    s := list[c].entry[0].slot;
    if !slot_open[s] | !slot_ended[s] | end_count[s] = CORES then
      error "end_pass for a slot that does not expect one";
    end;
    end_count[s] := end_count[s] + 1;
    pop_list(c);
  end;

  -- Round robin is left free: any ready core of the served pass may go
  rule "tile read"
    head_tile_ready(c) & (list[c].entry[0].slot = older_slot | !older_waiting())
  ==>
  begin
    request_queue[request_count].slot := list[c].entry[0].slot;
    request_queue[request_count].pass := list[c].entry[0].pass;
    request_queue[request_count].pos := list[c].entry[0].pos;
    request_count := request_count + 1;
    staging_free := staging_free - 1;
    pop_list(c);
  end;
end;

-- ----------------------------------------------------------------------
-- Crossbar
-- ----------------------------------------------------------------------

-- A doubled burst, sent only by the crossbar stepping that B0 meets, also
-- carries a second tile's worth of beats. Staging must take it without
-- back-pressure in a slot that no read holds, and that slot is free again
-- once the burst ends, so a burst lands in one step.
ruleset doubled : boolean do
  rule "crossbar burst"
    request_count > 0 & (STEPPING_B0 | !doubled)
  ==>
  begin
    if doubled & staging_free = 0 then
      error "doubled burst with no free staging slot";
    end;

    done_queue[done_count] := request_queue[0];
    done_count := done_count + 1;
    for k := 0 to STAGING-2 do
      if k+1 < request_count then
        request_queue[k] := request_queue[k+1];
      else
        undefine request_queue[k];
      end;
    end;
    undefine request_queue[STAGING-1];
    request_count := request_count - 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Write master
-- ----------------------------------------------------------------------

ruleset i : id_t do
  rule "take tile"
    job = NO_JOB & pass_end != PE_BITMAP & pass_end != PE_FENCE
    & done_count > 0 & id_state[i].owner = FREE
  ==>
  begin
    id_state[i].owner := TILE;
    id_state[i].count := 0;
    id_state[i].last := false;
    id_state[i].retired := false;
    id_state[i].tile := done_queue[0];
    for k := 0 to STAGING-2 do
      if k+1 < done_count then
        done_queue[k] := done_queue[k+1];
      else
        undefine done_queue[k];
      end;
    end;
    undefine done_queue[STAGING-1];
    done_count := done_count - 1;
    job := TILE_JOB;
    job_id := i;
    job_bursts := 0;
  end;
end;

rule "take bitmap write"
  job = NO_JOB & pass_end = PE_BITMAP
==>
begin
  job := BITMAP_JOB;
  job_id := pass_end_id;
  job_bursts := 0;
  pass_end := PE_BITMAP_WAIT;
end;

rule "take fence"
  job = NO_JOB & pass_end = PE_FENCE
==>
begin
  job := FENCE_JOB;
  job_id := pass_end_id;
  job_bursts := 0;
  pass_end := PE_FENCE_WAIT;
end;

rule "issue burst"
  job != NO_JOB
==>
var total : 0..MAP_BURSTS;
var finished : boolean;
begin
  alias st : id_state[job_id] do
    if st.owner = FREE then
      error "burst on an ID with no owner";
    end;
    switch job
      case TILE_JOB:   total := BURSTS;
      case BITMAP_JOB: total := MAP_BURSTS;
      else             total := 1;
    end;

    -- Fence order
    if job = FENCE_JOB then
      if tiles_in_flight(pass_end_slot) != 0 then
        error "fence issued before every tile write of its pass";
      end;
      if st.count != 0 | bus_count[job_id] != 0 then
        error "fence issued before the bitmap responses";
      end;
      if slot_pass[pass_end_slot] != fences_acked | fences_issued != fences_acked then
        error "fence out of pass order";
      end;
      fences_issued := fences_issued + 1;
    end;

    -- Bitmap read-out sees every tile of the pass
    if job = BITMAP_JOB & job_bursts = 0 then
      for p : pos_t do
        if bitmap[pass_end_slot][p] != expected[pass_end_slot][p] then
          error "bitmap written out before its last update";
        end;
      end;
    end;

    if !(FAULT = 9 & job = TILE_JOB & job_bursts + 1 = total) then
      st.count := st.count + 1;
    end;
    bus_count[job_id] := bus_count[job_id] + 1;
    job_bursts := job_bursts + 1;

    -- Staging slot is freed once every beat has gone to W
    if job = TILE_JOB & (FAULT = 6 ? job_bursts = 1 : job_bursts = total) then
      staging_free := staging_free + 1;
    end;

    finished := job_bursts = total;
    if finished then
      st.last := true;
      if job = BITMAP_JOB then
        clear_pending := true;
        clear_slot := pass_end_slot;
        if FAULT = 11 then
          pass_end := PE_FENCE;
        end;
      end;
    end;
  end;

  if finished then
    job := NO_JOB;
    undefine job_id;
    job_bursts := 0;
  end;
end;

-- ----------------------------------------------------------------------
-- Write responses
-- ----------------------------------------------------------------------

ruleset i : id_t do
  rule "response"
    bus_count[i] > 0
  ==>
  begin
    bus_count[i] := bus_count[i] - 1;
    alias st : id_state[i] do
      if st.owner = FREE | st.count = 0 | st.retired then
        error "response on an ID that expects none";
      end;
      st.count := st.count - 1;
      if st.count = 0 & st.last then
        if st.owner = TILE then
          st.retired := true;
          retire_queue[retire_count] := i;
          retire_count := retire_count + 1;
          if FAULT = 1 then
            tile_count[st.tile.slot] := tile_count[st.tile.slot] - 1;
          end;
          if FAULT = 2 then
            -- Pool takes the ID back at retirement
            st.owner := FREE;
          end;
        elsif pass_end = PE_BITMAP_WAIT | FAULT = 11 & pass_end = PE_FENCE then
          st.last := false;
          if FAULT != 11 then
            pass_end := PE_FENCE;
          end;
        elsif pass_end = PE_FENCE_WAIT then
          st.last := false;
          fence_acked := true;
        else
          error "pass-end response in an unexpected state";
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Bitmap update and pass completion
-- ----------------------------------------------------------------------

rule "bitmap update"
  retire_count > 0
==>
var i : id_t;
var s : slot_t;
begin
  i := retire_queue[0];
  for k := 0 to IDS-2 do
    if k+1 < retire_count then
      retire_queue[k] := retire_queue[k+1];
    else
      undefine retire_queue[k];
    end;
  end;
  undefine retire_queue[IDS-1];
  retire_count := retire_count - 1;

  if id_state[i].owner != TILE | !id_state[i].retired then
    error "bitmap update for an ID that holds no retired tile";
  end;
  s := id_state[i].tile.slot;
  if !slot_open[s] | pass_end != PE_IDLE & pass_end_slot = s then
    error "bitmap update after its pass completed";
  end;
  bitmap[s][id_state[i].tile.pos] := true;
  if FAULT != 1 then
    tile_count[s] := tile_count[s] - 1;
  end;
  release_id(i);
end;

ruleset i : id_t do
  rule "pass complete"
    pass_end = PE_IDLE & (id_state[i].owner = FREE | FAULT = 7 & job = TILE_JOB & job_id = i)
    & exists s : slot_t do
        slot_open[s] & (s = older_slot | FAULT = 3) & slot_ended[s]
        & end_count[s] = CORES & tile_count[s] = 0
      end
  ==>
  begin
    pass_end_slot := older_slot;
    if FAULT = 3 & !(slot_open[older_slot] & slot_ended[older_slot]
                     & end_count[older_slot] = CORES & tile_count[older_slot] = 0) then
      pass_end_slot := 1 - older_slot;
    end;
    id_state[i].owner := PASS_END;
    id_state[i].count := 0;
    id_state[i].last := false;
    id_state[i].retired := false;
    pass_end_id := i;
    pass_end := PE_BITMAP;
    fence_acked := false;
    clear_pending := false;
  end;
end;

rule "bitmap clear"
  clear_pending
==>
begin
  for p : pos_t do
    bitmap[clear_slot][p] := false;
  end;
  clear_pending := false;
  undefine clear_slot;
end;

rule "slot free"
  pass_end = PE_FENCE_WAIT & fence_acked & (!clear_pending | FAULT = 5)
==>
var s : slot_t;
begin
  s := pass_end_slot;
  if !slot_open[s] | !slot_ended[s] then
    error "slot_free for a slot that is not open";
  end;
  slot_open[s] := false;
  slot_ended[s] := false;
  undefine slot_surface[s];
  undefine slot_pass[s];
  end_count[s] := 0;
  for p : pos_t do
    expected[s][p] := false;
  end;
  if slot_open[1-s] then
    older_slot := 1-s;
  end;
  fences_acked := fences_acked + 1;
  release_id(pass_end_id);
  undefine pass_end_id;
  undefine pass_end_slot;
  pass_end := PE_IDLE;
  fence_acked := false;
end;

rule "finished"
  fences_acked = PASSES
==>
begin
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate
begin
  decoder := DEC_IDLE;
  undefine current_slot;
  passes_sent := 0;
  tiles_sent := 0;
  for s : slot_t do
    slot_open[s] := false;
    slot_ended[s] := false;
    undefine slot_surface[s];
    undefine slot_pass[s];
    tile_count[s] := 0;
    end_count[s] := 0;
    for p : pos_t do
      bitmap[s][p] := false;
      expected[s][p] := false;
    end;
  end;
  older_slot := 0;
  for c : core_t do
    list[c].count := 0;
    undefine list[c].entry;
  end;
  request_count := 0;
  undefine request_queue;
  staging_free := STAGING;
  done_count := 0;
  undefine done_queue;
  job := NO_JOB;
  undefine job_id;
  job_bursts := 0;
  for i : id_t do
    bus_count[i] := 0;
    id_state[i].owner := FREE;
    id_state[i].count := 0;
    id_state[i].last := false;
    id_state[i].retired := false;
    undefine id_state[i].tile;
  end;
  retire_count := 0;
  undefine retire_queue;
  pass_end := PE_IDLE;
  undefine pass_end_slot;
  undefine pass_end_id;
  clear_pending := false;
  undefine clear_slot;
  fence_acked := false;
  fences_issued := 0;
  fences_acked := 0;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

-- Ownership
invariant "ID held by one owner"
  forall i : id_t do
    (id_state[i].owner = FREE -> bus_count[i] = 0 & id_state[i].count = 0)
    & (job = TILE_JOB & job_id = i -> id_state[i].owner = TILE)
    & (job != NO_JOB & job != TILE_JOB & job_id = i -> id_state[i].owner = PASS_END)
    & (pass_end != PE_IDLE & pass_end_id = i -> id_state[i].owner = PASS_END)
    & (id_state[i].owner = PASS_END -> pass_end != PE_IDLE & pass_end_id = i)
  end;

invariant "retire queue holds retired tiles once"
  forall k : 0..IDS-1 do
    k < retire_count ->
      id_state[retire_queue[k]].owner = TILE & id_state[retire_queue[k]].retired
      & forall m : 0..IDS-1 do
          (m < retire_count & m != k) -> retire_queue[m] != retire_queue[k]
        end
  end;

invariant "staging slot held by one tile"
  staging_free + request_count + done_count
    + (job = TILE_JOB ? 1 : 0) = STAGING;

invariant "slot holds one pass"
  forall s : slot_t do
    !slot_open[s] -> tiles_in_flight(s) = 0 & tile_count[s] = 0 & end_count[s] = 0
  end
  & (slot_open[0] & slot_open[1] -> slot_pass[0] != slot_pass[1])
  & forall c : core_t do
      forall k : 0..DEPTH-1 do
        k < list[c].count ->
          slot_open[list[c].entry[k].slot]
          & slot_pass[list[c].entry[k].slot] = list[c].entry[k].pass
      end
    end
  & forall k : 0..STAGING-1 do
      (k < request_count ->
         slot_open[request_queue[k].slot]
         & slot_pass[request_queue[k].slot] = request_queue[k].pass)
      & (k < done_count ->
           slot_open[done_queue[k].slot] & slot_pass[done_queue[k].slot] = done_queue[k].pass)
    end
  & forall i : id_t do
      id_state[i].owner = TILE ->
        slot_open[id_state[i].tile.slot]
        & slot_pass[id_state[i].tile.slot] = id_state[i].tile.pass
    end;

-- Data
invariant "response count matches the bus"
  forall i : id_t do
    id_state[i].owner != FREE -> id_state[i].count = bus_count[i]
  end;

invariant "pass tile count"
  forall s : slot_t do
    slot_open[s] -> tile_count[s] = tiles_in_flight(s)
  end;

invariant "bitmap bits belong to the pass"
  forall s : slot_t do
    forall p : pos_t do
      bitmap[s][p] -> (slot_open[s] & expected[s][p])
    end
  end;

-- Progress
liveness "every pass is fenced"
  fences_acked = PASSES;
