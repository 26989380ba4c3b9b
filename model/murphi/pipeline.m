-- ============================================================================
-- pipeline.m : cycle model of one reader bank's pipeline
-- ============================================================================

-- One set of a reader bank (stage 2 by default), two ways, three connections
-- that all map to the set, two write-buffer entries, two miss entries and one
-- pending update. Word 0 takes the values 0 and 1, and word 1 is a version of
-- the owner's shared word. Rule "clock" is one clock edge of the bank, with
-- the lookup port's transfer as its parameter. The other rules are the
-- directory side: it answers the bank's requests in order, sends fills,
-- updates and invalidations on the ordered channel, and keeps the memory.

-- ----------------------------------------------------------------------------
-- Sizes and fixes
-- ----------------------------------------------------------------------------
const
  CONNS        : 3;
  WAYS         : 2;
  BUF_ENTRIES  : 2;
  MISS_ENTRIES : 2;
  OUT_DEPTH    : 4;
  DCH_DEPTH    : 2;
  MAX_VERSION  : 2;

  -- requests per run, so that the search ends
  LOOKUP_BUDGET : 3;
  UPDATE_BUDGET : 2;
  INVAL_BUDGET  : 0;

  -- 1 selects the design of the specification, 0 the plan as first drawn
  FORWARD_FIX  : 1;   -- L2 compares with L3 to L5, youngest match wins
  RESERVE_FIX  : 1;   -- a victim's way is reserved until its fill
  UPD_DONE_FIX : 1;   -- only a buffer entry completes an update
  CANCEL_FIX   : 1;   -- a drop or fill of a way cancels its pending update
  UPD_FLAG_FIX : 1;   -- only an update flagged for a waiting bank waits
  HOLD_FIX     : 1;   -- a pending update that waits for its read holds the slot

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  Conn    : scalarset(CONNS);
  Way     : 0..WAYS-1;
  BufIdx  : 0..BUF_ENTRIES-1;
  MissIdx : 0..MISS_ENTRIES-1;
  Word0   : 0..1;
  Version : 0..MAX_VERSION;
  Rank    : 0..7;
  Count   : 0..8;

  Opcode  : enum { OP_READ, OP_WRITE, OP_EVICT };
  Kind    : enum { K_LOOKUP, K_FILL, K_INVAL };
  Source  : enum { S_NONE, S_READ, S_SNOOP, S_KNOWN };

  Context : record
    w0 : Word0;
    w1 : Version;
  end;

  TagField : record
    valid : boolean;
    conn  : Conn;
  end;
  TagWord : array [Way] of TagField;

  OutKind : enum { O_MISS, O_EVICT, O_DIRTY, O_INVAL_ACK };
  OutEntry : record
    kind         : OutKind;
    conn         : Conn;
    way          : Way;
    victim_valid : boolean;
    victim       : Conn;
    dirty        : boolean;
    held         : boolean;
    wb           : boolean;
    wb_conn      : Conn;
    wb_w0        : Word0;
  end;

  -- one pipeline register; fields past "tags" are set at L2
  Op : record
    valid      : boolean;
    kind       : Kind;
    opcode     : Opcode;
    conn       : Conn;
    wdata      : Word0;
    replay     : boolean;
    entry      : MissIdx;
    fill       : Context;
    tags       : TagWord;
    l2         : boolean;
    way        : Way;
    carries    : boolean;
    source     : Source;
    captured   : boolean;
    data       : Context;
    override   : boolean;
    override_w : Version;
    tag_write  : boolean;
    new_tags   : TagWord;
    cancel     : boolean;
    insert     : boolean;
    respond    : boolean;
    hit        : boolean;
    has_out    : boolean;
    out        : OutEntry;
    -- checker fields
    checked    : boolean;
    expect_w0  : Word0;
    min_w1     : Version;
    rank       : Rank;
  end;

  BufEntry : record
    valid : boolean;
    way   : Way;
    data  : Context;
  end;

  EntryState : enum { E_WAIT_FILL, E_FILLING, E_REPLAY, E_CHAINED };
  MissEntry : record
    valid     : boolean;
    conn      : Conn;
    opcode    : Opcode;
    wdata     : Word0;
    head      : boolean;
    state     : EntryState;
    way       : Way;
    has_next  : boolean;
    next      : MissIdx;
    shared_v  : boolean;
    shared_w  : Version;
    expect_w0 : Word0;
    rank      : Rank;
  end;

  MsgKind : enum { M_FILL, M_UPD, M_INVAL };
  Msg : record
    kind : MsgKind;
    conn : Conn;
    way  : Way;
    data : Context;
    flag : boolean;
  end;

  DirState : enum { D_ABSENT, D_PRESENT, D_WAITING };
  Slot     : enum { SLOT_LOOKUP, SLOT_INTERNAL, SLOT_EMPTY };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- bank
  stage      : array [0..5] of Op;
  tag_macro  : TagWord;
  data_macro : array [Way] of Context;
  dirty      : array [Way] of boolean;
  buffer     : array [BufIdx] of BufEntry;
  pend_valid : boolean;
  pend_way   : Way;
  pend_w     : Version;
  rmw_valid  : boolean;
  rmw_way    : Way;
  rmw_w0     : Word0;
  miss       : array [MissIdx] of MissEntry;
  job_active : boolean;
  job_next   : MissIdx;
  rotate     : Way;
  next_slot  : Slot;
  out_count  : 0..OUT_DEPTH;
  out_queue  : array [0..OUT_DEPTH-1] of OutEntry;

  -- directory side and memory
  dch_count  : 0..DCH_DEPTH;
  dch        : array [0..DCH_DEPTH-1] of Msg;
  dir_state  : array [Conn] of DirState;
  dir_way    : array [Conn] of Way;
  memory     : array [Conn] of Word0;
  shared     : array [Conn] of Version;

  -- checker
  golden_w0   : array [Conn] of Word0;
  seen_w1     : array [Conn] of Version;
  last_w1     : array [Conn] of Version;
  outstanding : array [Conn] of Count;
  lookups_left : 0..LOOKUP_BUDGET;
  updates_left : 0..UPDATE_BUDGET;
  invals_left  : 0..INVAL_BUDGET;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function reserved(w : Way) : boolean;
