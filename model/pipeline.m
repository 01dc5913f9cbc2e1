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

  -- bypasses, hazard updates and mode forcing
  ALLOCATE_COMPARE : true;
  ISSUE_CLEAR : true;
  COUNT_ISSUE_CLEAR : true;
  COUNT_ONCE : true;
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
  count_t : 0..READ_DEPTH;
  kind_t : enum { READ, WRITE };
  command_t : enum { ACT, PRE, RD, WR };
  match_t : array [entry_t] of boolean;
  host_t : 0..2*LINES;

  -- A write has its entry from E2 on and a read from E3 on. The match vector
  -- and pointer are filled at E3.
  request_t : record
    valid : boolean;
    kind : kind_t;
    line : line_t;
    value : value_t;
    entry : entry_t;
    match : match_t;
    pointer_valid : boolean;
    pointer : entry_t;
    row_hit : boolean;
  end;

  -- Reads use counted and counted_by, writes use count, latest and waited_on.
  -- The pointer names a write entry.
  pool_entry_t : record
    valid : boolean;
    line : line_t;
    value : value_t;
    row_hit : boolean;
    rank : entry_t;
    age : age_t;
    pointer_valid : boolean;
    pointer : entry_t;
    counted : boolean;
    counted_by : entry_t;
    count : count_t;
    latest : boolean;
    waited_on : boolean;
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

  issue_t : record
    valid : boolean;
    entry : entry_t;
  end;

  state_t : record
    ready : boolean;
    read_credit : 0..READ_DEPTH;
    write_credit : 0..WRITE_DEPTH;
    ingress : request_t;
    mapped : request_t;
    compared : request_t;
    write_free : array [entry_t] of boolean;
    pool : array [entry_t] of pool_entry_t;
    bank_open : boolean;
    open_row : row_t;
    candidate : array [kind_t] of candidate_t;
    dfi : dfi_t;
    issue : issue_t;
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

function freed(o : state_t; e : entry_t) : boolean;
begin
  return o.issue.valid & o.issue.entry = e;
end;

function waits(p : pool_entry_t; k : kind_t) : boolean;
begin
  if p.pointer_valid then return true; end;
  if k = WRITE then return p.count > 0; end;
  return false;
end;

-- The entry of the RD or WR in the issue register frees at the next edge and
-- is no longer schedulable.
function schedulable(o : state_t; e : entry_t) : boolean;
begin
  if !o.pool[e].valid | freed(o, e) then return false; end;
  return !waits(o.pool[e], kind_of(e));
end;

function over_age(p : pool_entry_t) : boolean;
begin
  return AGE_CAP > 0 & p.age = AGE_CAP;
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

function counted_reads(o : state_t; w : entry_t) : count_t;
var n : count_t;
begin
  n := 0;
  for r : entry_t do
    if kind_of(r) = READ & o.pool[r].valid then
      if o.pool[r].counted then
        if o.pool[r].counted_by = w then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- free entries
-- Compare takes the lowest read entry that is neither valid nor held by the
-- request in allocate, and map the lowest write entry on the free list. Each
-- returns an entry of the other pool when none is free.
function next_read_entry(o : state_t) : entry_t;
begin
  for j : entry_t do
    if kind_of(j) = READ & !o.pool[j].valid
       & !(o.compared.valid & o.compared.kind = READ & o.compared.entry = j) then
      return j;
    end;
  end;
  return READ_DEPTH + WRITE_DEPTH - 1;
end;

function next_write_entry(o : state_t) : entry_t;
begin
  for j : entry_t do
    if o.write_free[j] then return j; end;
  end;
  return 0;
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

