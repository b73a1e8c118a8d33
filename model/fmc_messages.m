-- ==========================================================================
-- fmc_messages.m : messages between the top and its slices
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  SLICES       : 2;
  QUEUE_DEPTH  : 1;
  RX_DEPTH     : 2;
  EVICT_DEPTH  : 2;
  EXPORT_DEPTH : 2;
  REPLY_DEPTH  : 3;
  COMMANDS     : 3;
  PACKETS      : 1;
  EXPIRIES     : 0;
  WAITING_MAX  : 7;

  -- Seeded faults, 0 for the design. model.mk sets each of
  -- them in turn and expects the checker to report an error.
  FAULT        : 0;

type
  slice_t   : scalarset(SLICES);
  cmd_t     : 0..COMMANDS;
  tag_t     : 0..COMMANDS;

  -- input queue entry; tag is the flush number, or for a packet the
  -- number of commands accepted before it
  entry_t : record
    flush : boolean;
    tag   : tag_t;
  end;

  word_kind_t : enum { REC, MARKER, REPLY };

  -- eviction or export word; tag is the flush that exported a record
  -- (0 for none), the flush of a marker, or the command number of a reply
  word_t : record
    kind  : word_kind_t;
    tag   : tag_t;
    flush : boolean;
  end;

  ticket_t : record
    flush : boolean;
    num   : cmd_t;
  end;

  desc_kind_t : enum { NONE, PACKET, FLUSH, COMMAND };

  queue_t  : array [0..QUEUE_DEPTH-1] of entry_t;
  evict_t  : array [0..EVICT_DEPTH-1] of word_t;
  rx_t     : array [0..RX_DEPTH-1] of word_t;

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- top: dispatch
  desc_kind   : desc_kind_t;
  desc_slice  : slice_t;
  desc_tag    : tag_t;
  cmds_taken  : cmd_t;
  pkts_taken  : 0..PACKETS;
  credits     : array [slice_t] of 0..QUEUE_DEPTH;
  flush_open  : boolean;
  open_tag    : tag_t;
  waiting     : 0..WAITING_MAX;

  -- wires, each in order
  upd_wire    : array [slice_t] of queue_t;
  upd_wire_n  : array [slice_t] of 0..QUEUE_DEPTH;
  upd_credit  : array [slice_t] of 0..QUEUE_DEPTH;
  evt_wire    : array [slice_t] of rx_t;
  evt_wire_n  : array [slice_t] of 0..RX_DEPTH;
  evt_credit  : array [slice_t] of 0..RX_DEPTH;

  -- slices
  queue       : array [slice_t] of queue_t;
  queue_n     : array [slice_t] of 0..QUEUE_DEPTH;
  pass        : array [slice_t] of boolean;
  pass_tag    : array [slice_t] of tag_t;
  flushed     : array [slice_t] of boolean;
  evict       : array [slice_t] of evict_t;
  evict_n     : array [slice_t] of 0..EVICT_DEPTH;
  rx_credits  : array [slice_t] of 0..RX_DEPTH;
  expiries    : 0..EXPIRIES;

  -- top: receive, replies, export
  rx          : array [slice_t] of rx_t;
  rx_n        : array [slice_t] of 0..RX_DEPTH;
  markers     : array [slice_t] of boolean;
  tickets     : array [0..REPLY_DEPTH-1] of ticket_t;
  tickets_n   : 0..REPLY_DEPTH;
  export      : array [0..EXPORT_DEPTH-1] of word_t;
  export_n    : 0..EXPORT_DEPTH;

  -- ghosts
  parked      : array [0..REPLY_DEPTH-1] of tag_t;
  parked_n    : 0..REPLY_DEPTH;
  made        : 0..PACKETS+EXPIRIES+COMMANDS*SLICES;
  delivered   : 0..PACKETS+EXPIRIES+COMMANDS*SLICES;
  next_reply  : cmd_t;

-- ==========================================================================
-- Functions
-- ==========================================================================

procedure clear_word(var w : word_t);
begin
  undefine w.kind;
  undefine w.tag;
  undefine w.flush;