begin
  if RESERVE_FIX = 0 then
    return false;
  end;
  return exists m : MissIdx do
    miss[m].valid & miss[m].head & miss[m].way = w &
    (miss[m].state = E_WAIT_FILL | miss[m].state = E_FILLING)
  end;
end;

function buffer_match(w : Way) : boolean;
begin
  return exists b : BufIdx do buffer[b].valid & buffer[b].way = w end;
end;

function buffer_free() : Count;
var n : Count;
begin
  n := 0;
  for b : BufIdx do
    if !buffer[b].valid then n := n + 1; end;
  end;
  return n;
end;

function miss_free() : Count;
var n : Count;
begin
  n := 0;
  for m : MissIdx do
    if !miss[m].valid then n := n + 1; end;
  end;
  return n;
end;

function may_insert(o : Op) : boolean;
begin
  return o.valid & (o.kind = K_FILL | (o.kind = K_LOOKUP & o.opcode = OP_WRITE));
end;

procedure clear_op(var o : Op);
begin
  undefine o;
  o.valid := false;
end;

-- Insert a whole entry, merging with an entry of the same way
procedure buffer_insert(w : Way; d : Context);
var done : boolean;
begin
  done := false;
  for b : BufIdx do
    if !done & buffer[b].valid & buffer[b].way = w then
      buffer[b].data := d;
      done := true;
    end;
  end;
  for b : BufIdx do
    if !done & !buffer[b].valid then
      buffer[b].valid := true;
      buffer[b].way := w;
      buffer[b].data := d;
      done := true;
    end;
  end;
  assert done "write buffer overflow";
end;

procedure cancel_pending(w : Way);
begin
  if CANCEL_FIX = 1 & pend_valid & pend_way = w then
    pend_valid := false;
    undefine pend_way;
    undefine pend_w;
    rmw_valid := false;
    undefine rmw_way;
    undefine rmw_w0;
  end;
end;

-- Youngest match of older operations, else the buffer or the macro at L3
procedure choose_source(var o : Op; w : Way);
begin
  o.way := w;
  o.carries := true;
  o.captured := false;
  if FORWARD_FIX = 1 &
     ((stage[2].valid & stage[2].carries & stage[2].way = w) |
      (stage[3].valid & stage[3].carries & stage[3].way = w) |
      (stage[4].valid & stage[4].carries & stage[4].way = w)) then
    o.source := S_SNOOP;
    o.data.w0 := 0;
    o.data.w1 := 0;
  else
    -- the buffer or the macro, decided at L3
    o.source := S_READ;
    o.data.w0 := 0;
    o.data.w1 := 0;
  end;
  o.override := false;
  o.override_w := 0;
end;

-- Take the result of the operation that finished L5 in the last cycle
procedure snoop(var o : Op; done : Op);
begin
  if o.valid & o.l2 & o.source = S_SNOOP & done.valid & done.carries &
     done.way = o.way then
    o.data := done.data;
    o.captured := true;
  end;