procedure clear_issue(var i : issue_t);
begin
  undefine i;
  i.valid := false;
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
    if kind_of(e) = k & schedulable(o, e) then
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
    s.write_free[e] := kind_of(e) = WRITE;
    clear_entry(s.pool[e]);
  end;
  s.bank_open := false;
  for k : kind_t do
    clear_candidate(s.candidate[k]);
  end;
  clear_dfi(s.dfi);
  clear_issue(s.issue);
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
  freed_entry : entry_t;
  freed_rank : entry_t;
  forced : boolean;
  force_kind : kind_t;
  force_rank : entry_t;
  preferred : kind_t;
  other : kind_t;
  oldest_left : boolean;
  e : entry_t;
  writer : entry_t;
  latest_count : count_t;
  writes : 0..WRITE_DEPTH;
  accept_kind : kind_t;
  accepted_read : 0..1;
  accepted_write : 0..1;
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

  -- free the entry in the issue register
  -- A counted read takes one off its write's count, and a write drops every
  -- pointer to it. The entry, the free list and the credit follow at the same edge.
  if o.issue.valid then
    freed_entry := o.issue.entry;
    if kind_of(freed_entry) = READ then
      cover "counted read frees" o.pool[freed_entry].counted;
      if o.pool[freed_entry].counted then
        writer := o.pool[freed_entry].counted_by;
        if !o.pool[writer].valid | kind_of(writer) != WRITE then error "counted read names no valid write"; end;
        if o.pool[writer].count = 0 then error "read count underflows"; end;
        s.pool[writer].count := o.pool[writer].count - 1;
      end;
      s.read_credit := s.read_credit + 1;
    else
      for j : entry_t do
        if o.pool[j].valid & o.pool[j].pointer_valid & o.pool[j].pointer = freed_entry then
          s.pool[j].pointer_valid := false;
          undefine s.pool[j].pointer;
        end;
      end;
      s.write_free[freed_entry] := true;
      s.write_credit := s.write_credit + 1;
    end;
    freed_rank := o.pool[freed_entry].rank;
    clear_entry(s.pool[freed_entry]);
    for j : entry_t do
      if s.pool[j].valid & s.pool[j].rank > freed_rank then s.pool[j].rank := s.pool[j].rank - 1; end;
    end;
  end;

  -- mode forcing
  -- Only a schedulable entry forces. The oldest qualifying entry decides.
  forced := false;
  if FORCE_MODE then
    for j : entry_t do
      if o.pool[j].valid & !freed(o, j) & (schedulable(o, j) | !FORCE_SCHEDULABLE) then
        if over_age(o.pool[j]) | (kind_of(j) = WRITE & o.pool[j].waited_on) then
          if !forced | o.pool[j].rank < force_rank then
            forced := true;
            force_kind := kind_of(j);
            force_rank := o.pool[j].rank;
          end;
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
  clear_issue(s.issue);
  if picked then
    pick := o.candidate[pick_kind];
    e := pick.entry;
    if !o.pool[e].valid | freed(o, e) then error "candidate names a free entry"; end;
    s.dfi.valid := true;
    s.dfi.command := pick.command;
    if pick.command = ACT then
      s.dfi.row := o.pool[e].line;
    end;
    if pick.command = RD | pick.command = WR then
      if waits(o.pool[e], pick_kind) then error "column command for an entry that still waits"; end;
      for j : entry_t do
        if o.pool[j].valid & !freed(o, j) & o.pool[j].rank < o.pool[e].rank
           & o.pool[j].line = o.pool[e].line & conflicts(kind_of(e), kind_of(j)) then
          error "column command passed an older request to its line";
        end;
      end;
      s.dfi.line := o.pool[e].line;
      s.dfi.value := o.pool[e].value;
      s.issue.valid := true;
      s.issue.entry := e;
      issued := true;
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
    if o.pool[e].valid then error "allocate into a valid entry"; end;
    s.pool[e].valid := true;
    s.pool[e].line := o.compared.line;
    s.pool[e].value := o.compared.value;

    -- pointer, dropped if its write frees at this edge
    s.pool[e].pointer_valid := o.compared.pointer_valid;
    if o.compared.pointer_valid then
      s.pool[e].pointer := o.compared.pointer;
      cover "pointer dropped at allocate" freed(o, o.compared.pointer);
      if ISSUE_CLEAR & freed(o, o.compared.pointer) then
        s.pool[e].pointer_valid := false;
        undefine s.pool[e].pointer;
      end;
    end;

    if o.compared.kind = READ then
      s.pool[e].counted := false;
      for j : entry_t do
        if kind_of(j) = WRITE & o.compared.match[j] & s.pool[j].valid then
          s.pool[j].waited_on := true;
        end;
      end;
    else
      -- A write counts the older reads of its line that no older write counts.
      -- A read whose RD is in the issue register frees at this edge and is not counted.
      s.pool[e].count := 0;
      s.pool[e].latest := true;
      s.pool[e].waited_on := false;
      cover "write allocated while a read it matches frees"
        exists j : entry_t do kind_of(j) = READ & o.compared.match[j] & freed(o, j) end;
      for j : entry_t do
        if kind_of(j) = READ & o.compared.match[j]
           & !(COUNT_ISSUE_CLEAR & freed(o, j))
           & !(COUNT_ONCE & o.pool[j].counted) then
          s.pool[e].count := s.pool[e].count + 1;
          cover "write counts a read whose RD is registered at the same edge" issued & s.issue.entry = j;
          if s.pool[j].valid then
            s.pool[j].counted := true;
            s.pool[j].counted_by := e;
          end;
        end;
        if kind_of(j) = WRITE & o.compared.match[j] & s.pool[j].valid then
          s.pool[j].latest := false;
        end;
      end;
      cover "write counts two reads" s.pool[e].count >= 2;
    end;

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
  -- A read request keeps only its write matches, because nothing reads the rest.
  clear_request(s.compared);
  if o.mapped.valid then
    s.compared.valid := true;
    s.compared.kind := o.mapped.kind;
    s.compared.line := o.mapped.line;
    s.compared.value := o.mapped.value;
    if o.mapped.kind = WRITE then
      s.compared.entry := o.mapped.entry;
    else
      e := next_read_entry(o);
      if kind_of(e) != READ then error "no free read entry at compare"; end;
      s.compared.entry := e;
    end;

    cover "compare skips a matching entry that frees"
      exists j : entry_t do freed(o, j) & o.pool[j].line = o.mapped.line end;
    latest_count := 0;
    for j : entry_t do
      s.compared.match[j] := o.pool[j].valid & !(ISSUE_CLEAR & freed(o, j))
                             & o.pool[j].line = o.mapped.line
                             & (o.mapped.kind = WRITE | kind_of(j) = WRITE);
      if s.compared.match[j] & kind_of(j) = WRITE then
        if o.pool[j].latest then
          latest_count := latest_count + 1;
          s.compared.pointer := j;
        end;
      end;
    end;
    if latest_count > 1 then error "two latest writes to one line"; end;
    s.compared.pointer_valid := latest_count = 1;

    -- request in allocate, one edge ahead of the pool
    if ALLOCATE_COMPARE & o.compared.valid & o.compared.line = o.mapped.line
       & (o.mapped.kind = WRITE | o.compared.kind = WRITE) then
      s.compared.match[o.compared.entry] := true;
      if o.compared.kind = WRITE then
        s.compared.pointer_valid := true;
        s.compared.pointer := o.compared.entry;
      end;
    end;
    if !s.compared.pointer_valid then undefine s.compared.pointer; end;
    s.compared.row_hit := row_hit_now(o, o.mapped.line);
  end;

  -- map and write entry from the free list
  clear_request(s.mapped);
  if o.ingress.valid then
    s.mapped.valid := true;
    s.mapped.kind := o.ingress.kind;
    s.mapped.line := o.ingress.line;
    s.mapped.value := o.ingress.value;
    if o.ingress.kind = WRITE then
      e := next_write_entry(o);
      if kind_of(e) != WRITE then error "no free write entry at map"; end;
      s.write_free[e] := false;
      s.mapped.entry := e;
    end;
  end;

  -- host accept
  -- A write carries the next value of its line, so any reordering shows up
  -- at the RD that follows.
  clear_request(s.ingress);
  accepted_read := 0;
  accepted_write := 0;
  if host != 0 then
    if host <= LINES then accept_kind := READ; else accept_kind := WRITE; end;
    s.ingress.valid := true;
    s.ingress.kind := accept_kind;
    s.ingress.line := (host - 1) % LINES;
    if accept_kind = WRITE then
      s.ingress.value := (o.reference[s.ingress.line] + 1) % VALUES;
      s.reference[s.ingress.line] := s.ingress.value;
      s.write_credit := s.write_credit - 1;
      accepted_write := 1;
    else
      s.ingress.value := o.reference[s.ingress.line];
      s.read_credit := s.read_credit - 1;
      accepted_read := 1;
    end;
  end;

  -- ready
  -- The counters take a request one edge after it is accepted, so the ready
  -- flop sees the counters after this edge without the request accepted now.
  s.ready := s.read_credit + accepted_read >= CREDIT_MARK
             & s.write_credit + accepted_write >= CREDIT_MARK;

  -- write drain marks
  writes := pool_count(o, WRITE);
  s.drain := writes >= WRITE_HIGH_MARK | (o.drain & writes > WRITE_LOW_MARK);

  -- entry reuse at the first edge it is allowed
  if o.issue.valid then
    cover "freed read entry is the next read's entry"
      kind_of(o.issue.entry) = READ & s.mapped.valid & s.mapped.kind = READ
      & next_read_entry(s) = o.issue.entry;
    cover "freed write entry is the next write's entry"
      kind_of(o.issue.entry) = WRITE & s.ingress.valid & s.ingress.kind = WRITE
      & next_write_entry(s) = o.issue.entry;
  end;

  -- progress of the oldest entry
  -- Every entry in time becomes the oldest, so a bound on the oldest one's wait
  -- bounds every wait. An entry counts as gone once its RD or WR is registered.
  oldest_left := true;
  for j : entry_t do
    if o.pool[j].valid & o.pool[j].rank = 0 & !freed(o, j) & !(issued & s.issue.entry = j) then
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
    (kind_of(e) = WRITE ->
      (s.write_free[e] ? 1 : 0) + (s.pool[e].valid ? 1 : 0)
      + ((s.mapped.valid & s.mapped.kind = WRITE & s.mapped.entry = e) ? 1 : 0)
      + ((s.compared.valid & s.compared.entry = e) ? 1 : 0) = 1)
    & (kind_of(e) = READ ->
      !s.write_free[e]
      & (s.pool[e].valid ? 1 : 0) + ((s.compared.valid & s.compared.entry = e) ? 1 : 0) <= 1)
  end;

