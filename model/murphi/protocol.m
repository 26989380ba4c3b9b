-- ============================================================================
-- protocol.m : message-level model of the coherence protocol
-- ============================================================================

-- Bank 0 is the owner of the shared word (stage 1) and bank 1 a reader
-- (stage 2). Both connections map to one set. Each bank has one way and one
-- miss entry, the directory has DIR_WAYS ways and one tracker entry per
-- connection, and memory serves the east FIFO in order while fill beats
-- return in any order. A version number stands for each stage's context.

-- ----------------------------------------------------------------------------
-- Sizes and fixes
-- ----------------------------------------------------------------------------
-- CONN_INVAL 1 adds invalidation commands. The run then finishes within five
-- minutes only with MAX_VERSION 1, MSG_DEPTH 3 and WB_SLOTS 2.
const
  BANKS        : 2;
  CONNS        : 2;
  CONN_INVAL   : 0;
  DIR_WAYS     : 1;
  MAX_VERSION  : 2;
  READER_WRITES: 1;
  REQ_DEPTH    : 3;
  MSG_DEPTH    : 2;
  WB_SLOTS     : 1;
  EAST_DEPTH   : 4;
  OWNER        : 0;

  -- 1 selects the protocol of the specification, 0 the plan as first drawn
  REJOIN_FIX   : 1;
  UPD_FLAG_FIX : 1;
  REFRESH_FIX  : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  Bank    : 0..BANKS-1;
  Conn    : scalarset(CONNS);
  Version : 0..MAX_VERSION;
  WayIdx  : 0..DIR_WAYS-1;

  ReqKind : enum { R_MISS, R_EVICT, R_DIRTY, R_REFRESH_ACK, R_INVAL_ACK, R_UPDATE };
  Req : record
    kind         : ReqKind;
    conn         : Conn;
    victim_valid : boolean;
    victim       : Conn;
    dirty        : boolean;
    held         : boolean;
    word         : Version;
  end;
  ReqQueue : record
    count : 0..REQ_DEPTH;
    slot  : array [0..REQ_DEPTH-1] of Req;
  end;

  MsgKind : enum { M_FILL, M_UPD, M_INVAL, M_REFRESH };
  Msg : record
    kind    : MsgKind;
    conn    : Conn;
    waiting : boolean;
    own     : Version;
    shared  : Version;
  end;
  MsgQueue : record
    count : 0..MSG_DEPTH;
    slot  : array [0..MSG_DEPTH-1] of Msg;
  end;

  EastKind : enum { E_FILL, E_WRITEBACK };
  East : record
    kind    : EastKind;
    conn    : Conn;
    bank    : Bank;
    version : Version;
  end;
  EastQueue : record
    count : 0..EAST_DEPTH;
    slot  : array [0..EAST_DEPTH-1] of East;
  end;

  Line : record
    held   : boolean;
    conn   : Conn;
    dirty  : boolean;
    own    : Version;
    shared : Version;
  end;

  Miss : record
    busy        : boolean;
    conn        : Conn;
    has_read    : boolean;
    read_expect : Version;
    has_write   : boolean;
    write_word  : Version;
    has_upd     : boolean;
    upd_word    : Version;
  end;

  TrackState : enum { T_NOWAY, T_MEMORY, T_BEAT, T_REFRESH, T_FILL };
  Tracker : record
    busy        : boolean;
    state       : TrackState;
    mask        : array [Bank] of boolean;
    dropped     : boolean;
    in_flight   : boolean;
    flight_data : array [Bank] of Version;
    staging     : array [Bank] of Version;
  end;

  DirWay : record
    valid    : boolean;
    conn     : Conn;
    presence : array [Bank] of boolean;
  end;

  Evictor : record
    busy : boolean;
    conn : Conn;
    due  : array [Bank] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  line     : array [Bank] of Line;
  miss     : array [Bank] of Miss;
  req      : array [Bank] of ReqQueue;
  msg      : array [Bank] of MsgQueue;
  east     : EastQueue;
  memory   : array [Conn] of array [Bank] of Version;
  way      : array [WayIdx] of DirWay;
  tracker  : array [Conn] of Tracker;
  evictor  : Evictor;

  -- ghost state for the data checks
  latest   : array [Conn] of array [Bank] of Version;
  seen     : array [Conn] of Version;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------