end;

procedure push_out(e : OutEntry);
begin
  assert out_count < OUT_DEPTH "out queue overflow";
  out_queue[out_count] := e;
  out_count := out_count + 1;
end;

procedure push_dch(m : Msg);
begin
  dch[dch_count] := m;
  dch_count := dch_count + 1;
end;

procedure pop_dch();
begin
  for i : 0..DCH_DEPTH-2 do
    dch[i] := dch[i+1];
  end;
  undefine dch[DCH_DEPTH-1];
  dch_count := dch_count - 1;
end;

procedure new_out(var e : OutEntry; k : OutKind; c : Conn);
begin
  undefine e;
  e.kind := k;
  e.conn := c;
  e.victim_valid := false;
  e.dirty := false;
  e.held := false;
  e.wb := false;
end;

-- Response to one connection leaves; later requests of it move up one place
procedure retire(c : Conn; r : Rank);
begin
  assert r = 0 "response out of request order";
  for s : 0..4 do
    if stage[s].valid & stage[s].kind = K_LOOKUP & stage[s].conn = c &
       stage[s].rank > 0 then
      stage[s].rank := stage[s].rank - 1;
    end;
  end;
  for m : MissIdx do
    if miss[m].valid & miss[m].conn = c & miss[m].rank > 0 then
      miss[m].rank := miss[m].rank - 1;
    end;
  end;
  outstanding[c] := outstanding[c] - 1;
end;

