-- ============================================================================
-- rmw.m : counter macro read-modify-write pipeline of one bank
-- ============================================================================
--
-- One rule firing is one rising edge of mesh_clk. A read samples its row at
-- an edge (p1 after it), the row is in rd_q one edge later (p2), and the
-- merge with the write-buffer bypass is registered at the edge after that.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ROWS       : 2;       -- counter macro rows
  COLS       : 2;       -- counters in a row
  VALUE_MAX  : 3;       -- two-bit saturating counters
  INIT_VALUE : 2;       -- no-prediction value after initialisation
  WB_SLOTS   : 2;       -- write-buffer entries
  QUEUE      : 1;       -- pending increments, cut down from 2
  ROW_HOLD   : true;    -- no drain of a row while a read of it is in flight

type
  row_t     : scalarset(ROWS);
  col_t     : scalarset(COLS);
  slot_t    : scalarset(WB_SLOTS);
  value_t   : 0..VALUE_MAX;
  line_t    : array [col_t] of value_t;
  kind_t    : enum { REQUEST, INCREMENT };

  op_t : record
    valid : boolean;
    kind  : kind_t;
    row   : row_t;
    col   : col_t;
    data  : line_t;                   -- macro row as read
  end;

  wb_entry_t : record
    valid : boolean;
    row   : row_t;
    data  : line_t;
  end;

  pending_t : record
    row : row_t;
    col : col_t;
  end;

  state_t : record
    mem     : array [row_t] of line_t;
    wb      : array [slot_t] of wb_entry_t;
    p1      : op_t;                   -- row sampled by the macro
    p2      : op_t;                   -- row held in rd_q
    queue   : array [0..QUEUE-1] of pending_t;
    queue_n : 0..QUEUE;
    shadow  : array [row_t] of line_t;
  end;

var
  S : state_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function saturate_up(v : value_t) : value_t;
begin
  return v = VALUE_MAX ? v : v + 1;
end;

function saturate_down(v : value_t) : value_t;
begin
  return v = 0 ? v : v - 1;
end;

function wb_hit(s : state_t; r : row_t) : boolean;
begin
  return exists i : slot_t do s.wb[i].valid & s.wb[i].row = r endexists;
end;

function wb_slot(s : state_t; r : row_t) : slot_t;
begin
  for i : slot_t do
    if s.wb[i].valid then
      if s.wb[i].row = r then return i; endif;
    endif;
  endfor;
  error "no write-buffer entry for the row";
end;