end;

procedure push_evict(s : slice_t; kind : word_kind_t; tag : tag_t);
begin
  assert evict_n[s] < EVICT_DEPTH "eviction buffer overrun";
  evict[s][evict_n[s]].kind := kind;
  evict[s][evict_n[s]].tag := tag;
  evict[s][evict_n[s]].flush := false;
  evict_n[s] := evict_n[s] + 1;
  if kind = REC then made := made + 1; endif;
end;

procedure push_export(kind : word_kind_t; tag : tag_t; flush : boolean);
begin
  assert export_n < EXPORT_DEPTH "export queue overrun";
  export[export_n].kind := kind;
  export[export_n].tag := tag;
  export[export_n].flush := flush;
  export_n := export_n + 1;
end;

procedure push_ticket(flush : boolean; num : cmd_t);
begin
  assert tickets_n < REPLY_DEPTH "reply queue overrun";
  tickets[tickets_n].flush := flush;
  tickets[tickets_n].num := num;
  tickets_n := tickets_n + 1;
end;

procedure broadcast_flush(t : tag_t);
begin
  for s : slice_t do
    credits[s] := credits[s] - 1;
    upd_wire[s][upd_wire_n[s]].flush := true;
    upd_wire[s][upd_wire_n[s]].tag := t;
    upd_wire_n[s] := upd_wire_n[s] + 1;
  endfor;
  flush_open := true;
  open_tag := t;
end;