-- The owner writes each connection twice at most, a reader once.
function may_write(b : Bank; c : Conn) : boolean;
begin
  if b = OWNER then
    return latest[c][b] < MAX_VERSION;
  endif;
  return latest[c][b] < READER_WRITES;
end;

function req_room(b : Bank; n : 0..REQ_DEPTH) : boolean;
begin
  return req[b].count + n <= REQ_DEPTH;
end;

function msg_room(n : 0..MSG_DEPTH) : boolean;
begin
  return forall b : Bank do msg[b].count + n <= MSG_DEPTH endforall;
end;

function writebacks_queued() : 0..EAST_DEPTH;
var n : 0..EAST_DEPTH;
begin
  n := 0;
  for i : 0..EAST_DEPTH-1 do
    if i < east.count & east.slot[i].kind = E_WRITEBACK then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function wb_room() : boolean;
begin
  return writebacks_queued() < WB_SLOTS;
end;

procedure push_req(b : Bank; r : Req);
begin
  assert req[b].count < REQ_DEPTH "request queue overflow";
  req[b].slot[req[b].count] := r;
  req[b].count := req[b].count + 1;
end;

procedure pop_req(b : Bank);
begin
  for i : 0..REQ_DEPTH-2 do
    req[b].slot[i] := req[b].slot[i+1];
  endfor;
  undefine req[b].slot[REQ_DEPTH-1];
  req[b].count := req[b].count - 1;
end;

procedure push_msg(b : Bank; m : Msg);
begin
  assert msg[b].count < MSG_DEPTH "message queue overflow";
  msg[b].slot[msg[b].count] := m;
  msg[b].count := msg[b].count + 1;
end;

procedure pop_msg(b : Bank);
begin
  for i : 0..MSG_DEPTH-2 do
    msg[b].slot[i] := msg[b].slot[i+1];
  endfor;
  undefine msg[b].slot[MSG_DEPTH-1];
  msg[b].count := msg[b].count - 1;
end;

procedure push_east(e : East);
begin
  assert east.count < EAST_DEPTH "east FIFO overflow";
  east.slot[east.count] := e;
  east.count := east.count + 1;
end;

procedure pop_east();
begin
  for i : 0..EAST_DEPTH-2 do
    east.slot[i] := east.slot[i+1];
  endfor;
  undefine east.slot[EAST_DEPTH-1];
  east.count := east.count - 1;
end;

-- ----------------------------------------------------------------------------
-- Bank messages
-- ----------------------------------------------------------------------------
procedure send_req(b : Bank; k : ReqKind; c : Conn; dirty : boolean; held : boolean);
var r : Req;
begin
  undefine r;
  r.kind := k;
  r.conn := c;
  r.victim_valid := false;
  if k = R_EVICT | k = R_INVAL_ACK | k = R_MISS then
    r.dirty := dirty;
  endif;
  if k = R_INVAL_ACK | k = R_REFRESH_ACK then
    r.held := held;
  endif;
  push_req(b, r);
end;

procedure send_refresh_ack(c : Conn; held : boolean; word : Version);
var r : Req;
begin
  undefine r;
  r.kind := R_REFRESH_ACK;
  r.conn := c;
  r.victim_valid := false;
  r.held := held;
  if held then
    r.word := word;
  endif;
  push_req(OWNER, r);
end;

procedure send_update(c : Conn; word : Version);
var r : Req;
begin
  undefine r;
  r.kind := R_UPDATE;
  r.conn := c;
  r.victim_valid := false;
  r.word := word;
  push_req(OWNER, r);
