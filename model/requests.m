-- Lodwar-MCS request, command and tag messages of one channel

const
  READ_DEPTH : 2;
  WRITE_DEPTH : 2;
  LINES : 2;
  VALUES : 3;
  IDS : 4;
  DFI_DEPTH : 2;
  TAG_DEPTH : 2;

  -- same-line rules
  WAIT_READ_AFTER_WRITE : true;
  WAIT_WRITE_AFTER_READ : true;
  WAIT_WRITE_AFTER_WRITE : true;

type
  entry_t : 0..READ_DEPTH+WRITE_DEPTH-1;
  line_t : 0..LINES-1;
  row_t : 0..LINES-1;
  value_t : 0..VALUES-1;
  id_t : scalarset(IDS);
  kind_t : enum { READ, WRITE };
  command_t : enum { ACT, PRE, RD, WR };
  mask_t : array [entry_t] of boolean;

  request_t : record
    valid : boolean;
    kind : kind_t;
    line : line_t;
    id : id_t;
    value : value_t;
  end;

  entry_state_t : record
    valid : boolean;
    line : line_t;
    id : id_t;
    value : value_t;
    mask : mask_t;
    beats : boolean;
    rank : entry_t;
  end;

  command_message_t : record
    command : command_t;
    row : row_t;
    line : line_t;
    value : value_t;
  end;

  tag_message_t : record
    write : boolean;
    id : id_t;
  end;

  outstanding_t : record
    valid : boolean;
    kind : kind_t;
    expected : value_t;
  end;

var
  -- host
  outstanding : array [id_t] of outstanding_t;
  reference : array [line_t] of value_t;
  credit : array [kind_t] of 0..READ_DEPTH+WRITE_DEPTH;
  request : request_t;

  -- pools and open-row table
  pool : array [entry_t] of entry_state_t;
  table_open : boolean;
  table_row : row_t;

  -- DFI, tags and read data
  dfi : array [0..DFI_DEPTH-1] of command_message_t;
  dfi_count : 0..DFI_DEPTH;
  tags : array [0..TAG_DEPTH-1] of tag_message_t;
  tag_count : 0..TAG_DEPTH;
  read_data_valid : boolean;
  read_data : value_t;

  -- DRAM
  dram_open : boolean;
  dram_row : row_t;
  dram_data : array [line_t] of value_t;

function kind_of(e : entry_t) : kind_t;
begin
  if e < READ_DEPTH then return READ; end;
  return WRITE;
end;

function must_wait(younger : kind_t; older : kind_t) : boolean;
begin
  if younger = READ & older = WRITE then return WAIT_READ_AFTER_WRITE; end;
  if younger = WRITE & older = READ then return WAIT_WRITE_AFTER_READ; end;
  if younger = WRITE & older = WRITE then return WAIT_WRITE_AFTER_WRITE; end;
  return false;
end;

function conflicts(younger : kind_t; older : kind_t) : boolean;
begin
  return !(younger = READ & older = READ);
end;

function pool_count(k : kind_t) : 0..READ_DEPTH+WRITE_DEPTH;
var n : 0..READ_DEPTH+WRITE_DEPTH;
begin
  n := 0;
  for e : entry_t do
    if kind_of(e) = k & pool[e].valid then n := n + 1; end;
  end;
  return n;
end;

function depth_of(k : kind_t) : 0..READ_DEPTH+WRITE_DEPTH;
begin
  if k = READ then return READ_DEPTH; end;
  return WRITE_DEPTH;
end;

procedure clear_entry(e : entry_t);
begin
  undefine pool[e];
  pool[e].valid := false;
end;

startstate "reset"
begin
  undefine outstanding;
  for id : id_t do
    outstanding[id].valid := false;
  end;
  for l : line_t do
    reference[l] := 0;
    dram_data[l] := 0;
  end;
  credit[READ] := READ_DEPTH;
  credit[WRITE] := WRITE_DEPTH;
  undefine request;
  request.valid := false;
  for e : entry_t do
    clear_entry(e);
  end;
  table_open := false;
  undefine table_row;
  undefine dfi;
  dfi_count := 0;
  undefine tags;
  tag_count := 0;
  read_data_valid := false;
  undefine read_data;
  dram_open := false;
  undefine dram_row;