invariant "entry kind matches its pool"
  (s.mapped.valid & s.mapped.kind = WRITE -> kind_of(s.mapped.entry) = WRITE)
  & (s.compared.valid -> kind_of(s.compared.entry) = s.compared.kind);

invariant "ranks are distinct"
  forall i : entry_t do forall j : entry_t do
    (i != j & s.pool[i].valid & s.pool[j].valid) -> s.pool[i].rank != s.pool[j].rank
  end end;

invariant "credits match requests in flight"
  s.read_credit = READ_DEPTH - in_flight(s, READ)
  & s.write_credit = WRITE_DEPTH - in_flight(s, WRITE);

invariant "issue register names a valid entry"
  s.issue.valid -> s.pool[s.issue.entry].valid;

-- order
-- The pointer form is held to the waits of a full mask: every older write to
-- the line is reached through the pointer chain, and every older read through
-- the count of this write or of an older write to the line.
invariant "hazard pointer names the latest older write to the line"
  forall i : entry_t do
    s.pool[i].valid ->
      (s.pool[i].pointer_valid =
         exists j : entry_t do
           kind_of(j) = WRITE & s.pool[j].valid & s.pool[j].line = s.pool[i].line
           & s.pool[j].rank < s.pool[i].rank
         end)
      & (s.pool[i].pointer_valid ->
           (kind_of(s.pool[i].pointer) = WRITE & s.pool[s.pool[i].pointer].valid
            & s.pool[s.pool[i].pointer].line = s.pool[i].line
            & s.pool[s.pool[i].pointer].rank < s.pool[i].rank
            & forall j : entry_t do
                (kind_of(j) = WRITE & s.pool[j].valid & s.pool[j].line = s.pool[i].line
                 & s.pool[j].rank < s.pool[i].rank) -> s.pool[j].rank <= s.pool[s.pool[i].pointer].rank
              end))
  end;