end;

procedure send_writeback(b : Bank; c : Conn; v : Version);
var e : East;
begin
  undefine e;
  e.kind := E_WRITEBACK;
  e.conn := c;
  e.bank := b;
  e.version := v;
  push_east(e);
end;

procedure clear_line(b : Bank);
begin
  undefine line[b];
  line[b].held := false;
end;

procedure clear_miss(b : Bank);
begin
  undefine miss[b];
  miss[b].busy := false;
end;

-- ----------------------------------------------------------------------------
-- Bank lookups
-- ----------------------------------------------------------------------------
function holds(b : Bank; c : Conn) : boolean;
begin
  return line[b].held & line[b].conn = c;
end;

function waits(b : Bank; c : Conn) : boolean;
begin
  return miss[b].busy & miss[b].conn = c;
end;

ruleset b : Bank; c : Conn do

  rule "read hit"
    holds(b, c)
  ==>
  begin
    assert line[b].own = latest[c][b] "read returns an old context";
    if b != OWNER then
      assert line[b].shared >= seen[c] "reader's shared word went back";
      seen[c] := line[b].shared;
    endif;
  end;

  rule "write hit"
    holds(b, c) & may_write(b, c) & req_room(b, 2)
  ==>
  begin
    latest[c][b] := latest[c][b] + 1;
    line[b].own := latest[c][b];
    if b = OWNER then
      send_update(c, latest[c][b]);
    endif;
    if !line[b].dirty then
      line[b].dirty := true;
      send_req(b, R_DIRTY, c, false, false);
    endif;
  end;

  rule "evict hit"
    holds(b, c) & req_room(b, 1) & wb_room()
  ==>
  begin
    if line[b].dirty then
      send_writeback(b, c, line[b].own);
    endif;
    send_req(b, R_EVICT, c, line[b].dirty, false);
    clear_line(b);
  end;

  rule "read chained"
    waits(b, c)
  ==>
  begin
    if !miss[b].has_write & !miss[b].has_read then
      miss[b].read_expect := latest[c][b];
    endif;
    miss[b].has_read := true;
  end;

  rule "write chained"
    waits(b, c) & may_write(b, c) & req_room(b, 1)
  ==>
  begin
    latest[c][b] := latest[c][b] + 1;
    miss[b].has_write := true;
    miss[b].write_word := latest[c][b];
    if b = OWNER then
      send_update(c, latest[c][b]);
    endif;
  end;

endruleset;

ruleset b : Bank; c : Conn; write : boolean do

  rule "miss"
    !holds(b, c) & !miss[b].busy & req_room(b, 2) & wb_room()
    & (!write | may_write(b, c))
  ==>
  var r : Req;
  begin
    undefine r;
    r.kind := R_MISS;
    r.conn := c;
    r.victim_valid := line[b].held;
    if line[b].held then
      r.victim := line[b].conn;
      r.dirty := line[b].dirty;
      if line[b].dirty then
        send_writeback(b, line[b].conn, line[b].own);
      endif;
    else
      r.dirty := false;
    endif;
    clear_line(b);

    undefine miss[b];
    miss[b].busy := true;
    miss[b].conn := c;
    miss[b].has_upd := false;
    if write then
      latest[c][b] := latest[c][b] + 1;
      miss[b].has_read := false;
      miss[b].has_write := true;
      miss[b].write_word := latest[c][b];
      if b = OWNER then
        send_update(c, latest[c][b]);
      endif;
    else
      miss[b].has_read := true;
      miss[b].read_expect := latest[c][b];
      miss[b].has_write := false;
    endif;
    push_req(b, r);
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Bank messages from the directory side
-- ----------------------------------------------------------------------------
function bank_can_take(b : Bank) : boolean;
begin
  return req_room(b, 2) & wb_room();