procedure pop_queue(s : slice_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do if i < QUEUE_DEPTH-1 then queue[s][i] := queue[s][i+1]; endif; endfor;
  undefine queue[s][QUEUE_DEPTH-1];
  queue_n[s] := queue_n[s] - 1;
end;

-- flush t still waiting, on its way to a slice, or with records anywhere
-- between a slice and the export port
function records_of(t : tag_t) : boolean;
begin
  for i := 0 to REPLY_DEPTH-1 do
    if i < parked_n then
      if parked[i] = t then return true; endif;
    endif;
  endfor;
  for s : slice_t do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < upd_wire_n[s] then
        if upd_wire[s][i].flush & upd_wire[s][i].tag = t then return true; endif;
      endif;
      if i < queue_n[s] then
        if queue[s][i].flush & queue[s][i].tag = t then return true; endif;
      endif;
    endfor;
    for i := 0 to EVICT_DEPTH-1 do
      if i < evict_n[s] then
        if evict[s][i].kind = REC & evict[s][i].tag = t then return true; endif;
      endif;
    endfor;
    for i := 0 to RX_DEPTH-1 do
      if i < evt_wire_n[s] then
        if evt_wire[s][i].kind = REC & evt_wire[s][i].tag = t then return true; endif;
      endif;
      if i < rx_n[s] then
        if rx[s][i].kind = REC & rx[s][i].tag = t then return true; endif;
      endif;
    endfor;
    if pass[s] & pass_tag[s] = t then return true; endif;
  endfor;
  for i := 0 to EXPORT_DEPTH-1 do
    if i < export_n then
      if export[i].kind = REC & export[i].tag = t then return true; endif;
    endif;
  endfor;
  return false;
end;

function records_in_flight() : 0..PACKETS+EXPIRIES+COMMANDS*SLICES;
var n : 0..PACKETS+EXPIRIES+COMMANDS*SLICES;
begin
  n := 0;
  for s : slice_t do
    for i := 0 to EVICT_DEPTH-1 do
      if i < evict_n[s] then
        if evict[s][i].kind = REC then n := n + 1; endif;
      endif;
    endfor;
    for i := 0 to RX_DEPTH-1 do
      if i < evt_wire_n[s] then
        if evt_wire[s][i].kind = REC then n := n + 1; endif;
      endif;
      if i < rx_n[s] then
        if rx[s][i].kind = REC then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  for i := 0 to EXPORT_DEPTH-1 do
    if i < export_n then
      if export[i].kind = REC then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function all_markers() : boolean;
begin
  return forall s : slice_t do markers[s] endforall;
end;

function all_credits() : boolean;
begin
  return forall s : slice_t do credits[s] > 0 endforall;
end;

-- packets for slice s accepted before flush t and not yet applied
function packets_before(s : slice_t; t : tag_t) : boolean;
begin
  if desc_kind = PACKET & desc_slice = s & desc_tag < t then return true; endif;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < upd_wire_n[s] then
      if !upd_wire[s][i].flush & upd_wire[s][i].tag < t then return true; endif;
    endif;
    if i < queue_n[s] then
      if !queue[s][i].flush & queue[s][i].tag < t then return true; endif;
    endif;
  endfor;
  return false;
end;

-- --------------------------------------------------------------------------
-- Dispatch decisions
-- --------------------------------------------------------------------------

function waiting_go() : boolean;
begin
  return waiting > 0 & (!flush_open | FAULT = 5) & all_credits() &
         !(FAULT = 10 & desc_kind = FLUSH & !flush_open & tickets_n < REPLY_DEPTH);
end;

function flush_go() : boolean;
begin
  return desc_kind = FLUSH & (waiting = 0 | FAULT = 10) &
         (!flush_open | FAULT = 2) & all_credits() & tickets_n < REPLY_DEPTH;
end;

function flush_park() : boolean;
begin
  if FAULT = 2 then
    return desc_kind = FLUSH & waiting > 0 & tickets_n < REPLY_DEPTH;
  elsif FAULT = 10 then
    return desc_kind = FLUSH & flush_open & tickets_n < REPLY_DEPTH;
  else
    return desc_kind = FLUSH & (flush_open | waiting > 0) & tickets_n < REPLY_DEPTH;
  endif;
end;

function packet_go() : boolean;
begin
  return desc_kind = PACKET & credits[desc_slice] > 0 & !waiting_go() &
         (waiting = 0 | FAULT != 9);
end;

-- FAULT 1 writes the reply straight into the export queue
function command_go() : boolean;
begin
  if FAULT = 1 then
    return desc_kind = COMMAND & export_n < EXPORT_DEPTH;
  else
    return desc_kind = COMMAND & tickets_n < REPLY_DEPTH;
  endif;
end;

function quiet() : boolean;
begin
  return desc_kind = NONE & cmds_taken = COMMANDS & pkts_taken = PACKETS &
         waiting = 0 & tickets_n = 0 & export_n = 0 &
         forall s : slice_t do
           upd_wire_n[s] = 0 & upd_credit[s] = 0 & queue_n[s] = 0 & !pass[s] &
           evict_n[s] = 0 & evt_wire_n[s] = 0 & evt_credit[s] = 0 & rx_n[s] = 0
         endforall;
end;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "reset"
begin
  desc_kind := NONE;
  undefine desc_slice;
  undefine desc_tag;
  cmds_taken := 0;
  pkts_taken := 0;
  flush_open := false;
  open_tag := 0;
  waiting := 0;
  undefine parked;
  parked_n := 0;
  for s : slice_t do
    credits[s] := QUEUE_DEPTH;
    undefine upd_wire[s];
    upd_wire_n[s] := 0;
    upd_credit[s] := 0;
    undefine evt_wire[s];
    evt_wire_n[s] := 0;
    evt_credit[s] := 0;
    undefine queue[s];
    queue_n[s] := 0;
    pass[s] := false;
    pass_tag[s] := 0;
    flushed[s] := false;
    undefine evict[s];
    evict_n[s] := 0;
    rx_credits[s] := RX_DEPTH;
    undefine rx[s];
    rx_n[s] := 0;
    markers[s] := false;
  endfor;
  expiries := 0;
  undefine tickets;
  tickets_n := 0;
  undefine export;
  export_n := 0;
  made := 0;
  delivered := 0;
  next_reply := 0;
end;

-- ==========================================================================
-- Top: descriptor port and dispatch
-- ==========================================================================

ruleset s : slice_t do
  rule "packet accepted"
    desc_kind = NONE & pkts_taken < PACKETS
  ==>
  begin
    desc_kind := PACKET;
    desc_slice := s;
    desc_tag := cmds_taken;
    pkts_taken := pkts_taken + 1;
  end;
end;

rule "flush accepted"
  desc_kind = NONE & cmds_taken < COMMANDS
==>
begin
  desc_kind := FLUSH;
  cmds_taken := cmds_taken + 1;
  desc_tag := cmds_taken;
end;

rule "command accepted"
  desc_kind = NONE & cmds_taken < COMMANDS
==>
begin
  desc_kind := COMMAND;
  cmds_taken := cmds_taken + 1;
  desc_tag := cmds_taken;
end;

-- One firing is one dispatch cycle. A parked flush going out can share
-- the cycle with a command or with a flush being parked, so all decisions
-- are taken on the state before the cycle.
rule "dispatch"
  waiting_go() | flush_go() | flush_park() | packet_go() | command_go()
==>
var
  go_waiting : boolean;
  go_flush   : boolean;
  park       : boolean;
  go_packet  : boolean;
  go_command : boolean;
begin
  go_waiting := waiting_go();
  go_flush := flush_go();
  park := flush_park();
  go_packet := packet_go();
  go_command := command_go();

  cover "flush parked while another is outstanding" park & flush_open;
  cover "flush parked behind a waiting flush" park & waiting > 0;
  cover "packet dispatched while a flush waits" go_packet & waiting > 0;
  cover "parked flush goes as another is parked" go_waiting & park;
  cover "parked flush goes, packet held one cycle"
    go_waiting & desc_kind = PACKET & credits[desc_slice] > 0;

  -- parked flush
  if go_waiting then
    assert waiting > 0 & parked_n > 0 "waiting counter underflow";
    broadcast_flush(parked[0]);
    if FAULT = 7 then push_ticket(true, parked[0]); endif;
    for i := 0 to REPLY_DEPTH-2 do if i + 1 < parked_n then parked[i] := parked[i+1]; endif; endfor;
    parked_n := parked_n - 1;
    undefine parked[parked_n];
    if !(FAULT = 8 & park) then waiting := waiting - 1; endif;
  endif;

  -- head of the queue
  if go_flush then
    broadcast_flush(desc_tag);
    push_ticket(true, desc_tag);
  elsif park then
    if FAULT != 6 then push_ticket(true, desc_tag); endif;
    assert waiting < WAITING_MAX "waiting counter overflow";
    waiting := waiting + 1;
    parked[parked_n] := desc_tag;
    parked_n := parked_n + 1;
  elsif go_packet then
    credits[desc_slice] := credits[desc_slice] - 1;
    upd_wire[desc_slice][upd_wire_n[desc_slice]].flush := false;
    upd_wire[desc_slice][upd_wire_n[desc_slice]].tag := desc_tag;
    upd_wire_n[desc_slice] := upd_wire_n[desc_slice] + 1;
  elsif go_command then
    if FAULT = 1 then
      push_export(REPLY, desc_tag, false);
    else
      push_ticket(false, desc_tag);
    endif;
  endif;

  if go_flush | park | go_packet | go_command then
    desc_kind := NONE;
    undefine desc_slice;
    undefine desc_tag;
  endif;
end;

ruleset s : slice_t do
  rule "input credit returned"
    upd_credit[s] > 0
  ==>
  begin
    upd_credit[s] := upd_credit[s] - 1;
    assert credits[s] < QUEUE_DEPTH "input credit beyond the queue depth";
    credits[s] := credits[s] + 1;
  end;
end;

-- ==========================================================================
-- Slice
-- ==========================================================================

ruleset s : slice_t do

  rule "entry received"
    upd_wire_n[s] > 0
  ==>
  begin
    assert queue_n[s] < QUEUE_DEPTH "input queue overrun";
    queue[s][queue_n[s]] := upd_wire[s][0];
    queue_n[s] := queue_n[s] + 1;
    for i := 0 to QUEUE_DEPTH-1 do if i < QUEUE_DEPTH-1 then upd_wire[s][i] := upd_wire[s][i+1]; endif; endfor;
    undefine upd_wire[s][QUEUE_DEPTH-1];
    upd_wire_n[s] := upd_wire_n[s] - 1;
  end;

  -- a hit, or a miss into a free way
  rule "packet applied"
    queue_n[s] > 0 & !queue[s][0].flush & evict_n[s] < EVICT_DEPTH
  ==>
  begin
    pop_queue(s);
    upd_credit[s] := upd_credit[s] + 1;
  end;

  -- a miss that evicts, or a counter overflow
  rule "packet applied, record exported"
    queue_n[s] > 0 & !queue[s][0].flush & evict_n[s] < EVICT_DEPTH
  ==>
  begin
    pop_queue(s);
    upd_credit[s] := upd_credit[s] + 1;
    push_evict(s, REC, 0);
  end;

  rule "flush reaches the head"
    queue_n[s] > 0 & queue[s][0].flush
  ==>
  begin
    assert !pass[s] "flush while a pass runs";
    assert !packets_before(s, queue[s][0].tag) "pass ahead of an earlier packet";
    pass[s] := true;
    pass_tag[s] := queue[s][0].tag;
    flushed[s] := false;
    pop_queue(s);
    if FAULT != 4 then upd_credit[s] := upd_credit[s] + 1; endif;
  end;

  rule "flush visit exports a record"
    pass[s] & !flushed[s] & evict_n[s] + 1 < EVICT_DEPTH
  ==>
  begin
    push_evict(s, REC, pass_tag[s]);
    flushed[s] := true;
  end;

  rule "flush pass ends"
    pass[s] & evict_n[s] + 1 < EVICT_DEPTH
  ==>
  begin
    push_evict(s, MARKER, pass_tag[s]);
    pass[s] := false;
    pass_tag[s] := 0;
    flushed[s] := false;
  end;

  rule "record expires"
    expiries < EXPIRIES & evict_n[s] + 1 < EVICT_DEPTH
  ==>
  begin
    push_evict(s, REC, 0);
    expiries := expiries + 1;
  end;

  rule "eviction word sent"
    evict_n[s] > 0 & rx_credits[s] > 0
  ==>
  begin
    rx_credits[s] := rx_credits[s] - 1;
    assert evt_wire_n[s] < RX_DEPTH "eviction wire overrun";
    evt_wire[s][evt_wire_n[s]] := evict[s][0];
    evt_wire_n[s] := evt_wire_n[s] + 1;
    for i := 0 to EVICT_DEPTH-1 do if i < EVICT_DEPTH-1 then evict[s][i] := evict[s][i+1]; endif; endfor;
    clear_word(evict[s][EVICT_DEPTH-1]);
    evict_n[s] := evict_n[s] - 1;
  end;

  rule "receive credit returned"
    evt_credit[s] > 0
  ==>
  begin
    evt_credit[s] := evt_credit[s] - 1;
    assert rx_credits[s] < RX_DEPTH "receive credit beyond the buffer depth";
    rx_credits[s] := rx_credits[s] + 1;
  end;

end;

-- ==========================================================================
-- Top: receive buffers, replies and the export queue
-- ==========================================================================

ruleset s : slice_t do

  rule "eviction word received"
    evt_wire_n[s] > 0
  ==>
  begin
    assert rx_n[s] < RX_DEPTH "receive buffer overrun";
    if FAULT = 3 & evt_wire[s][0].kind = MARKER then
      -- marker counted as it arrives, not as it is taken
      assert flush_open & !markers[s] "unexpected flush marker";
      assert evt_wire[s][0].tag = open_tag "marker of another pass";
      markers[s] := true;
    endif;
    rx[s][rx_n[s]] := evt_wire[s][0];
    rx_n[s] := rx_n[s] + 1;
    for i := 0 to RX_DEPTH-1 do if i < RX_DEPTH-1 then evt_wire[s][i] := evt_wire[s][i+1]; endif; endfor;
    clear_word(evt_wire[s][RX_DEPTH-1]);
    evt_wire_n[s] := evt_wire_n[s] - 1;
  end;

  rule "receive buffer drained"
    rx_n[s] > 0 & (rx[s][0].kind = MARKER | export_n < EXPORT_DEPTH)
  ==>
  begin
    if rx[s][0].kind = MARKER then
      if FAULT != 3 then
        assert flush_open & !markers[s] "unexpected flush marker";
        assert rx[s][0].tag = open_tag "marker of another pass";
        markers[s] := true;
      endif;
    else
      push_export(REC, rx[s][0].tag, false);
    endif;
    for i := 0 to RX_DEPTH-1 do if i < RX_DEPTH-1 then rx[s][i] := rx[s][i+1]; endif; endfor;
    clear_word(rx[s][RX_DEPTH-1]);
    rx_n[s] := rx_n[s] - 1;
    evt_credit[s] := evt_credit[s] + 1;
  end;

end;

rule "reply queued"
  tickets_n > 0 & export_n < EXPORT_DEPTH &
  (!tickets[0].flush | all_markers())
==>
begin
  push_export(REPLY, tickets[0].num, tickets[0].flush);
  if tickets[0].flush then
    assert tickets[0].num = open_tag "flush reply released by another pass";
    flush_open := false;
    open_tag := 0;
    for s : slice_t do markers[s] := false; endfor;
  endif;
  for i := 0 to REPLY_DEPTH-1 do if i < REPLY_DEPTH-1 then tickets[i] := tickets[i+1]; endif; endfor;
  undefine tickets[REPLY_DEPTH-1];
  tickets_n := tickets_n - 1;
end;

rule "export word taken"
  export_n > 0
==>
begin
  if export[0].kind = REPLY then
    assert export[0].tag = next_reply + 1 "reply out of command order";
    next_reply := next_reply + 1;
    if export[0].flush then
      assert !records_of(export[0].tag) "flush reply ahead of its records";
    endif;
  else
    delivered := delivered + 1;
  endif;
  for i := 0 to EXPORT_DEPTH-1 do if i < EXPORT_DEPTH-1 then export[i] := export[i+1]; endif; endfor;
  clear_word(export[EXPORT_DEPTH-1]);
  export_n := export_n - 1;
end;

-- the end state, kept enabled so that only a stuck state is a deadlock
rule "quiet"
  quiet()
==>
begin
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "input credits conserved"
  forall s : slice_t do
    credits[s] + upd_wire_n[s] + queue_n[s] + upd_credit[s] = QUEUE_DEPTH
  endforall;

invariant "receive credits conserved"
  forall s : slice_t do
    rx_credits[s] + evt_wire_n[s] + rx_n[s] + evt_credit[s] = RX_DEPTH
  endforall;

invariant "no record lost or duplicated"
  made = delivered + records_in_flight();

invariant "every reply delivered at the end"
  !quiet() | next_reply = COMMANDS & made = delivered;

invariant "waiting counter matches the parked flushes"
  waiting = parked_n;

invariant "waiting flushes within the reply queue"
  waiting <= REPLY_DEPTH;

-- only the cycle in which a parked flush goes may hold a packet that has
-- its credit
invariant "packet held by a waiting flush"
  !(desc_kind = PACKET & credits[desc_slice] > 0 & waiting > 0) |
  packet_go() | waiting_go();

-- collisions the run must reach

cover "second flush at dispatch"
  desc_kind = FLUSH & flush_open;

cover "command reply behind a flush reply"
  tickets_n >= 2 & tickets[0].flush & !tickets[1].flush;

cover "two flushes waiting"
  waiting = 2;

cover "two flushes waiting behind an outstanding one"
  waiting = 2 & flush_open;

cover "command reply behind a waiting flush reply"
  parked_n > 0 & tickets_n > 0 &
  !tickets[tickets_n-1].flush & tickets[tickets_n-1].num > parked[0];

cover "flush reply ready, its record still in the export queue"
  tickets_n > 0 & tickets[0].flush & all_markers() & records_of(tickets[0].num);

cover "input queue full"
  exists s : slice_t do queue_n[s] = QUEUE_DEPTH endexists;

cover "end state"
  quiet();