end;

-- host request
-- The host takes a credit and an unused ID. A write carries the next value of
-- its line, so a reordered pair shows up at the RD that follows.
ruleset k : kind_t; l : line_t; id : id_t do
rule "host sends a request"
  !request.valid & credit[k] > 0 & !outstanding[id].valid
==>
begin
  credit[k] := credit[k] - 1;
  request.valid := true;
  request.kind := k;
  request.line := l;
  request.id := id;
  outstanding[id].valid := true;
  outstanding[id].kind := k;
  if k = WRITE then
    reference[l] := (reference[l] + 1) % VALUES;
    request.value := reference[l];
    undefine outstanding[id].expected;
  else
    undefine request.value;
    outstanding[id].expected := reference[l];
  end;
end;
end;

-- allocate
rule "pool receives a request"
  request.valid
==>
var
  found : boolean;
  e : entry_t;
begin
  found := false;
  for j : entry_t do
    if !found & kind_of(j) = request.kind & !pool[j].valid then
      found := true;
      e := j;
    end;
  end;
  if !found then error "request with no free entry in its pool"; end;

  pool[e].valid := true;
  pool[e].line := request.line;
  pool[e].id := request.id;
  if request.kind = WRITE then pool[e].value := request.value; end;
  pool[e].beats := request.kind = READ;
  pool[e].rank := 0;
  for j : entry_t do
    pool[e].mask[j] := false;
    if j != e & pool[j].valid then
      pool[e].rank := pool[e].rank + 1;
      if pool[j].line = request.line & must_wait(request.kind, kind_of(j)) then
        pool[e].mask[j] := true;
      end;
    end;
  end;

  undefine request;
  request.valid := false;
end;

-- write beats
-- Beats come in the order of the write requests, and never before them.
ruleset e : entry_t do
rule "write beats arrive"
  kind_of(e) = WRITE & pool[e].valid & !pool[e].beats
  & forall j : entry_t do
      (kind_of(j) = WRITE & pool[j].valid & pool[j].rank < pool[e].rank) -> pool[j].beats
    end
==>
begin
  pool[e].beats := true;
end;
end;

-- command issue
-- Any schedulable entry may issue its next command. The scheduler policy only
-- narrows this choice, so what holds here holds under every policy.
ruleset e : entry_t do
rule "scheduler issues a command"
  pool[e].valid & pool[e].beats
  & (forall j : entry_t do !pool[e].mask[j] end)
  & dfi_count < DFI_DEPTH
  & tag_count < TAG_DEPTH
==>
var
  message : command_message_t;
  freed_rank : entry_t;
begin
  undefine message;
  if table_open & table_row = pool[e].line then
    if kind_of(e) = READ then message.command := RD; else message.command := WR; end;
    message.line := pool[e].line;
    if kind_of(e) = WRITE then message.value := pool[e].value; end;
  elsif table_open then
    message.command := PRE;
    table_open := false;
    undefine table_row;
  else
    message.command := ACT;
    message.row := pool[e].line;
    table_open := true;
    table_row := pool[e].line;
  end;
  dfi[dfi_count] := message;
  dfi_count := dfi_count + 1;

  if message.command = RD | message.command = WR then
    for j : entry_t do
      if pool[j].valid & pool[j].rank < pool[e].rank
         & pool[j].line = pool[e].line & conflicts(kind_of(e), kind_of(j)) then
        error "column command passed an older request to its line";
      end;
    end;

    tags[tag_count].write := kind_of(e) = WRITE;
    tags[tag_count].id := pool[e].id;
    tag_count := tag_count + 1;

    freed_rank := pool[e].rank;
    clear_entry(e);
    credit[kind_of(e)] := credit[kind_of(e)] + 1;
    for j : entry_t do
      if pool[j].valid then
        pool[j].mask[e] := false;
        if pool[j].rank > freed_rank then pool[j].rank := pool[j].rank - 1; end;
      end;
    end;
  end;