-- ----------------------------------------------------------------------------
-- L2: tag compare, way select, miss table and forwarding
-- ----------------------------------------------------------------------------
procedure stage_l2(var o : Op);
var t : TagWord;
var hit : boolean;
var w : Way;
var v : Way;
var found : boolean;
var pending : boolean;
var m : MissIdx;
var e : OutEntry;
begin
  -- tag word, taken from a tag write one stage ahead
  t := o.tags;
  if stage[2].valid & stage[2].tag_write then
    t := stage[2].new_tags;
  end;
  o.l2 := true;
  o.carries := false;
  o.source := S_NONE;
  o.captured := false;
  o.override := false;
  o.override_w := 0;
  o.tag_write := false;
  o.cancel := false;
  o.new_tags := t;
  o.insert := false;
  o.respond := false;
  o.hit := false;
  o.has_out := false;
  o.data.w0 := 0;
  o.data.w1 := 0;
  o.way := 0;

  if o.kind = K_FILL then
    m := o.entry;
    assert miss[m].valid & miss[m].head & miss[m].conn = o.conn &
           miss[m].state = E_FILLING "fill without a waiting entry";
    w := miss[m].way;
    o.way := w;
    o.carries := true;
    o.source := S_KNOWN;
    o.data := o.fill;
    if miss[m].shared_v then
      o.override := true;
      o.override_w := miss[m].shared_w;
    end;
    o.new_tags[w].valid := true;
    o.new_tags[w].conn := o.conn;
    o.tag_write := true;
    o.insert := true;
    dirty[w] := false;
    cancel_pending(w);
    miss[m].state := E_REPLAY;
    return;
  end;

  -- hit on a way that no fill has reserved
  hit := false;
  for x : Way do
    if t[x].valid & t[x].conn = o.conn & !reserved(x) then
      hit := true;
      w := x;
    end;
  end;

  if o.kind = K_INVAL then
    new_out(e, O_INVAL_ACK, o.conn);
    if hit then
      e.held := true;
      e.dirty := dirty[w];
      if dirty[w] then
        choose_source(o, w);
        e.wb := true;
        e.wb_conn := o.conn;
      end;
      o.new_tags[w].valid := false;
      o.tag_write := true;
      dirty[w] := false;
      o.way := w;
      o.cancel := true;
    end;
    o.has_out := true;
    o.out := e;
    return;
  end;

  -- a request to a connection with entries waits behind them
  pending := !o.replay &
             exists x : MissIdx do miss[x].valid & miss[x].conn = o.conn end;

  if pending then
    found := false;
    for x : MissIdx do
      if !found & !miss[x].valid then
        found := true;
        m := x;
      end;
    end;
    assert found "miss table overflow";
    for x : MissIdx do
      if miss[x].valid & miss[x].conn = o.conn & !miss[x].has_next then
        miss[x].has_next := true;
        miss[x].next := m;
      end;
    end;
    undefine miss[m];
    miss[m].valid := true;
    miss[m].conn := o.conn;
    miss[m].opcode := o.opcode;
    if o.opcode = OP_WRITE then miss[m].wdata := o.wdata; end;
    miss[m].head := false;
    miss[m].state := E_CHAINED;
    miss[m].has_next := false;
    miss[m].shared_v := false;
    miss[m].expect_w0 := o.expect_w0;
    miss[m].rank := o.rank;
    clear_op(o);
    return;
  end;

  if hit then
    o.hit := !o.replay;
    o.respond := true;
    o.min_w1 := seen_w1[o.conn];
    o.checked := true;
    choose_source(o, w);
    if o.opcode = OP_WRITE then
      o.insert := true;
      if !dirty[w] then
        new_out(e, O_DIRTY, o.conn);
        o.has_out := true;
        o.out := e;
      end;
      dirty[w] := true;
    elsif o.opcode = OP_EVICT then
      new_out(e, O_EVICT, o.conn);
      e.dirty := dirty[w];
      if dirty[w] then
        e.wb := true;
        e.wb_conn := o.conn;
      end;
      o.has_out := true;
      o.out := e;
      o.new_tags[w].valid := false;
      o.tag_write := true;
      dirty[w] := false;
      o.cancel := true;
    end;
    return;
  end;

  if o.opcode = OP_EVICT then
    -- neither held nor pending: zero data, nothing to the directory
    o.respond := true;
    o.checked := false;
    return;
  end;

  -- first miss: an invalid way first, then round robin, both from rotate
  found := false;
  for i : Way do
    v := (rotate + i) % WAYS;
    if !found & !t[v].valid & !reserved(v) then
      found := true;
      w := v;
    end;
  end;
  for i : Way do
    v := (rotate + i) % WAYS;
    if !found & !reserved(v) then
      found := true;
      w := v;
    end;
  end;
  assert found "no way to reserve";
  rotate := (rotate + 1) % WAYS;

  found := false;
  for x : MissIdx do
    if !found & !miss[x].valid then
      found := true;
      m := x;
    end;
  end;
  assert found "miss table overflow";
  undefine miss[m];
  miss[m].valid := true;
  miss[m].conn := o.conn;
  miss[m].opcode := o.opcode;
  if o.opcode = OP_WRITE then miss[m].wdata := o.wdata; end;
  miss[m].head := true;
  miss[m].state := E_WAIT_FILL;
  miss[m].way := w;
  miss[m].has_next := false;
  miss[m].shared_v := false;
  miss[m].expect_w0 := o.expect_w0;
  miss[m].rank := o.rank;

  new_out(e, O_MISS, o.conn);
  e.way := w;
  if t[w].valid then
    e.victim_valid := true;
    e.victim := t[w].conn;
    e.dirty := dirty[w];
    if dirty[w] then
      -- the victim's data travels with this operation to the write-back
      choose_source(o, w);
      e.wb := true;
      e.wb_conn := t[w].conn;
    end;
  end;
  dirty[w] := false;
  o.way := w;
  o.cancel := true;
  o.has_out := true;
  o.out := e;
  o.respond := false;
end;

-- ----------------------------------------------------------------------------
-- L5: correction, merge, response, buffer entry, write-back and request
-- ----------------------------------------------------------------------------
procedure stage_l5(var o : Op);
var d : Context;
begin
  if !o.valid then
    return;
  end;
  snoop(o, stage[5]);
  if o.source = S_SNOOP then
    assert o.captured "forwarded operation never saw its source";
  end;
  if !o.carries then
    -- a miss without a victim read, or an evict of nothing
    if o.has_out then
      push_out(o.out);
    end;
    if o.kind = K_LOOKUP & o.respond then
      retire(o.conn, o.rank);
    end;
    return;
  end;
  d := o.data;
  if o.override then
    d.w1 := o.override_w;
  end;
  if o.kind = K_LOOKUP & o.opcode = OP_WRITE & o.respond then
    d.w0 := o.wdata;
  end;
  o.data := d;

  if o.insert then
    buffer_insert(o.way, d);
  end;

  if o.has_out then
    if o.out.wb then
      o.out.wb_w0 := d.w0;
    end;
    push_out(o.out);
  end;

  if o.kind = K_LOOKUP & o.respond then
    if o.checked then
      assert d.w0 = o.expect_w0 "read returned an older word 0";
      assert d.w1 >= o.min_w1 "read missed a delivered update";
      assert d.w1 >= last_w1[o.conn] "shared word went backwards";
      last_w1[o.conn] := d.w1;
    end;
    retire(o.conn, o.rank);
  end;
end;