end;

ruleset b : Bank do

  rule "bank takes message"
    msg[b].count > 0 & bank_can_take(b)
  ==>
  var m : Msg;
  begin
    m := msg[b].slot[0];
    pop_msg(b);
    switch m.kind

    case M_FILL:
      if !waits(b, m.conn) then
        error "FILL without a waiting miss";
      endif;
      if !isundefined(miss[b].read_expect) then
        assert m.own = miss[b].read_expect "fill returns an old context";
      endif;
      line[b].held := true;
      line[b].conn := m.conn;
      line[b].dirty := miss[b].has_write;
      if miss[b].has_write then
        line[b].own := miss[b].write_word;
        send_req(b, R_DIRTY, m.conn, false, false);
      else
        line[b].own := m.own;
      endif;
      if b != OWNER then
        if miss[b].has_upd then
          line[b].shared := miss[b].upd_word;
        else
          line[b].shared := m.shared;
        endif;
        if miss[b].has_read then
          assert line[b].shared >= seen[m.conn] "fill gives the reader an old shared word";
          seen[m.conn] := line[b].shared;
        endif;
      endif;
      clear_miss(b);

    case M_UPD:
      if b = OWNER then
        error "UPD at the owner";
      endif;
      if UPD_FLAG_FIX = 1 & m.waiting then
        if !waits(b, m.conn) then
          error "UPD for a waiting bank that does not wait";
        endif;
        miss[b].has_upd := true;
        miss[b].upd_word := m.shared;
      elsif holds(b, m.conn) then
        line[b].shared := m.shared;
      elsif UPD_FLAG_FIX = 0 & waits(b, m.conn) then
        miss[b].has_upd := true;
        miss[b].upd_word := m.shared;
      endif;

    case M_INVAL:
      if holds(b, m.conn) then
        if line[b].dirty then
          send_writeback(b, m.conn, line[b].own);
        endif;
        send_req(b, R_INVAL_ACK, m.conn, line[b].dirty, true);
        clear_line(b);
      else
        send_req(b, R_INVAL_ACK, m.conn, false, false);
      endif;

    case M_REFRESH:
      if b != OWNER then
        error "REFRESH at a reader";
      endif;
      if holds(b, m.conn) then
        send_refresh_ack(m.conn, true, line[b].own);
      elsif waits(b, m.conn) & miss[b].has_write then
        send_refresh_ack(m.conn, true, miss[b].write_word);
      else
        send_refresh_ack(m.conn, false, 0);
      endif;

    endswitch;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Directory
-- ----------------------------------------------------------------------------
function find_way(c : Conn) : 0..DIR_WAYS;
begin
  for w : WayIdx do
    if way[w].valid & way[w].conn = c then
      return w;
    endif;
  endfor;
  return DIR_WAYS;
end;

function evicting(c : Conn) : boolean;
begin
  return evictor.busy & evictor.conn = c;
end;

procedure send_msg(b : Bank; k : MsgKind; c : Conn; waiting : boolean; own : Version; shared : Version);
var m : Msg;
begin
  undefine m;
  m.kind := k;
  m.conn := c;
  if k = M_UPD then
    m.waiting := waiting;
    m.shared := shared;
  endif;
  if k = M_FILL then
    m.own := own;
    if b != OWNER then
      m.shared := shared;
    endif;
  endif;
  push_msg(b, m);
end;

procedure free_way_if_idle(w : WayIdx);
begin
  if way[w].valid
     & !(exists b : Bank do way[w].presence[b] endexists)
     & !tracker[way[w].conn].busy
     & !evicting(way[w].conn) then
    undefine way[w];
    way[w].valid := false;
  endif;
end;

procedure free_tracker(c : Conn);
begin
  undefine tracker[c];
  tracker[c].busy := false;
end;

