-- Lodwar-MCS compare, allocate and pick pipeline of one channel, cycle by cycle

const
  READ_DEPTH : 3;
  WRITE_DEPTH : 3;
  LINES : 2;
  VALUES : 3;
  CREDIT_MARK : 2;
  WRITE_HIGH_MARK : 2;
  WRITE_LOW_MARK : 1;
  COLUMN_GAP : 2;
  TURNAROUND : 3;

  -- AGE_CAP 0 disables the age cap as the register does, and then only the
  -- liveness property bounds the wait
  AGE_CAP : 3;
  WAIT_LIMIT : 24;

  -- bypasses and mode forcing
  ALLOCATE_COMPARE : true;
  ISSUE_CLEAR : true;
  BROADCAST_CHECK : true;
  ROW_DISCARD : 2;
  FORCE_MODE : true;
  FORCE_SCHEDULABLE : true;

type
  entry_t : 0..READ_DEPTH+WRITE_DEPTH-1;
  line_t : 0..LINES-1;
  row_t : 0..LINES-1;
  value_t : 0..VALUES-1;
  age_t : 0..AGE_CAP;
  kind_t : enum { READ, WRITE };
  command_t : enum { ACT, PRE, RD, WR };
  mask_t : array [entry_t] of boolean;
  host_t : 0..2*LINES;

  request_t : record
    valid : boolean;
    kind : kind_t;
    line : line_t;
    value : value_t;
    entry : entry_t;
    mask : mask_t;
    row_hit : boolean;
  end;

  pool_entry_t : record
    valid : boolean;
    line : line_t;
    value : value_t;
    mask : mask_t;
    row_hit : boolean;
    rank : entry_t;
    age : age_t;
  end;

  candidate_t : record
    valid : boolean;
    entry : entry_t;
    command : command_t;
  end;

  dfi_t : record
    valid : boolean;
    command : command_t;
    row : row_t;
    line : line_t;
    value : value_t;
  end;

  state_t : record
    ready : boolean;
    read_credit : 0..READ_DEPTH;
    write_credit : 0..WRITE_DEPTH;
    ingress : request_t;
    mapped : request_t;
    compared : request_t;
    free : mask_t;
    pool : array [entry_t] of pool_entry_t;
    bank_open : boolean;
    open_row : row_t;
    candidate : array [kind_t] of candidate_t;
    dfi : dfi_t;
    discard : 0..2;
    last_column : kind_t;
    since_column : 0..TURNAROUND;
    drain : boolean;
    oldest_wait : 0..WAIT_LIMIT;
    reference : array [line_t] of value_t;
    dram_open : boolean;
    dram_row : row_t;
    dram_data : array [line_t] of value_t;
  end;

var
  s : state_t;

-- entry and line helpers
-- Line l sits in row l of the single bank, so the two lines conflict on the row.

function kind_of(e : entry_t) : kind_t;
begin
  if e < READ_DEPTH then return READ; end;
  return WRITE;
end;

function conflicts(younger : kind_t; older : kind_t) : boolean;
begin
  return !(younger = READ & older = READ);
end;

function schedulable(p : pool_entry_t) : boolean;
begin
  return p.valid & forall j : entry_t do !p.mask[j] end;
end;

function over_age(p : pool_entry_t) : boolean;
begin
  return AGE_CAP > 0 & p.age = AGE_CAP;
end;

function read_waits_on(o : state_t; e : entry_t) : boolean;
begin
  return exists r : entry_t do
    kind_of(r) = READ & o.pool[r].valid & o.pool[r].mask[e]
  end;
end;

function column_command(k : kind_t) : command_t;
begin
  if k = READ then return RD; end;
  return WR;
end;

function column_ready(o : state_t; k : kind_t) : boolean;
begin
  if o.last_column = k then return o.since_column >= COLUMN_GAP; end;
  return o.since_column >= TURNAROUND;