-- ----------------------------------------------------------------------------
-- Directory-side update, arriving at the bank
-- ----------------------------------------------------------------------------
procedure handle_update(var taken : boolean);
var c : Conn;
var w : Way;
var v : Version;
var in_buffer : boolean;
var waiting : boolean;
begin
  taken := false;
  c := dch[0].conn;
  w := dch[0].way;
  v := dch[0].data.w1;

  -- a waiting connection keeps a flagged word, and any word once its FILL
  -- has left the channel
  waiting := false;
  for m : MissIdx do
    if miss[m].valid & miss[m].head & miss[m].conn = c &
       (miss[m].state = E_FILLING |
        ((dch[0].flag | UPD_FLAG_FIX = 0) & miss[m].state = E_WAIT_FILL)) then
      miss[m].shared_v := true;
      miss[m].shared_w := v;
      waiting := true;
    end;
  end;
  if waiting | reserved(w) then
    taken := true;
    return;
  end;

  in_buffer := buffer_match(w);
  if !in_buffer & !(UPD_DONE_FIX = 0 &
     exists s : 2..5 do stage[s].valid & stage[s].l2 & stage[s].carries &
                        stage[s].way = w end) &
     pend_valid & pend_way != w then
    return;
  end;

  taken := true;
  for s : 2..5 do
    if stage[s].valid & stage[s].l2 & stage[s].carries & stage[s].way = w then
      stage[s].data.w1 := v;
      stage[s].override := true;
      stage[s].override_w := v;
    end;
  end;
  for b : BufIdx do
    if buffer[b].valid & buffer[b].way = w then
      buffer[b].data.w1 := v;
    end;
  end;
  if in_buffer then
    return;
  end;
  if UPD_DONE_FIX = 0 &
     exists s : 2..5 do stage[s].valid & stage[s].l2 & stage[s].carries &
                        stage[s].way = w end then
    return;
  end;
  pend_valid := true;
  pend_way := w;
  pend_w := v;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
procedure initialise();
begin
  for s : 0..5 do
    clear_op(stage[s]);
  end;
  for w : Way do
    tag_macro[w].valid := false;
    undefine tag_macro[w].conn;
    data_macro[w].w0 := 0;
    data_macro[w].w1 := 0;
    dirty[w] := false;
  end;
  for b : BufIdx do
    undefine buffer[b];
    buffer[b].valid := false;
  end;
  pend_valid := false;
  undefine pend_way;
  undefine pend_w;
  rmw_valid := false;
  undefine rmw_way;
  undefine rmw_w0;
  for m : MissIdx do
    undefine miss[m];
    miss[m].valid := false;
  end;
  job_active := false;
  undefine job_next;
  rotate := 0;
  next_slot := SLOT_LOOKUP;
  out_count := 0;
  undefine out_queue;
  dch_count := 0;
  undefine dch;
  lookups_left := LOOKUP_BUDGET;
  updates_left := UPDATE_BUDGET;
  invals_left := INVAL_BUDGET;
  for c : Conn do
    dir_state[c] := D_ABSENT;
    undefine dir_way[c];
    memory[c] := 0;
    shared[c] := 0;
    golden_w0[c] := 0;
    seen_w1[c] := 0;
    last_w1[c] := 0;
    outstanding[c] := 0;
  end;
end;

startstate "reset sweep done"
begin
  initialise();
end;

-- A run that has used its lookups and drained starts again, so that the end
-- of a run is not taken for a deadlock
rule "run ends and starts again"
  lookups_left = 0 & dch_count = 0 & out_count = 0 & !pend_valid & !rmw_valid &
  (forall s : 0..4 do !stage[s].valid end) &
  (forall m : MissIdx do !miss[m].valid end) &
  (forall b : BufIdx do !buffer[b].valid end)
==>
begin
  initialise();
end;