invariant "read count matches the reads it counts"
  forall w : entry_t do
    (kind_of(w) = WRITE & s.pool[w].valid) ->
      s.pool[w].count = counted_reads(s, w)
  end;

invariant "counted read names a younger write to its line"
  forall r : entry_t do
    (kind_of(r) = READ & s.pool[r].valid & s.pool[r].counted) ->
      (kind_of(s.pool[r].counted_by) = WRITE & s.pool[s.pool[r].counted_by].valid
       & s.pool[s.pool[r].counted_by].line = s.pool[r].line
       & s.pool[s.pool[r].counted_by].rank > s.pool[r].rank)
  end;

invariant "every older conflicting request is waited on"
  forall i : entry_t do forall j : entry_t do
    (s.pool[i].valid & s.pool[j].valid & s.pool[j].rank < s.pool[i].rank
     & s.pool[j].line = s.pool[i].line & conflicts(kind_of(i), kind_of(j))) ->
      (kind_of(j) = WRITE -> s.pool[i].pointer_valid)
      & (kind_of(j) = READ ->
           (s.pool[j].counted & s.pool[s.pool[j].counted_by].rank <= s.pool[i].rank))
  end end;

invariant "latest flag marks the youngest write to the line"
  forall w : entry_t do
    (kind_of(w) = WRITE & s.pool[w].valid) ->
      (s.pool[w].latest =
         !exists j : entry_t do
           kind_of(j) = WRITE & s.pool[j].valid & s.pool[j].line = s.pool[w].line
           & s.pool[j].rank > s.pool[w].rank
         end)
  end;

invariant "every write that a read waits on is marked"
  forall i : entry_t do forall j : entry_t do
    (kind_of(i) = READ & kind_of(j) = WRITE & s.pool[i].valid & s.pool[j].valid
     & s.pool[j].rank < s.pool[i].rank & s.pool[j].line = s.pool[i].line) -> s.pool[j].waited_on
  end end;

invariant "compare register names live entries"
  s.compared.valid ->
    (forall j : entry_t do
       s.compared.match[j] -> (s.pool[j].valid & s.pool[j].line = s.compared.line)
     end)
    & (s.compared.pointer_valid ->
         (kind_of(s.compared.pointer) = WRITE & s.pool[s.compared.pointer].valid
          & s.pool[s.compared.pointer].line = s.compared.line));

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