end;

function can_issue(o : state_t; k : kind_t) : boolean;
var c : candidate_t;
begin
  c := o.candidate[k];
  if !c.valid then return false; end;
  if c.command = RD | c.command = WR then return column_ready(o, k); end;
  return true;
end;

function pool_count(o : state_t; k : kind_t) : 0..READ_DEPTH+WRITE_DEPTH;
var n : 0..READ_DEPTH+WRITE_DEPTH;
begin
  n := 0;
  for e : entry_t do
    if kind_of(e) = k & o.pool[e].valid then n := n + 1; end;
  end;
  return n;
end;

function in_flight(o : state_t; k : kind_t) : 0..READ_DEPTH+WRITE_DEPTH;
var n : 0..READ_DEPTH+WRITE_DEPTH;
begin
  n := pool_count(o, k);
  if o.ingress.valid & o.ingress.kind = k then n := n + 1; end;
  if o.mapped.valid & o.mapped.kind = k then n := n + 1; end;
  if o.compared.valid & o.compared.kind = k then n := n + 1; end;
  return n;
end;

-- row state seen by compare and allocate
-- The ACT or PRE in the DFI output register reaches the table only at the
-- next edge, so both stages look at that register as well.

function row_hit_now(o : state_t; l : line_t) : boolean;
begin
  if BROADCAST_CHECK & o.dfi.valid & o.dfi.command = ACT then return o.dfi.row = l; end;
  if BROADCAST_CHECK & o.dfi.valid & o.dfi.command = PRE then return false; end;
  return o.bank_open & o.open_row = l;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_entry(var p : pool_entry_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_candidate(var c : candidate_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_dfi(var d : dfi_t);
begin
  undefine d;
  d.valid := false;
end;

-- bank pick
-- Over-age first, then the oldest row hit, then the oldest.

function bank_pick(o : state_t; k : kind_t) : candidate_t;
var
  c : candidate_t;
  best : entry_t;
  found : boolean;
  class : 0..2;
  best_class : 0..2;
begin
  found := false;
  best_class := 0;
  for e : entry_t do
    if kind_of(e) = k & schedulable(o.pool[e]) then
      if over_age(o.pool[e]) then
        class := 2;
      elsif o.pool[e].row_hit then
        class := 1;
      else
        class := 0;
      end;
      if !found | class > best_class | (class = best_class & o.pool[e].rank < o.pool[best].rank) then
        found := true;
        best := e;
        best_class := class;
      end;
    end;
  end;

  clear_candidate(c);
  if found then
    c.valid := true;
    c.entry := best;
    if o.pool[best].row_hit then
      c.command := column_command(k);
    elsif o.bank_open then
      c.command := PRE;
    else
      c.command := ACT;
    end;
  end;
  return c;
end;

startstate "reset"
begin
  undefine s;
  s.ready := true;
  s.read_credit := READ_DEPTH;
  s.write_credit := WRITE_DEPTH;
  clear_request(s.ingress);
  clear_request(s.mapped);
  clear_request(s.compared);
  for e : entry_t do
    s.free[e] := true;
    clear_entry(s.pool[e]);
  end;
  s.bank_open := false;
  for k : kind_t do
    clear_candidate(s.candidate[k]);
  end;
  clear_dfi(s.dfi);
  s.discard := 0;
  s.last_column := READ;
  s.since_column := TURNAROUND;
  s.drain := false;
  s.oldest_wait := 0;
  for l : line_t do
    s.reference[l] := 0;
    s.dram_data[l] := 0;
  end;
  s.dram_open := false;
end;

ruleset host : host_t do
rule "clock edge"
  host = 0 | s.ready
==>
var
  o : state_t;
  picked : boolean;
  pick_kind : kind_t;
  pick : candidate_t;
  issued : boolean;
  issued_entry : entry_t;
  freed_rank : entry_t;
  forced : boolean;
  force_kind : kind_t;
  force_rank : entry_t;
  preferred : kind_t;
  other : kind_t;
  oldest_left : boolean;
  e : entry_t;
  found : boolean;
  writes : 0..WRITE_DEPTH;
  accept_kind : kind_t;
begin
  o := s;

  -- DRAM executes the DFI register
  if o.dfi.valid then
    switch o.dfi.command
    case ACT:
      if o.dram_open then error "ACT to an open bank"; end;
      s.dram_open := true;
      s.dram_row := o.dfi.row;
    case PRE:
      if !o.dram_open then error "PRE to a closed bank"; end;
      s.dram_open := false;
      undefine s.dram_row;
    case RD:
      if !o.dram_open then error "RD to a closed bank"; end;
      if o.dram_row != o.dfi.line then error "RD to another row"; end;
      if o.dram_data[o.dfi.line] != o.dfi.value then error "RD returned data other than the latest older write"; end;
    case WR:
      if !o.dram_open then error "WR to a closed bank"; end;
      if o.dram_row != o.dfi.line then error "WR to another row"; end;
      s.dram_data[o.dfi.line] := o.dfi.value;
    end;
  end;

  -- ACT and PRE broadcast
  if o.dfi.valid & o.dfi.command = ACT then
    s.bank_open := true;
    s.open_row := o.dfi.row;
    for j : entry_t do
      if o.pool[j].valid then s.pool[j].row_hit := o.pool[j].line = o.dfi.row; end;
    end;
  elsif o.dfi.valid & o.dfi.command = PRE then
    s.bank_open := false;
    undefine s.open_row;
    for j : entry_t do
      if o.pool[j].valid then s.pool[j].row_hit := false; end;
    end;
  end;

  -- mode forcing
  -- Only a schedulable entry forces. The oldest qualifying entry decides.
  forced := false;
  if FORCE_MODE then
    for j : entry_t do
      if o.pool[j].valid
         & (schedulable(o.pool[j]) | !FORCE_SCHEDULABLE)
         & (over_age(o.pool[j]) | (kind_of(j) = WRITE & read_waits_on(o, j))) then
        if !forced | o.pool[j].rank < force_rank then
          forced := true;
          force_kind := kind_of(j);
          force_rank := o.pool[j].rank;
        end;
      end;
    end;
  end;

  -- channel pick
  picked := false;
  if o.discard = 0 then
    if forced then
      if can_issue(o, force_kind) then
        picked := true;
        pick_kind := force_kind;
      end;
    else
      if o.drain then
        preferred := WRITE;
        other := READ;
      else
        preferred := READ;
        other := WRITE;
      end;
      if can_issue(o, preferred) then
        picked := true;
        pick_kind := preferred;
      elsif can_issue(o, other) then
        picked := true;
        pick_kind := other;
      end;
    end;
  end;

  issued := false;
  clear_dfi(s.dfi);
  if picked then
    pick := o.candidate[pick_kind];
    e := pick.entry;
    if !o.pool[e].valid then error "candidate names a free entry"; end;
    s.dfi.valid := true;
    s.dfi.command := pick.command;
    if pick.command = ACT then
      s.dfi.row := o.pool[e].line;
    end;
    if pick.command = RD | pick.command = WR then
      if !schedulable(o.pool[e]) then error "column command with a hazard bit set"; end;
      for j : entry_t do
        if o.pool[j].valid & o.pool[j].rank < o.pool[e].rank
           & o.pool[j].line = o.pool[e].line & conflicts(kind_of(e), kind_of(j)) then
          error "column command passed an older request to its line";
        end;
      end;
      s.dfi.line := o.pool[e].line;
      s.dfi.value := o.pool[e].value;
      issued := true;
      issued_entry := e;
      s.last_column := pick_kind;
      s.since_column := 0;
      s.discard := 1;
    else
      s.discard := ROW_DISCARD;
    end;
  else
    if o.discard > 0 then s.discard := o.discard - 1; end;
  end;
  if !issued & o.since_column < TURNAROUND then
    s.since_column := o.since_column + 1;
  end;

  -- free the issued entry
  if issued then
    freed_rank := o.pool[issued_entry].rank;
    clear_entry(s.pool[issued_entry]);
    s.free[issued_entry] := true;
    for j : entry_t do
      if s.pool[j].valid then
        s.pool[j].mask[issued_entry] := false;
        if s.pool[j].rank > freed_rank then s.pool[j].rank := s.pool[j].rank - 1; end;
      end;
    end;
  end;

  -- age counters
  for j : entry_t do
    if s.pool[j].valid & AGE_CAP > 0 & s.pool[j].age < AGE_CAP then
      s.pool[j].age := s.pool[j].age + 1;
    end;
  end;

  -- bank pick
  -- It reads the pool before this edge, so a candidate registered now can be
  -- the entry just issued or carry a row hit that the broadcast is about to
  -- clear. The discard window hides both.
  for k : kind_t do
    s.candidate[k] := bank_pick(o, k);
  end;

  -- allocate
  if o.compared.valid then
    e := o.compared.entry;
    if s.pool[e].valid then error "allocate into a valid entry"; end;
    s.pool[e].valid := true;
    s.pool[e].line := o.compared.line;
    s.pool[e].value := o.compared.value;
    s.pool[e].mask := o.compared.mask;
    if issued & ISSUE_CLEAR then s.pool[e].mask[issued_entry] := false; end;
    if BROADCAST_CHECK & o.dfi.valid & o.dfi.command = ACT then
      s.pool[e].row_hit := o.compared.line = o.dfi.row;
    elsif BROADCAST_CHECK & o.dfi.valid & o.dfi.command = PRE then
      s.pool[e].row_hit := false;
    else
      s.pool[e].row_hit := o.compared.row_hit;
    end;
    s.pool[e].rank := 0;
    for j : entry_t do
      if j != e & s.pool[j].valid then s.pool[e].rank := s.pool[e].rank + 1; end;
    end;
    s.pool[e].age := 0;
  end;

  -- compare
  clear_request(s.compared);
  if o.mapped.valid then
    s.compared := o.mapped;
    for j : entry_t do
      s.compared.mask[j] := o.pool[j].valid & o.pool[j].line = o.mapped.line
                            & conflicts(o.mapped.kind, kind_of(j));
    end;
    if ALLOCATE_COMPARE & o.compared.valid & o.compared.line = o.mapped.line
       & conflicts(o.mapped.kind, o.compared.kind) then
      s.compared.mask[o.compared.entry] := true;
    end;
    if issued & ISSUE_CLEAR then s.compared.mask[issued_entry] := false; end;
    s.compared.row_hit := row_hit_now(o, o.mapped.line);
  end;

  -- map and entry from the free list
  clear_request(s.mapped);
  if o.ingress.valid then
    found := false;
    for j : entry_t do
      if !found & kind_of(j) = o.ingress.kind & o.free[j] then
        found := true;
        e := j;
      end;
    end;
    if !found then error "no free entry at map"; end;
    s.free[e] := false;
    s.mapped.valid := true;
    s.mapped.kind := o.ingress.kind;
    s.mapped.line := o.ingress.line;
    s.mapped.value := o.ingress.value;
    s.mapped.entry := e;
  end;

  -- host accept
  -- A write carries the next value of its line, so any reordering shows up
  -- at the RD that follows.
  clear_request(s.ingress);
  if host != 0 then
    if host <= LINES then accept_kind := READ; else accept_kind := WRITE; end;
    s.ingress.valid := true;
    s.ingress.kind := accept_kind;
    s.ingress.line := (host - 1) % LINES;
    if accept_kind = WRITE then
      s.ingress.value := (o.reference[s.ingress.line] + 1) % VALUES;
      s.reference[s.ingress.line] := s.ingress.value;
      s.write_credit := s.write_credit - 1;
    else
      s.ingress.value := o.reference[s.ingress.line];
      s.read_credit := s.read_credit - 1;
    end;
  end;

  -- credits and ready
  if issued & kind_of(issued_entry) = READ then s.read_credit := s.read_credit + 1; end;
  if issued & kind_of(issued_entry) = WRITE then s.write_credit := s.write_credit + 1; end;
  s.ready := o.read_credit >= CREDIT_MARK & o.write_credit >= CREDIT_MARK;

  -- write drain marks
  writes := pool_count(o, WRITE);
  s.drain := writes >= WRITE_HIGH_MARK | (o.drain & writes > WRITE_LOW_MARK);

  -- progress of the oldest entry
  -- Every entry in time becomes the oldest, so a bound on the oldest one's wait
  -- bounds every wait.
  oldest_left := true;
  for j : entry_t do
    if o.pool[j].valid & o.pool[j].rank = 0 & !(issued & issued_entry = j) then
      oldest_left := false;
    end;
  end;
  if oldest_left | AGE_CAP = 0 then
    s.oldest_wait := 0;
  else
    if o.oldest_wait + 1 >= WAIT_LIMIT then error "oldest entry waits too long"; end;
    s.oldest_wait := o.oldest_wait + 1;
  end;
end;
end;

-- ownership
invariant "entry owned exactly once"
  forall e : entry_t do
    (s.free[e] ? 1 : 0) + (s.pool[e].valid ? 1 : 0)
    + ((s.mapped.valid & s.mapped.entry = e) ? 1 : 0)
    + ((s.compared.valid & s.compared.entry = e) ? 1 : 0) = 1
  end;

invariant "entry kind matches its pool"
  (s.mapped.valid -> kind_of(s.mapped.entry) = s.mapped.kind)
  & (s.compared.valid -> kind_of(s.compared.entry) = s.compared.kind);

invariant "ranks are distinct"
  forall i : entry_t do forall j : entry_t do
    (i != j & s.pool[i].valid & s.pool[j].valid) -> s.pool[i].rank != s.pool[j].rank
  end end;

invariant "credits match requests in flight"
  s.read_credit = READ_DEPTH - in_flight(s, READ)
  & s.write_credit = WRITE_DEPTH - in_flight(s, WRITE);

-- order
invariant "hazard bit names a live older request to the line"
  forall i : entry_t do forall j : entry_t do
    (s.pool[i].valid & s.pool[i].mask[j]) ->
      (s.pool[j].valid & s.pool[j].rank < s.pool[i].rank & s.pool[j].line = s.pool[i].line)
  end end;

invariant "compare register names live entries"
  forall j : entry_t do
    (s.compared.valid & s.compared.mask[j]) -> (s.pool[j].valid & s.pool[j].line = s.compared.line)
  end;

invariant "every older conflicting request has its hazard bit"
  forall i : entry_t do forall j : entry_t do
    (s.pool[i].valid & s.pool[j].valid & s.pool[j].rank < s.pool[i].rank
     & s.pool[j].line = s.pool[i].line & conflicts(kind_of(i), kind_of(j))) -> s.pool[i].mask[j]
  end end;

-- row state
invariant "row-hit bits match the open-row table"
  forall i : entry_t do
    s.pool[i].valid -> (s.pool[i].row_hit = (s.bank_open & s.open_row = s.pool[i].line))
  end;

invariant "open-row table matches the DRAM"
  s.bank_open = s.dram_open & (s.bank_open -> s.open_row = s.dram_row);

-- deadlock
-- With the age cap the progress bound above is the stronger check, so the
-- liveness pass runs only with the cap disabled.
liveness "pools drain"
  AGE_CAP > 0 | forall e : entry_t do !s.pool[e].valid end;