-- ----------------------------------------------------------------------------
-- One clock edge of the bank
-- ----------------------------------------------------------------------------
procedure clock_edge(lookup : boolean);
var done5 : Op;
var from_buffer : boolean;
var buffer_data : Context;
var read_way : Way;
var reading : boolean;
var drained : array [Way] of boolean;
var o : Op;
var taken : boolean;
var writes : Count;
var inflight : Count;
var allocs : Count;
var internal_ready : boolean;
var m : MissIdx;
var found : boolean;
var upd_ok : boolean;
var merged : Context;
begin
  -- L3 takes a buffer entry of its way, else reads the macro
  from_buffer := false;
  if stage[2].valid & stage[2].source = S_READ then
    for b : BufIdx do
      if buffer[b].valid & buffer[b].way = stage[2].way then
        from_buffer := true;
        buffer_data := buffer[b].data;
      end;
    end;
  end;
  reading := stage[2].valid & stage[2].source = S_READ & !from_buffer;
  if reading then
    read_way := stage[2].way;
  else
    undefine read_way;
  end;

  -- each macro that L3 does not read takes one buffer entry
  for w : Way do
    drained[w] := false;
  end;
  for b : BufIdx do
    if buffer[b].valid & !drained[buffer[b].way] &
       !(reading & buffer[b].way = read_way) &
       !(rmw_valid & buffer[b].way = rmw_way) then
      drained[buffer[b].way] := true;
      data_macro[buffer[b].way] := buffer[b].data;
      undefine buffer[b];
      buffer[b].valid := false;
    end;
  end;

  -- L5 of the operation in L4; stage[5] still holds last cycle's result
  done5 := stage[4];
  stage_l5(done5);

  -- L4 and L3 capture a forwarded result
  snoop(stage[3], stage[5]);
  snoop(stage[2], stage[5]);

  -- L3 takes the pending update of its way, and a drop cancels it; a fill
  -- cancelled it at L2
  if stage[2].valid & stage[2].carries & stage[2].kind != K_FILL &
     pend_valid & pend_way = stage[2].way then
    stage[2].override := true;
    stage[2].override_w := pend_w;
  end;
  if stage[2].valid & stage[2].cancel then
    cancel_pending(stage[2].way);
  end;

  -- L3 macro read of the selected way, written before this edge if at all
  if reading then
    stage[2].data := data_macro[read_way];
  elsif from_buffer then
    stage[2].source := S_KNOWN;
    stage[2].data := buffer_data;
  end;
  -- L3 tag write; the slot that would read at this edge is kept empty
  if stage[2].valid & stage[2].tag_write then
    assert !stage[0].valid "tag read against tag write";
    tag_macro := stage[2].new_tags;
  end;

  -- L2
  o := stage[1];
  if o.valid then
    stage_l2(o);
  end;
  if o.valid then
    -- fields that no later stage reads are dropped
    undefine o.tags;
    undefine o.fill;
    undefine o.entry;
    if !o.tag_write then undefine o.new_tags; end;
    if !o.has_out then undefine o.out; end;
    if !o.override then undefine o.override_w; end;
    if o.source = S_SNOOP | o.source = S_NONE then undefine o.data; end;
    if !o.carries & !o.cancel then undefine o.way; end;
  end;

  -- shift
  -- only what a later snoop reads stays in L5
  clear_op(stage[5]);
  if done5.valid & done5.carries then
    stage[5].valid := true;
    stage[5].kind := K_FILL;
    stage[5].l2 := true;
    stage[5].carries := true;
    stage[5].way := done5.way;
    stage[5].data := done5.data;
    stage[5].tag_write := false;
    stage[5].cancel := false;
  end;
  stage[4] := stage[3];
  stage[3] := stage[2];
  if stage[3].valid then
    stage[3].cancel := false;
  end;
  if stage[3].valid & stage[3].tag_write then
    stage[3].tag_write := false;
    undefine stage[3].new_tags;
  end;
  stage[2] := o;
  stage[1] := stage[0];
  if stage[1].valid then
    stage[1].tags := tag_macro;
  end;
  clear_op(stage[0]);

  -- pending update: finish the read-modify-write, or start one
  if rmw_valid then
    if pend_valid & pend_way = rmw_way then
      found := false;
      for b : BufIdx do
        if buffer[b].valid & buffer[b].way = rmw_way then
          buffer[b].data.w1 := pend_w;
          found := true;
        end;
      end;
      if !found then
        merged.w0 := rmw_w0;
        merged.w1 := pend_w;
        buffer_insert(rmw_way, merged);
      end;
      pend_valid := false;
      undefine pend_way;
      undefine pend_w;
    end;
    rmw_valid := false;
    undefine rmw_way;
    undefine rmw_w0;
  elsif pend_valid then
    if buffer_match(pend_way) then
      for b : BufIdx do
        if buffer[b].valid & buffer[b].way = pend_way then
          buffer[b].data.w1 := pend_w;
        end;
      end;
      pend_valid := false;
      undefine pend_way;
      undefine pend_w;
    else
      -- room for it and for the operation entering L0 in this cycle
      writes := 0;
      for s : 1..4 do
        if may_insert(stage[s]) then writes := writes + 1; end;
      end;
      if !(reading & read_way = pend_way) & !drained[pend_way] &
         buffer_free() >= writes + 2 then
        rmw_valid := true;
        rmw_way := pend_way;
        rmw_w0 := data_macro[pend_way].w0;
      end;
    end;
  end;

  -- directory-side channel: updates beside the pipeline
  if dch_count > 0 & dch[0].kind = M_UPD then
    handle_update(upd_ok);
    if upd_ok then
      if dch[0].data.w1 > seen_w1[dch[0].conn] then
        seen_w1[dch[0].conn] := dch[0].data.w1;
      end;
      pop_dch();
    end;
  end;

  -- L0: the slot was promised last cycle
  if next_slot = SLOT_LOOKUP & lookup then
    -- the lookup port's transfer is loaded by the rule
    clear_op(stage[0]);
  elsif next_slot = SLOT_INTERNAL then
    if job_active then
      if miss[job_next].head -> miss[job_next].state = E_REPLAY then
        m := job_next;
        clear_op(stage[0]);
        stage[0].valid := true;
        stage[0].kind := K_LOOKUP;
        stage[0].opcode := miss[m].opcode;
        stage[0].conn := miss[m].conn;
        if miss[m].opcode = OP_WRITE then stage[0].wdata := miss[m].wdata; end;
        stage[0].replay := true;
        stage[0].l2 := false;
        stage[0].carries := false;
        stage[0].tag_write := false;
        stage[0].cancel := false;
        stage[0].expect_w0 := miss[m].expect_w0;
        stage[0].rank := miss[m].rank;
        if miss[m].has_next then
          job_next := miss[m].next;
        else
          job_active := false;
          undefine job_next;
        end;
        undefine miss[m];
        miss[m].valid := false;
      end;
    elsif dch_count > 0 & dch[0].kind != M_UPD then
      clear_op(stage[0]);
      stage[0].valid := true;
      stage[0].conn := dch[0].conn;
      stage[0].replay := false;
      stage[0].l2 := false;
      stage[0].carries := false;
      stage[0].tag_write := false;
      stage[0].cancel := false;
      if dch[0].kind = M_FILL then
        stage[0].kind := K_FILL;
        found := false;
        for x : MissIdx do
          if miss[x].valid & miss[x].head & miss[x].conn = dch[0].conn &
             miss[x].state = E_WAIT_FILL then
            found := true;
            m := x;
          end;
        end;
        assert found "FILL for a connection that is not waiting";
        miss[m].state := E_FILLING;
        stage[0].entry := m;
        stage[0].fill := dch[0].data;
        if dch[0].data.w1 > seen_w1[dch[0].conn] then
          seen_w1[dch[0].conn] := dch[0].data.w1;
        end;
        job_active := true;
        job_next := m;
      else
        stage[0].kind := K_INVAL;
        stage[0].way := dch[0].way;
      end;
      pop_dch();
    end;
  end;