end;
end;

-- DRAM
rule "DRAM receives a command"
  dfi_count > 0 & !read_data_valid
==>
var
  message : command_message_t;
begin
  message := dfi[0];
  for i : 0..DFI_DEPTH-2 do
    dfi[i] := dfi[i + 1];
  end;
  undefine dfi[DFI_DEPTH-1];
  dfi_count := dfi_count - 1;

  switch message.command
  case ACT:
    if dram_open then error "ACT to an open bank"; end;
    dram_open := true;
    dram_row := message.row;
  case PRE:
    if !dram_open then error "PRE to a closed bank"; end;
    dram_open := false;
    undefine dram_row;
  case RD:
    if !dram_open then error "RD to a closed bank"; end;
    if dram_row != message.line then error "RD to another row"; end;
    read_data_valid := true;
    read_data := dram_data[message.line];
  case WR:
    if !dram_open then error "WR to a closed bank"; end;
    if dram_row != message.line then error "WR to another row"; end;
    dram_data[message.line] := message.value;
  end;
end;

-- data path
-- Tags leave in command order, so read data waits for any write tag ahead of
-- its own read tag.
rule "data path receives read data"
  read_data_valid & tag_count > 0 & !tags[0].write
==>
var
  tag : tag_message_t;
begin
  tag := tags[0];
  for i : 0..TAG_DEPTH-2 do
    tags[i] := tags[i + 1];
  end;
  undefine tags[TAG_DEPTH-1];
  tag_count := tag_count - 1;

  if !outstanding[tag.id].valid | outstanding[tag.id].kind != READ then
    error "read return for an ID that has no read outstanding";
  end;
  if outstanding[tag.id].expected != read_data then
    error "RD returned data other than the latest older write";
  end;
  undefine outstanding[tag.id];
  outstanding[tag.id].valid := false;
  read_data_valid := false;
  undefine read_data;
end;

rule "data path sends a write tag"
  tag_count > 0 & tags[0].write
==>
var
  id : id_t;
begin
  id := tags[0].id;
  for i : 0..TAG_DEPTH-2 do
    tags[i] := tags[i + 1];
  end;
  undefine tags[TAG_DEPTH-1];
  tag_count := tag_count - 1;

  if !outstanding[id].valid | outstanding[id].kind != WRITE then
    error "write tag for an ID that has no write outstanding";
  end;
  undefine outstanding[id];
  outstanding[id].valid := false;
end;

invariant "read data has a read tag"
  read_data_valid -> exists i : 0..TAG_DEPTH-1 do i < tag_count & !tags[i].write end;

-- ownership
invariant "IDs of valid entries are distinct"
  forall i : entry_t do forall j : entry_t do
    (i != j & pool[i].valid & pool[j].valid) -> pool[i].id != pool[j].id
  end end;

invariant "entry IDs are outstanding with their kind"
  forall i : entry_t do
    pool[i].valid -> (outstanding[pool[i].id].valid & outstanding[pool[i].id].kind = kind_of(i))
  end;

invariant "credits match the pools"
  forall k : kind_t do
    credit[k] = depth_of(k) - pool_count(k) - ((request.valid & request.kind = k) ? 1 : 0)
  end;

invariant "ranks are distinct"
  forall i : entry_t do forall j : entry_t do
    (i != j & pool[i].valid & pool[j].valid) -> pool[i].rank != pool[j].rank
  end end;

-- order
invariant "hazard bit names a valid older entry to the line"
  forall i : entry_t do forall j : entry_t do
    (pool[i].valid & pool[i].mask[j]) ->
      (pool[j].valid & pool[j].rank < pool[i].rank & pool[j].line = pool[i].line)
  end end;

-- deadlock
liveness "pools drain"
  forall e : entry_t do !pool[e].valid end;
