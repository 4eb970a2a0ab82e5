-- ======================================================================
-- tracker_pipeline.m
-- Write tracker pipeline, one rule firing per gpu_clk cycle
-- ======================================================================

-- ----------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------

const
  SLOTS    : 2;
  PASSES   : 2;
  TILES    : 2;
  IDS      : 2;
  ROWS     : 2;
  COLUMNS  : 2;
  CORES    : 2;
  BURSTS   : 2;
  STALE    : 1;

  -- Broken rule for the fault runs, 0 in every committed run
  FAULT : 0;

type
  slot_t   : 0..SLOTS-1;
  id_t     : 0..IDS-1;
  row_t    : 0..ROWS-1;
  column_t : 0..COLUMNS-1;
  tile_t   : 0..TILES-1;
  row_bits : array [column_t] of boolean;

  tag_t : record
    slot   : slot_t;
    row    : row_t;
    column : column_t;
  end;

  update_t : record
    valid : boolean;
    id    : id_t;
    tag   : tag_t;
  end;

  request_t : record
    valid : boolean;
    write : boolean;
    row   : row_t;
    data  : row_bits;
  end;

  tile_state_t : enum { T_NONE, T_WAITING, T_ISSUING };

  tile_record_t : record
    state  : tile_state_t;
    tag    : tag_t;
    id     : id_t;
    bursts : 0..BURSTS;
  end;

  pass_end_t : enum { PE_IDLE, PE_READ, PE_CLEAR, PE_FREE };

var
  -- Decoder and master, as seen by the tracker
  slot_open      : array [slot_t] of boolean;
  slot_ended     : array [slot_t] of boolean;
  older_slot     : slot_t;
  current_slot   : slot_t;
  decoder_open   : boolean;
  passes_sent    : 0..PASSES;
  tiles_sent     : 0..TILES;
  tile           : array [tile_t] of tile_record_t;
  bus_count      : array [id_t] of 0..BURSTS;
  stale_left     : 0..STALE;

  -- Port and issue registers
  aw_valid       : boolean;
  aw_id          : id_t;
  aw_last        : boolean;
  b_valid        : boolean;
  b_id           : id_t;
  b_stale        : boolean;

  -- Per-ID tables and pool
  count          : array [id_t] of 0..BURSTS;
  last           : array [id_t] of boolean;
  owned          : array [id_t] of boolean;
  tag            : array [id_t] of tag_t;
  pool_valid     : boolean;
  pool_id        : id_t;

  -- Retirement and bitmap update
  done_valid     : boolean;
  done_id        : id_t;
  retire_count   : 0..IDS;
  retire_queue   : array [0..IDS-1] of id_t;
  lookup_valid   : boolean;
  lookup_id      : id_t;
  issue          : update_t;
  read_1         : update_t;
  read_2         : update_t;
  last_write     : request_t;
  last_write_slot : slot_t;

  -- Bitmap macros behind their wrappers
  request        : array [slot_t] of request_t;
  memory         : array [slot_t] of array [row_t] of row_bits;
  read_data      : array [slot_t] of row_bits;

  -- Pass counts and completion
  tile_count     : array [slot_t] of 0..TILES;
  end_count      : array [slot_t] of 0..CORES;
  pass_end       : pass_end_t;
  pass_end_slot  : slot_t;
  pass_end_row   : 0..ROWS;
  readout_1      : boolean;
  readout_2      : boolean;
  readout_row_1  : row_t;
  readout_row_2  : row_t;

  -- Reference state
  expected       : array [slot_t] of array [row_t] of row_bits;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function first_free(o : array [id_t] of boolean) : id_t;
begin
  for i : id_t do
    if !o[i] then
      return i;
    end;
  end;
  return 0;
end;

function any_free(o : array [id_t] of boolean) : boolean;
begin
  return exists i : id_t do !o[i] end;
end;