end;

procedure promise();
var writes : Count;
var inflight : Count;
var allocs : Count;
var internal_ready : boolean;
var hold : boolean;
begin
  -- promise the next slot
  writes := 0;
  inflight := 0;
  for s : 0..4 do
    if may_insert(stage[s]) then writes := writes + 1; end;
    if stage[s].valid then inflight := inflight + 1; end;
  end;
  if rmw_valid then writes := writes + 1; end;
  allocs := 0;
  for s : 0..1 do
    if stage[s].valid & stage[s].kind = K_LOOKUP then allocs := allocs + 1; end;
  end;
  -- the one pending entry stands for the bank's table: while it still waits
  -- for its update read, lookups and replays are held, messages are not
  hold := HOLD_FIX = 1 & pend_valid & !rmw_valid & !buffer_match(pend_way);
  internal_ready := (job_active & !hold &
                     (miss[job_next].head -> miss[job_next].state = E_REPLAY)) |
                    (!job_active & dch_count > 0 & dch[0].kind != M_UPD);
  if stage[1].valid & (stage[1].kind != K_LOOKUP | stage[1].opcode = OP_EVICT) then
    -- the tag write of the operation in L1 takes the next read slot
    next_slot := SLOT_EMPTY;
  elsif buffer_free() < writes + 1 | OUT_DEPTH - out_count < inflight + 1 then
    next_slot := SLOT_EMPTY;
  elsif internal_ready then
    -- a replay frees its own entry, and fills and invalidations take none
    next_slot := SLOT_INTERNAL;
  elsif miss_free() < allocs + 1 | hold then
    next_slot := SLOT_EMPTY;
  else
    next_slot := SLOT_LOOKUP;
  end;
end;