procedure request_fill(c : Conn);
var e : East;
begin
  undefine e;
  e.kind := E_FILL;
  e.conn := c;
  push_east(e);
  tracker[c].state := T_MEMORY;
  tracker[c].dropped := false;
  tracker[c].in_flight := false;
  undefine tracker[c].flight_data;
end;

procedure forward_update(c : Conn; word : Version);
var w : 0..DIR_WAYS;
begin
  w := find_way(c);
  for b : Bank do
    if b != OWNER then
      if w < DIR_WAYS then
        if way[w].presence[b] then
          send_msg(b, M_UPD, c, false, 0, word);
        endif;
      endif;
      if tracker[c].busy then
        if tracker[c].mask[b] then
          send_msg(b, M_UPD, c, true, 0, word);
        endif;
      endif;
    endif;
  endfor;
end;

procedure drop_line(b : Bank; c : Conn; dirty : boolean);
var w : 0..DIR_WAYS;
begin
  w := find_way(c);
  if w = DIR_WAYS then
    error "a bank drops a connection that the directory does not hold";
  endif;
  if !way[w].presence[b] then
    error "a bank drops a connection without its presence bit";
  endif;
  way[w].presence[b] := false;
  if REJOIN_FIX = 1 & dirty & tracker[c].busy then
    tracker[c].dropped := true;
  endif;
  free_way_if_idle(w);
end;

procedure fill_all(c : Conn);
var w : 0..DIR_WAYS;
begin
  w := find_way(c);
  if w = DIR_WAYS then
    error "fill without a directory way";
  endif;
  for b : Bank do
    if tracker[c].mask[b] then
      send_msg(b, M_FILL, c, false, tracker[c].staging[b], tracker[c].staging[OWNER]);
      way[w].presence[b] := true;
    endif;
  endfor;
  free_tracker(c);
end;

function reader_waits(c : Conn) : boolean;
begin
  return exists b : Bank do b != OWNER & tracker[c].mask[b] endexists;
end;

-- The beat is in the staging entry. Refetch, refresh the owner's word or fill.
procedure beat_ready(c : Conn);
var w : 0..DIR_WAYS;
begin
  w := find_way(c);
  if REJOIN_FIX = 1 & tracker[c].dropped then
    request_fill(c);
  elsif reader_waits(c)
        & (REFRESH_FIX = 1 | way[w].presence[OWNER] | tracker[c].mask[OWNER]) then
    send_msg(OWNER, M_REFRESH, c, false, 0, 0);
    tracker[c].state := T_REFRESH;
  else
    fill_all(c);
  endif;
end;

procedure start_eviction(w : WayIdx);
begin
  evictor.busy := true;
  evictor.conn := way[w].conn;
  for b : Bank do
    evictor.due[b] := way[w].presence[b];
    if way[w].presence[b] then
      send_msg(b, M_INVAL, way[w].conn, false, 0, 0);
    endif;
  endfor;
  if !(exists b : Bank do evictor.due[b] endexists) then
    undefine evictor;
    evictor.busy := false;
    free_way_if_idle(w);
  endif;
end;