function free_slots(s : state_t) : 0..WB_SLOTS;
var n : 0..WB_SLOTS;
begin
  n := 0;
  for i : slot_t do
    if !s.wb[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function first_free(s : state_t) : slot_t;
begin
  for i : slot_t do
    if !s.wb[i].valid then return i; endif;
  endfor;
  error "no free write-buffer slot";
end;

-- Every increment between its read and its merge holds one slot.
function reserved(s : state_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if s.p1.valid then
    if s.p1.kind = INCREMENT then n := n + 1; endif;
  endif;
  if s.p2.valid then
    if s.p2.kind = INCREMENT then n := n + 1; endif;
  endif;
  return n;
end;

function request_merging(s : state_t) : boolean;
begin
  if s.p2.valid then
    return s.p2.kind = REQUEST;
  endif;
  return false;
end;

function pinned(s : state_t; r : row_t) : boolean;
begin
  return (s.p1.valid & s.p1.row = r) | (s.p2.valid & s.p2.row = r);
end;

function lines_equal(a : line_t; b : line_t) : boolean;
begin
  return forall c : col_t do a[c] = b[c] endforall;
end;

-- Current content of a row is its write-buffer entry, else the macro row.
function row_matches_shadow(s : state_t; r : row_t) : boolean;
begin
  if wb_hit(s, r) then
    return lines_equal(s.wb[wb_slot(s, r)].data, s.shadow[r]);
  endif;
  return lines_equal(s.mem[r], s.shadow[r]);
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Initialisation done
-- ----------------------------------------------------------------------------

startstate "initialised"
begin
  undefine S;
  for r : row_t do
    for c : col_t do
      S.mem[r][c]    := INIT_VALUE;
      S.shadow[r][c] := INIT_VALUE;
    endfor;
  endfor;
  for i : slot_t do
    S.wb[i].valid := false;
  endfor;
  clear_op(S.p1);
  clear_op(S.p2);
  S.queue_n := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------
--
-- Every rule below is one edge. The procedures read the state before the
-- edge (O) and write the state after it (S).

procedure drain(O : state_t; slot : slot_t);
begin
  S.mem[O.wb[slot].row] := O.wb[slot].data;
  undefine S.wb[slot];
  S.wb[slot].valid := false;
end;

procedure write_back(r : row_t; line : line_t; slot : slot_t);
begin
  S.wb[slot].valid := true;
  S.wb[slot].row   := r;
  S.wb[slot].data  := line;
end;

-- Merge stage: bypass from the write buffer, else rd_q. A decrement that
-- needs a new slot yields it to an increment read issued at the same edge.
procedure merge(O : state_t; hit : boolean; issuing : boolean);
var
  source : line_t;
  merged : line_t;
  r      : row_t;
  c      : col_t;
begin
  if !O.p2.valid then return; endif;

  r := O.p2.row;
  c := O.p2.col;
  if wb_hit(O, r) then
    source := O.wb[wb_slot(O, r)].data;
  else
    source := O.p2.data;
  endif;
  assert lines_equal(source, O.shadow[r]) "merge source is not the merged row";
  merged := source;

  if O.p2.kind = REQUEST then
    assert source[c] = O.shadow[r][c] "request read misses a merged update";
    if hit then
      merged[c] := saturate_down(source[c]);
      if wb_hit(O, r) then
        S.shadow[r][c] := saturate_down(O.shadow[r][c]);
        write_back(r, merged, wb_slot(O, r));
      elsif free_slots(O) > reserved(O) + (issuing ? 1 : 0) then
        S.shadow[r][c] := saturate_down(O.shadow[r][c]);
        write_back(r, merged, first_free(O));
      endif;
    endif;
  else
    merged[c] := saturate_up(source[c]);
    S.shadow[r][c] := saturate_up(O.shadow[r][c]);
    if wb_hit(O, r) then
      write_back(r, merged, wb_slot(O, r));
    else
      write_back(r, merged, first_free(O));
    endif;
  endif;
end;

procedure read(O : state_t; kind : kind_t; r : row_t; c : col_t);
begin
  S.p1.valid := true;
  S.p1.kind  := kind;
  S.p1.row   := r;
  S.p1.col   := c;
  S.p1.data  := O.mem[r];
end;

procedure pop(O : state_t);
begin
  for i : 0..QUEUE-1 do
    if i + 1 < O.queue_n then
      S.queue[i] := O.queue[i + 1];
    else
      undefine S.queue[i];
    endif;
  endfor;
  S.queue_n := O.queue_n - 1;
end;

procedure push(r : row_t; c : col_t);
begin
  S.queue[S.queue_n].row := r;
  S.queue[S.queue_n].col := c;
  S.queue_n := S.queue_n + 1;
end;

-- Common part of every edge: merge, rd_q, and no new read.
procedure edge(O : state_t; hit : boolean; issuing : boolean);
begin
  merge(O, hit, issuing);
  S.p2 := O.p1;
  clear_op(S.p1);
end;

function hit_allowed(hit : boolean) : boolean;
begin
  return hit -> request_merging(S);
end;

function increment_allowed() : boolean;
begin
  return S.queue_n > 0 & free_slots(S) > reserved(S);
end;

function drain_allowed(slot : slot_t) : boolean;
begin
  return S.wb[slot].valid & (ROW_HOLD -> !pinned(S, S.wb[slot].row));
end;

-- request cycles
ruleset hit : boolean; r : row_t; c : col_t do
  rule "request"
    hit_allowed(hit)
  ==>
  var O : state_t;
  begin
    O := S;
    edge(O, hit, false);
    read(O, REQUEST, r, c);
  end;
endruleset;

ruleset hit : boolean; r : row_t; c : col_t; nr : row_t; nc : col_t do
  rule "request, notice"
    hit_allowed(hit) & S.queue_n < QUEUE
  ==>
  var O : state_t;
  begin
    O := S;
    edge(O, hit, false);
    read(O, REQUEST, r, c);
    push(nr, nc);
  end;
endruleset;

-- free cycles
ruleset hit : boolean do
  rule "idle"
    hit_allowed(hit)
  ==>
  var O : state_t;
  begin
    O := S;
    edge(O, hit, false);
  end;
endruleset;

ruleset hit : boolean; nr : row_t; nc : col_t do
  rule "notice"
    hit_allowed(hit) & S.queue_n < QUEUE
  ==>
  var O : state_t;
  begin
    O := S;
    edge(O, hit, false);
    push(nr, nc);
  end;
endruleset;

ruleset hit : boolean do
  rule "increment read"
    hit_allowed(hit) & increment_allowed()
  ==>
  var O : state_t;
  begin
    O := S;
    edge(O, hit, true);
    read(O, INCREMENT, O.queue[0].row, O.queue[0].col);
    pop(O);
  end;
endruleset;

ruleset hit : boolean; nr : row_t; nc : col_t do
  rule "increment read, notice"
    hit_allowed(hit) & increment_allowed()
  ==>
  var O : state_t;
  begin
    O := S;
    edge(O, hit, true);
    read(O, INCREMENT, O.queue[0].row, O.queue[0].col);
    pop(O);
    push(nr, nc);
  end;
endruleset;

ruleset hit : boolean; slot : slot_t do
  rule "drain"
    hit_allowed(hit) & drain_allowed(slot)
  ==>
  var O : state_t;
  begin
    O := S;
    drain(O, slot);
    edge(O, hit, false);
  end;
endruleset;

ruleset hit : boolean; slot : slot_t; nr : row_t; nc : col_t do
  rule "drain, notice"
    hit_allowed(hit) & drain_allowed(slot) & S.queue_n < QUEUE
  ==>
  var O : state_t;
  begin
    O := S;
    drain(O, slot);
    edge(O, hit, false);
    push(nr, nc);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one write-buffer entry per row"
  forall i : slot_t do forall j : slot_t do
    (i != j & S.wb[i].valid & S.wb[j].valid) -> S.wb[i].row != S.wb[j].row
  endforall endforall;

invariant "macro and write buffer equal the shadow"
  forall r : row_t do row_matches_shadow(S, r) endforall;

-- Without requests, every free cycle retires a merge, issues the head
-- increment or drains an entry, so pending work ends in a bounded time.
invariant "a free cycle can always move"
  (S.queue_n > 0 | exists i : slot_t do S.wb[i].valid endexists)
  -> (S.p1.valid | S.p2.valid | increment_allowed()
      | exists i : slot_t do drain_allowed(i) endexists);

-- ----------------------------------------------------------------------------
-- Reached situations
-- ----------------------------------------------------------------------------

cover "two reads of one row in flight"
  S.p1.valid & S.p2.valid & S.p1.row = S.p2.row;

cover "request merges behind an increment of its row"
  S.p1.valid & S.p2.valid & S.p1.row = S.p2.row
  & S.p1.kind = REQUEST & S.p2.kind = INCREMENT;

cover "write buffer full"
  forall i : slot_t do S.wb[i].valid endforall;

cover "drain held by a read in flight"
  exists i : slot_t do S.wb[i].valid & pinned(S, S.wb[i].row) endexists;

cover "increment waits for a slot"
  S.queue_n > 0 & free_slots(S) <= reserved(S);

cover "decrement would be dropped"
  request_merging(S) & !wb_hit(S, S.p2.row) & free_slots(S) <= reserved(S);

cover "counter saturated high"
  exists r : row_t do exists c : col_t do S.shadow[r][c] = VALUE_MAX endexists endexists;

cover "counter saturated low"
  exists r : row_t do exists c : col_t do S.shadow[r][c] = 0 endexists endexists;