ruleset c : Conn; opcode : Opcode; wdata : Word0 do
rule "clock with a lookup"
  next_slot = SLOT_LOOKUP & lookups_left > 0 & (opcode != OP_WRITE -> wdata = 0)
==>
begin
  clock_edge(true);
  lookups_left := lookups_left - 1;
  stage[0].valid := true;
  stage[0].kind := K_LOOKUP;
  stage[0].opcode := opcode;
  stage[0].conn := c;
  if opcode = OP_WRITE then
    stage[0].wdata := wdata;
    golden_w0[c] := wdata;
  end;
  stage[0].replay := false;
  stage[0].l2 := false;
  stage[0].carries := false;
  stage[0].tag_write := false;
  stage[0].cancel := false;
  stage[0].expect_w0 := golden_w0[c];
  stage[0].rank := outstanding[c];
  outstanding[c] := outstanding[c] + 1;
  promise();
end;
end;

rule "clock without a lookup"
  true
==>
begin
  clock_edge(false);
  promise();
end;

-- ----------------------------------------------------------------------------
-- Directory side
-- ----------------------------------------------------------------------------
rule "directory takes a request"
  out_count > 0
==>
var e : OutEntry;
begin
  e := out_queue[0];
  for i : 0..OUT_DEPTH-2 do
    out_queue[i] := out_queue[i+1];
  end;
  undefine out_queue[OUT_DEPTH-1];
  out_count := out_count - 1;

  if e.wb then
    memory[e.wb_conn] := e.wb_w0;
  end;
  switch e.kind
  case O_MISS:
    assert dir_state[e.conn] = D_ABSENT "MISS for a connection the bank holds";
    -- an invalidation of the victim may be on its way to the bank
    if e.victim_valid & dir_state[e.victim] = D_PRESENT then
      dir_state[e.victim] := D_ABSENT;
      undefine dir_way[e.victim];
    end;
    dir_state[e.conn] := D_WAITING;
    dir_way[e.conn] := e.way;
  case O_EVICT:
    if dir_state[e.conn] = D_PRESENT then
      dir_state[e.conn] := D_ABSENT;
      undefine dir_way[e.conn];
    end;
  case O_DIRTY:
  case O_INVAL_ACK:
  end;
end;

ruleset c : Conn do
rule "directory sends FILL"
  dir_state[c] = D_WAITING & dch_count < DCH_DEPTH
==>
var m : Msg;
begin
  m.kind := M_FILL;
  m.conn := c;
  m.way := dir_way[c];
  m.data.w0 := memory[c];
  m.data.w1 := shared[c];
  m.flag := false;
  push_dch(m);
  dir_state[c] := D_PRESENT;
end;

rule "owner writes the shared word"
  shared[c] < MAX_VERSION & updates_left > 0 &
  (dir_state[c] != D_ABSENT -> dch_count < DCH_DEPTH)
==>
var m : Msg;
begin
  updates_left := updates_left - 1;
  shared[c] := shared[c] + 1;
  if dir_state[c] != D_ABSENT then
    m.kind := M_UPD;
    m.conn := c;
    m.way := dir_way[c];
    m.data.w0 := 0;
    m.data.w1 := shared[c];
    m.flag := dir_state[c] = D_WAITING;
    push_dch(m);
  end;
end;

rule "directory invalidates"
  dir_state[c] = D_PRESENT & invals_left > 0 & dch_count < DCH_DEPTH
==>
var m : Msg;
begin
  invals_left := invals_left - 1;
  m.kind := M_INVAL;
  m.conn := c;
  m.way := dir_way[c];
  m.data.w0 := 0;
  m.data.w1 := 0;
  m.flag := false;
  push_dch(m);
  dir_state[c] := D_ABSENT;
  undefine dir_way[c];
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one buffer entry per way"
  forall a : BufIdx do forall b : BufIdx do
    (a != b & buffer[a].valid & buffer[b].valid) -> buffer[a].way != buffer[b].way
  end end;

-- the tag word as the next lookup sees it, a write at L3 included
function tag_seen(w : Way) : TagField;
begin
  if stage[2].valid & stage[2].tag_write then
    return stage[2].new_tags[w];
  end;
  return tag_macro[w];
end;

function same_held(a : Way; b : Way) : boolean;
var x : TagField;
var y : TagField;
begin
  x := tag_seen(a);
  y := tag_seen(b);
  return x.valid & y.valid & !reserved(a) & !reserved(b) & x.conn = y.conn;
end;

invariant "one held way per connection"
  forall a : Way do forall b : Way do
    a != b -> !same_held(a, b)
  end end;