function outstanding(s : slot_t) : 0..TILES;
var n : 0..TILES;
begin
  n := 0;
  for t : tile_t do
    if tile[t].state = T_WAITING then
      if tile[t].tag.slot = s then
        n := n + 1;
      end;
    end;
  end;
  for i : id_t do
    if owned[i] then
      if tag[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure move(var destination : update_t; var source : update_t);
begin
  if source.valid then
    destination := source;
  else
    destination.valid := false;
    undefine destination.id;
    undefine destination.tag;
  end;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.write;
  undefine r.row;
  undefine r.data;
end;

-- ----------------------------------------------------------------------
-- Start, as after the reset sweep
-- ----------------------------------------------------------------------

procedure initialise();
begin
  for s : slot_t do
    slot_open[s] := false;
    slot_ended[s] := false;
    tile_count[s] := 0;
    end_count[s] := 0;
    clear_request(request[s]);
    undefine read_data[s];
    for r : row_t do
      for c : column_t do
        memory[s][r][c] := false;
        expected[s][r][c] := false;
      end;
    end;
  end;
  older_slot := 0;
  undefine current_slot;
  decoder_open := false;
  passes_sent := 0;
  tiles_sent := 0;
  for t : tile_t do
    undefine tile[t];
    tile[t].state := T_NONE;
  end;
  stale_left := STALE;
  aw_valid := false;
  undefine aw_id;
  aw_last := false;
  b_valid := false;
  undefine b_id;
  b_stale := false;
  for i : id_t do
    bus_count[i] := 0;
    count[i] := 0;
    last[i] := false;
    owned[i] := false;
    undefine tag[i];
  end;
  pool_valid := true;
  pool_id := 0;
  done_valid := false;
  undefine done_id;
  retire_count := 0;
  undefine retire_queue;
  lookup_valid := false;
  undefine lookup_id;
  issue.valid := false;
  undefine issue.id;
  undefine issue.tag;
  move(read_1, issue);
  move(read_2, issue);
  clear_request(last_write);
  undefine last_write_slot;
  pass_end := PE_IDLE;
  undefine pass_end_slot;
  pass_end_row := 0;
  readout_1 := false;
  readout_2 := false;
  undefine readout_row_1;
  undefine readout_row_2;
end;

-- ----------------------------------------------------------------------
-- One cycle
-- ----------------------------------------------------------------------

-- accept: 0 none, else tile at row (accept-1)/COLUMNS, column (accept-1)%COLUMNS
-- master: 0 none, 1..TILES take an ID, TILES+1..2*TILES issue a burst
-- response: 0 none, 1..IDS response, IDS+1..2*IDS stale response
-- command: 0 none, 1 setup, 2 pass end, 3.. end marker of slot command-3
ruleset accept : 0..ROWS*COLUMNS;
        master : 0..2*TILES;
        response : 0..2*IDS;
        command : 0..2+SLOTS do
rule "cycle"
  (accept = 0 | decoder_open & tiles_sent < TILES)
  & (master = 0
     | master <= TILES & tile[master-1].state = T_WAITING & pool_valid
     | master > TILES & tile[master-TILES-1].state = T_ISSUING)
  & (response = 0
     | response <= IDS & bus_count[response-1] > 0
     | response > IDS & stale_left > 0 & bus_count[response-IDS-1] = 0
       & count[response-IDS-1] = 0 & !(aw_valid & aw_id = response-IDS-1))
  & (command = 0
     | command = 1 & !decoder_open & passes_sent < PASSES & (!slot_open[0] | !slot_open[1])
     | command = 2 & decoder_open & accept = 0
     | command >= 3 & slot_ended[command-3] & end_count[command-3] < CORES)
==>
var
  n_aw_valid : boolean;
  n_aw_id    : id_t;
  n_aw_last  : boolean;
  n_b_valid  : boolean;
  n_b_id     : id_t;
  n_b_stale  : boolean;
  inc, dec   : boolean;
  retire     : boolean;
  pop        : boolean;
  move_issue : boolean;
  move_lookup : boolean;
  write_req  : request_t;
  write_slot : slot_t;
  commit     : boolean;
  commit_slot : slot_t;
  commit_id  : id_t;
  new_owned  : array [id_t] of boolean;
  t          : tile_t;
  s          : slot_t;
  placed     : boolean;
  free_slot  : boolean;
  free_which : slot_t;
begin
  -- Master and bus inputs
  n_aw_valid := false;
  undefine n_aw_id;
  n_aw_last := false;
  n_b_valid := false;
  undefine n_b_id;
  n_b_stale := false;
  new_owned := owned;

  if master > TILES then
    t := master - TILES - 1;
    tile[t].bursts := tile[t].bursts + 1;
    n_aw_valid := true;
    n_aw_id := tile[t].id;
    n_aw_last := tile[t].bursts = BURSTS | FAULT = 3;
    bus_count[tile[t].id] := bus_count[tile[t].id] + 1;
    if tile[t].bursts = BURSTS then
      undefine tile[t];
      tile[t].state := T_NONE;
    end;
  end;

  if response > 0 & response <= IDS then
    n_b_valid := true;
    n_b_id := response - 1;
    bus_count[response-1] := bus_count[response-1] - 1;
  elsif response > IDS then
    n_b_valid := true;
    n_b_id := response - IDS - 1;
    n_b_stale := true;
    stale_left := stale_left - 1;
  end;

  -- Per-ID counts: select, decrement, zero test and write in one cycle
  retire := false;
  for i : id_t do
    inc := aw_valid & aw_id = i;
    dec := b_valid & b_id = i & count[i] != 0;
    if FAULT = 1 & b_valid & b_id = i & inc then
      dec := false;
    end;
    if FAULT = 2 & b_valid & b_id = i then
      dec := true;
    end;
    if dec & count[i] = 1 & last[i] then
      retire := true;
    end;
    if inc & !dec then
      count[i] := count[i] + 1;
    elsif dec & !inc then
      count[i] := count[i] - 1;
    end;
    if inc & aw_last then
      last[i] := true;
    end;
  end;
  if retire then
    last[b_id] := false;
    if FAULT = 5 then
      tile_count[tag[b_id].slot] := tile_count[tag[b_id].slot] - 1;
    end;
  end;

  -- Bitmap write of the update that read two cycles ago
  clear_request(write_req);
  undefine write_slot;
  commit := false;
  undefine commit_slot;
  undefine commit_id;
  if read_2.valid then
    s := read_2.tag.slot;
    write_req.valid := true;
    write_req.write := true;
    write_req.row := read_2.tag.row;
    write_req.data := read_data[s];
    if FAULT != 4 & last_write.valid & last_write_slot = s & last_write.row = read_2.tag.row then
      for c : column_t do
        write_req.data[c] := write_req.data[c] | last_write.data[c];
      end;
    end;
    write_req.data[read_2.tag.column] := true;
    write_slot := s;
    commit := true;
    commit_slot := s;
    commit_id := read_2.id;
    if !slot_open[s] | pass_end != PE_IDLE & pass_end_slot = s then
      error "bitmap update after its pass completed";
    end;
  end;

  -- Update pipeline, read issue stalls while a write holds the port
  move_issue := issue.valid & !read_2.valid;
  move(read_2, read_1);
  if move_issue then
    read_1 := issue;
  else
    read_1.valid := false;
    undefine read_1.id;
    undefine read_1.tag;
  end;

  move_lookup := lookup_valid & (!issue.valid | move_issue);
  if move_lookup then
    issue.valid := true;
    issue.id := lookup_id;
    issue.tag := tag[lookup_id];
  elsif move_issue then
    issue.valid := false;
    undefine issue.id;
    undefine issue.tag;
  end;

  pop := retire_count > (FAULT = 7 ? 1 : 0) & (!lookup_valid | move_lookup);
  if pop then
    lookup_valid := true;
    lookup_id := retire_queue[0];
    for k := 0 to IDS-2 do
      if k+1 < retire_count then
        retire_queue[k] := retire_queue[k+1];
      else
        undefine retire_queue[k];
      end;
    end;
    undefine retire_queue[IDS-1];
    retire_count := retire_count - 1;
  elsif move_lookup then
    lookup_valid := false;
    undefine lookup_id;
  end;

  if done_valid then
    if retire_count = IDS then
      error "retire queue overflow";
    end;
    retire_queue[retire_count] := done_id;
    retire_count := retire_count + 1;
  end;
  done_valid := retire;
  if retire then
    done_id := b_id;
  else
    undefine done_id;
  end;

  -- Read-out check, two cycles behind its requests
  if readout_2 then
    for c : column_t do
      if read_data[pass_end_slot][c] != expected[pass_end_slot][readout_row_2][c] then
        error "bitmap read-out misses an update";
      end;
    end;
  end;
  readout_2 := readout_1;
  if readout_1 then
    readout_row_2 := readout_row_1;
  else
    undefine readout_row_2;
  end;
  readout_1 := false;
  undefine readout_row_1;

  -- Macros act on last cycle's requests
  for k : slot_t do
    if request[k].valid then
      if request[k].write then
        memory[k][request[k].row] := request[k].data;
        undefine read_data[k];
      else
        read_data[k] := memory[k][request[k].row];
      end;
    else
      undefine read_data[k];
    end;
  end;

  -- Requests to the macros
  for k : slot_t do
    clear_request(request[k]);
  end;
  if write_req.valid then
    request[write_slot] := write_req;
  end;
  if move_issue then
    if request[read_1.tag.slot].valid then
      error "bitmap port used twice";
    end;
    request[read_1.tag.slot].valid := true;
    request[read_1.tag.slot].write := false;
    request[read_1.tag.slot].row := read_1.tag.row;
  end;
  if write_req.valid then
    last_write := write_req;
  else
    clear_request(last_write);
  end;
  if write_req.valid then
    last_write_slot := write_slot;
  else
    undefine last_write_slot;
  end;

  -- Completion, read-out, clear and release
  free_slot := false;
  undefine free_which;
  switch pass_end
    case PE_IDLE:
      s := older_slot;
      if slot_open[s] & slot_ended[s] & end_count[s] = CORES
         & tile_count[s] = 0 then
        pass_end := PE_READ;
        pass_end_slot := s;
        pass_end_row := 0;
      end;
    case PE_READ:
      if request[pass_end_slot].valid then
        error "bitmap port used twice";
      end;
      request[pass_end_slot].valid := true;
      request[pass_end_slot].write := false;
      request[pass_end_slot].row := pass_end_row;
      readout_1 := true;
      readout_row_1 := pass_end_row;
      if pass_end_row = ROWS-1 then
        pass_end := PE_CLEAR;
        pass_end_row := 0;
      else
        pass_end_row := pass_end_row + 1;
      end;
    case PE_CLEAR:
      if request[pass_end_slot].valid then
        error "bitmap port used twice";
      end;
      request[pass_end_slot].valid := true;
      request[pass_end_slot].write := true;
      request[pass_end_slot].row := pass_end_row;
      for c : column_t do
        request[pass_end_slot].data[c] := false;
      end;
      if pass_end_row = ROWS-1 then
        pass_end := PE_FREE;
        pass_end_row := 0;
      else
        pass_end_row := pass_end_row + 1;
      end;
    case PE_FREE:
      if !readout_2 then
        free_slot := true;
        free_which := pass_end_slot;
        pass_end := PE_IDLE;
        undefine pass_end_slot;
        pass_end_row := 0;
      end;
  end;

  -- Commit: pass count and ID pool
  if commit then
    if FAULT != 5 then
      tile_count[commit_slot] := tile_count[commit_slot] - 1;
    end;
    new_owned[commit_id] := false;
  end;

  -- Master takes the pool's ID
  if master > 0 & master <= TILES then
    t := master - 1;
    if new_owned[pool_id] | owned[pool_id] then
      error "ID taken while it has an owner";
    end;
    new_owned[pool_id] := true;
    tag[pool_id] := tile[t].tag;
    tile[t].state := T_ISSUING;
    tile[t].id := pool_id;
  end;
  for i : id_t do
    if owned[i] & !new_owned[i] then
      undefine tag[i];
      if count[i] != 0 | last[i] then
        error "ID released with bursts outstanding";
      end;
    end;
  end;
  if FAULT = 6 then
    pool_valid := any_free(owned);
    if pool_valid then
      pool_id := first_free(owned);
    else
      undefine pool_id;
    end;
  else
    pool_valid := any_free(new_owned);
    if pool_valid then
      pool_id := first_free(new_owned);
    else
      undefine pool_id;
    end;
  end;
  owned := new_owned;

  -- Command side
  if accept > 0 then
    placed := false;
    for t2 : tile_t do
      if tile[t2].state = T_NONE & !placed then
        tile[t2].state := T_WAITING;
        tile[t2].tag.slot := current_slot;
        tile[t2].tag.row := (accept - 1) / COLUMNS;
        tile[t2].tag.column := (accept - 1) % COLUMNS;
        tile[t2].bursts := 0;
        expected[current_slot][(accept - 1) / COLUMNS][(accept - 1) % COLUMNS] := true;
        tile_count[current_slot] := tile_count[current_slot] + 1;
        tiles_sent := tiles_sent + 1;
        placed := true;
      end;
    end;
  end;

  if command = 1 then
    if !slot_open[0] then
      s := 0;
    else
      s := 1;
    end;
    if !slot_open[1-s] then
      older_slot := s;
    end;
    slot_open[s] := true;
    current_slot := s;
    decoder_open := true;
    passes_sent := passes_sent + 1;
  elsif command = 2 then
    slot_ended[current_slot] := true;
    undefine current_slot;
    decoder_open := false;
  elsif command >= 3 then
    end_count[command-3] := end_count[command-3] + 1;
  end;

  if free_slot then
    slot_open[free_which] := false;
    slot_ended[free_which] := false;
    end_count[free_which] := 0;
    for r : row_t do
      for c : column_t do
        expected[free_which][r][c] := false;
      end;
    end;
    if slot_open[1-free_which] then
      older_slot := 1-free_which;
    end;
  end;

  aw_valid := n_aw_valid;
  aw_last := n_aw_last;
  if n_aw_valid then
    aw_id := n_aw_id;
  else
    undefine aw_id;
  end;
  b_valid := n_b_valid;
  b_stale := n_b_stale;
  if n_b_valid then
    b_id := n_b_id;
  else
    undefine b_id;
  end;
end;
end;

-- Every pass done: start over, so that only a stuck state stutters
rule "finished"
  passes_sent = PASSES & !slot_open[0] & !slot_open[1] & !decoder_open
==>
begin
  initialise();
end;

startstate
begin
  initialise();
end;


-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

-- Ownership
invariant "pool offers a free ID"
  pool_valid -> !owned[pool_id];

invariant "ID held by one tile"
  forall t : tile_t do
    forall u : tile_t do
      (t != u & tile[t].state = T_ISSUING & tile[u].state = T_ISSUING) -> tile[t].id != tile[u].id
    end
    & (tile[t].state = T_ISSUING -> owned[tile[t].id])
  end;

-- Data
invariant "count matches the bus"
  forall i : id_t do
    bus_count[i] + (b_valid & b_id = i & !b_stale ? 1 : 0)
      = count[i] + (aw_valid & aw_id = i ? 1 : 0)
  end;

invariant "pass tile count"
  forall s : slot_t do
    tile_count[s] = outstanding(s)
  end;

invariant "bitmap holds only retired tiles of the open pass"
  forall s : slot_t do
    forall r : row_t do
      forall c : column_t do
        memory[s][r][c] -> slot_open[s] & expected[s][r][c]
      end
    end
  end;