procedure directory_request(b : Bank);
var r : Req;
var w : 0..DIR_WAYS;
var c : Conn;
begin
  r := req[b].slot[0];
  pop_req(b);
  c := r.conn;
  switch r.kind

  case R_UPDATE:
    forward_update(c, r.word);

  case R_MISS:
    if r.victim_valid then
      drop_line(b, r.victim, r.dirty);
    endif;
    w := find_way(c);
    if w < DIR_WAYS then
      if way[w].presence[b] then
        error "MISS from a bank that the directory counts as holding";
      endif;
    endif;
    if tracker[c].busy then
      if tracker[c].mask[b] then
        error "second MISS from one bank";
      endif;
      tracker[c].mask[b] := true;
    else
      undefine tracker[c];
      tracker[c].busy := true;
      for i : Bank do
        tracker[c].mask[i] := (i = b);
      endfor;
      tracker[c].dropped := false;
      tracker[c].in_flight := false;
      if w < DIR_WAYS & !evicting(c) then
        request_fill(c);
      else
        tracker[c].state := T_NOWAY;
      endif;
    endif;

  case R_EVICT:
    drop_line(b, c, r.dirty);

  case R_DIRTY:
    w := find_way(c);
    if w = DIR_WAYS then
      error "DIRTY for a connection that the directory does not hold";
    endif;
    if !way[w].presence[b] then
      error "DIRTY without a presence bit";
    endif;

  case R_REFRESH_ACK:
    if b != OWNER then
      error "REFRESH_ACK from a reader";
    endif;
    if !tracker[c].busy then
      error "REFRESH_ACK without a tracker entry";
    endif;
    if tracker[c].state != T_REFRESH then
      error "REFRESH_ACK in the wrong tracker state";
    endif;
    if REJOIN_FIX = 1 & tracker[c].dropped then
      request_fill(c);
    elsif r.held then
      for i : Bank do
        if i != OWNER & tracker[c].mask[i] then
          send_msg(i, M_UPD, c, true, 0, r.word);
        endif;
      endfor;
      tracker[c].state := T_FILL;
    elsif REFRESH_FIX = 1 then
      tracker[c].state := T_FILL;
    else
      request_fill(c);
    endif;

  case R_INVAL_ACK:
    if !evicting(c) | !evictor.due[b] then
      error "INVAL_ACK without an INVAL";
    endif;
    evictor.due[b] := false;
    w := find_way(c);
    if r.held then
      if !way[w].presence[b] then
        error "INVAL_ACK held without a presence bit";
      endif;
      way[w].presence[b] := false;
      if REJOIN_FIX = 1 & r.dirty & tracker[c].busy then
        tracker[c].dropped := true;
      endif;
    elsif way[w].presence[b] then
      error "INVAL_ACK not held with a presence bit";
    endif;
    if !(exists i : Bank do evictor.due[i] endexists) then
      undefine evictor;
      evictor.busy := false;
      free_way_if_idle(w);
    endif;

  endswitch;
end;

function directory_can_take(b : Bank) : boolean;
begin
  if req[b].count = 0 then
    return false;
  endif;
  if req[b].slot[0].kind = R_UPDATE | req[b].slot[0].kind = R_REFRESH_ACK then
    return forall i : Bank do i = OWNER | msg[i].count < MSG_DEPTH endforall;
  endif;
  return true;
end;

ruleset b : Bank do

  rule "directory takes request"
    directory_can_take(b)
  ==>
  begin
    directory_request(b);
  end;

endruleset;

ruleset c : Conn do

  rule "fill beat returns"
    tracker[c].busy & tracker[c].in_flight
  ==>
  begin
    if tracker[c].state != T_MEMORY then
      error "beat in the wrong tracker state";
    endif;
    tracker[c].staging := tracker[c].flight_data;
    tracker[c].in_flight := false;
    undefine tracker[c].flight_data;
    tracker[c].state := T_BEAT;
  end;

  rule "tracker acts on its beat"
    tracker[c].busy & tracker[c].state = T_BEAT & msg_room(1)
  ==>
  begin
    beat_ready(c);
  end;

  rule "tracker sends its fills"
    tracker[c].busy & tracker[c].state = T_FILL & msg_room(1)
  ==>
  begin
    if REJOIN_FIX = 1 & tracker[c].dropped then
      request_fill(c);
    else
      fill_all(c);
    endif;
  end;

  rule "directory way for a waiting fill"
    tracker[c].busy & tracker[c].state = T_NOWAY & !evicting(c)
    & find_way(c) = DIR_WAYS & msg_room(1)
  ==>
  var free : 0..DIR_WAYS;
  begin
    free := DIR_WAYS;
    for w : WayIdx do
      if !way[w].valid then
        free := w;
      endif;
    endfor;
    if free < DIR_WAYS then
      way[free].valid := true;
      way[free].conn := c;
      for b : Bank do
        way[free].presence[b] := false;
      endfor;
      request_fill(c);
    elsif !evictor.busy then
      for w : WayIdx do
        if !evictor.busy & !tracker[way[w].conn].busy then
          start_eviction(w);
        endif;
      endfor;
    endif;
  end;

  rule "way kept for a waiting fill"
    tracker[c].busy & tracker[c].state = T_NOWAY & !evicting(c)
    & find_way(c) < DIR_WAYS
  ==>
  begin
    request_fill(c);
  end;

  rule "connection invalidation"
    CONN_INVAL = 1 & !evictor.busy & find_way(c) < DIR_WAYS & !tracker[c].busy
    & msg_room(1)
  ==>
  begin
    start_eviction(find_way(c));
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Memory
-- ----------------------------------------------------------------------------
rule "memory serves the east FIFO"
  east.count > 0
==>
var e : East;
begin
  e := east.slot[0];
  pop_east();
  if e.kind = E_WRITEBACK then
    memory[e.conn][e.bank] := e.version;
  else
    if !tracker[e.conn].busy | tracker[e.conn].state != T_MEMORY
       | tracker[e.conn].in_flight then
      error "fill request without a waiting tracker entry";
    endif;
    tracker[e.conn].in_flight := true;
    tracker[e.conn].flight_data := memory[e.conn];
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for b : Bank do
    clear_line(b);
    clear_miss(b);
    undefine req[b];
    req[b].count := 0;
    undefine msg[b];
    msg[b].count := 0;
  endfor;
  undefine east;
  east.count := 0;
  for c : Conn do
    for b : Bank do
      memory[c][b] := 0;
      latest[c][b] := 0;
    endfor;
    seen[c] := 0;
    free_tracker(c);
  endfor;
  for w : WayIdx do
    undefine way[w];
    way[w].valid := false;
  endfor;
  undefine evictor;
  evictor.busy := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
function present(b : Bank; c : Conn) : boolean;
var w : 0..DIR_WAYS;
begin
  w := find_way(c);
  if w = DIR_WAYS then
    return false;
  endif;
  return way[w].presence[b];
end;

invariant "inclusion"
  forall b : Bank do
    line[b].held -> present(b, line[b].conn)
  endforall;

invariant "one way per connection"
  forall v : WayIdx do forall w : WayIdx do
    (v != w & way[v].valid & way[w].valid) -> way[v].conn != way[w].conn
  endforall endforall;

invariant "waiting bank is known"
  forall b : Bank do
    miss[b].busy ->
      ((tracker[miss[b].conn].busy & tracker[miss[b].conn].mask[b])
       | exists i : 0..REQ_DEPTH-1 do
           i < req[b].count & req[b].slot[i].kind = R_MISS
           & req[b].slot[i].conn = miss[b].conn
         endexists
       | exists i : 0..MSG_DEPTH-1 do
           i < msg[b].count & msg[b].slot[i].kind = M_FILL
           & msg[b].slot[i].conn = miss[b].conn
         endexists)
  endforall;

function quiet() : boolean;
begin
  return east.count = 0 & !evictor.busy
    & (forall b : Bank do
         req[b].count = 0 & msg[b].count = 0 & !miss[b].busy
       endforall)
    & (forall c : Conn do !tracker[c].busy endforall);
end;

invariant "quiet state holds the newest data"
  quiet() ->
    (forall b : Bank do
       line[b].held ->
         (line[b].own = latest[line[b].conn][b]
          & (b = OWNER | line[b].shared = latest[line[b].conn][OWNER]))
     endforall
     & forall c : Conn do forall b : Bank do
         !holds(b, c) -> memory[c][b] = latest[c][b]
       endforall endforall);

liveness "every miss is filled and every INVAL answered"
  quiet();
