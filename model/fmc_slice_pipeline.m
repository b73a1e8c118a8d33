-- ==========================================================================
-- fmc_slice_pipeline.m : slice read-modify-write pipeline, cycle by cycle
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  WAYS        : 2;
  KEYS        : 3;
  COUNT_MAX   : 2;
  FIFO_DEPTH  : 2;
  EVICT_DEPTH : 3;
  RX_DEPTH    : 2;
  RESERVE     : 2;
  DRAIN_LIMIT : 40;

  -- Seeded faults, 0 for the design. model.mk sets each of
  -- them in turn and expects the checker to report an error.
  FAULT       : 0;

type
  way_t   : 0..WAYS-1;
  age_t   : 0..WAYS;
  key_t   : scalarset(KEYS);
  count_t : 1..COUNT_MAX;
  seq_t   : 0..1;
  sum_t   : 0..WAYS*COUNT_MAX;

  rec_t : record
    valid : boolean;
    key   : key_t;
    count : count_t;
    last  : seq_t;
  end;

  set_t : array [way_t] of rec_t;

  kind_t : enum { NOP, UPDATE, VISIT, MARK };

  op_t : record
    kind  : kind_t;
    key   : key_t;
    seq   : seq_t;
    learn : boolean;
  end;

  entry_t : record
    flush : boolean;
    key   : key_t;
    seq   : seq_t;
    learn : boolean;
  end;

  -- write-back register, loaded on an even edge, lands on the next odd edge
  write_t : record
    kind    : kind_t;
    landed  : boolean;
    write   : boolean;
    way     : way_t;
    rec     : rec_t;
    entry   : boolean;
    mark    : boolean;
    owed    : boolean;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  odd         : boolean;

  fifo        : array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count  : 0..FIFO_DEPTH;

  sram        : set_t;
  plru        : way_t;

  rd_op       : op_t;
  up_op       : op_t;
  up_data     : set_t;
  wb          : write_t;

  evict_count : 0..EVICT_DEPTH;
  credits     : 0..RX_DEPTH;

  expire_en   : boolean;
  pass        : boolean;
  first       : boolean;
  mask        : array [way_t] of boolean;
  visits      : 0..WAYS;
  mark_due    : boolean;
  mark_busy   : boolean;
  wait        : 0..RESERVE;
  drain       : 0..DRAIN_LIMIT;

  -- ghost state, updated when an operation commits in the update stage
  next_seq    : array [key_t] of seq_t;
  last_seq    : array [key_t] of seq_t;
  held        : array [key_t] of boolean;
  owed        : array [way_t] of boolean;
  noted       : array [way_t] of boolean;
  sum         : sum_t;

-- ==========================================================================
-- Functions
-- ==========================================================================

procedure clear_rec(var r : rec_t);
begin
  r.valid := false;
  undefine r.key;
  undefine r.count;
  undefine r.last;
end;

procedure clear_op(var o : op_t);
begin
  o.kind := NOP;
  undefine o.key;
  undefine o.seq;
  undefine o.learn;
end;

procedure clear_wb(var w : write_t);
begin
  w.kind := NOP;
  w.landed := false;
  w.write := false;
  undefine w.way;
  undefine w.rec;
  w.entry := false;
  w.mark := false;
  w.owed := false;
end;

function other(w : way_t) : way_t;
begin
  if w = 0 then return 1; else return 0; endif;
end;

-- held sum of the architectural set: SRAM with a write that has not landed
function stored_sum() : sum_t;
var
  s : sum_t;
  r : rec_t;
begin
  s := 0;
  for w : way_t do
    r := sram[w];
    if wb.write & !wb.landed & wb.way = w then r := wb.rec; endif;
    if r.valid then s := s + r.count; endif;
  endfor;
  return s;
end;

function drained() : boolean;
begin
  return fifo_count = 0 & evict_count = 0 & !pass & !mark_due & !mark_busy &
         rd_op.kind != UPDATE & up_op.kind != UPDATE & !wb.entry;
end;

function reserved() : 0..1;
begin
  if wb.kind != NOP & !wb.landed then return 1; else return 0; endif;
end;

-- export a record from the overlaid set in the update stage
procedure export(var d : set_t; w : way_t);
begin
  assert d[w].valid "export of an empty way";
  assert sum >= d[w].count "record exported twice";
  sum := sum - d[w].count;
  held[d[w].key] := false;
  wb.entry := true;
  wb.owed := owed[w];
  owed[w] := false;
  clear_rec(d[w]);
end;

-- flush marker entering the eviction buffer
procedure marker_enters();
begin
  assert !(wb.entry & wb.owed & !wb.landed) "flush marker ahead of a flushed record";
  for v : way_t do assert !owed[v] "flush left a record behind"; endfor;
  assert evict_count < EVICT_DEPTH "eviction buffer overrun";
  evict_count := evict_count + 1;
  mark_busy := false;
end;

-- ==========================================================================
-- Update stage
-- ==========================================================================

procedure update_stage(age : age_t);
var
  d    : set_t;
  hit  : boolean;
  w    : way_t;
  x    : way_t;
  done : boolean;
  any  : boolean;
  k    : key_t;
begin
  d := up_data;

  -- forwarding overlay
  if wb.write then
    if FAULT = 1 then
      if up_op.kind = UPDATE then d[wb.way] := wb.rec; endif;
    elsif FAULT != 2 then
      d[wb.way] := wb.rec;
    endif;
  endif;

  clear_wb(wb);
  wb.kind := up_op.kind;

  switch up_op.kind
  case UPDATE:
    k := up_op.key;
    hit := false;
    for v : way_t do
      if d[v].valid then
        if d[v].key = k then
          assert !hit "key held in two ways";
          hit := true;
          w := v;
        endif;
      endif;
    endfor;

    if hit then
      assert held[k] & d[w].last = last_seq[k] "update missed the record its previous packet left";
      if d[w].count = COUNT_MAX then
        -- counter overflow: the old record leaves and the packet starts a new one
        export(d, w);
        if FAULT != 3 then mask[w] := false; endif;
        noted[w] := false;
        d[w].valid := true;
        d[w].key := k;
        d[w].count := 1;
      else
        d[w].count := d[w].count + 1;
      endif;
      d[w].last := up_op.seq;
      sum := sum + 1;
      held[k] := true;
      plru := other(w);
      wb.write := true;
      wb.way := w;
      wb.rec := d[w];
    else
      assert !held[k] "update missed a held record";
      if up_op.learn then
        if !d[0].valid then
          w := 0;
        elsif !d[1].valid then
          w := 1;
        else
          w := plru;
          export(d, w);
          if FAULT != 3 then mask[w] := false; endif;
        endif;
        noted[w] := false;
        owed[w] := false;
        d[w].valid := true;
        d[w].key := k;
        d[w].count := 1;
        d[w].last := up_op.seq;
        sum := sum + 1;
        held[k] := true;
        plru := other(w);
        wb.write := true;
        wb.way := w;
        wb.rec := d[w];
      endif;
    endif;
    last_seq[k] := up_op.seq;

  case VISIT:
    if pass & !first then
      first := true;
      for v : way_t do
        mask[v] := d[v].valid;
        noted[v] := d[v].valid;
      endfor;
    endif;

    any := false;
    if pass then
      for v : way_t do
        if !any & mask[v] then
          any := true;
          x := v;
        endif;
      endfor;
      if any then
        assert noted[x] "flush exported a record created after its visit";
        mask[x] := false;
      endif;
    endif;
    if !any & expire_en & age != WAYS then
      if d[age].valid then
        any := true;
        x := age;
      endif;
    endif;

    if any then
      export(d, x);
      noted[x] := false;
      wb.write := true;
      wb.way := x;
      wb.rec := d[x];
    endif;

    -- a pass revisits until its mask is empty, the walk while something
    -- expires and at most WAYS times
    visits := visits + 1;
    if pass then
      done := forall v : way_t do !mask[v] endforall;
    else
      done := !any | visits = WAYS;
    endif;
    if done then
      visits := 0;
      if pass then
        pass := false;
        first := false;
        for v : way_t do mask[v] := false; noted[v] := false; endfor;
        if FAULT = 4 then
          marker_enters();
        else
          mark_due := true;
        endif;
      endif;
    endif;

  case MARK:
    wb.entry := true;
    wb.mark := true;

  else
  endswitch;

  clear_op(up_op);
  for v : way_t do clear_rec(up_data[v]); endfor;
end;

-- ==========================================================================
-- Issue stage
-- ==========================================================================

procedure pop_fifo();
begin
  for i := 0 to FIFO_DEPTH-2 do fifo[i] := fifo[i+1]; endfor;
  fifo[FIFO_DEPTH-1].flush := false;
  undefine fifo[FIFO_DEPTH-1].key;
  undefine fifo[FIFO_DEPTH-1].seq;
  undefine fifo[FIFO_DEPTH-1].learn;
  fifo_count := fifo_count - 1;
end;

procedure issue_stage(scanning : boolean);
var
  free    : 0..EVICT_DEPTH;
  want    : boolean;
  due     : boolean;
  waiting : boolean;
begin
  clear_op(rd_op);

  -- flush leaves the queue in a read slot of its own
  if fifo_count > 0 & fifo[0].flush then
    assert !pass & !mark_due & !mark_busy "flush while a pass runs";
    pass := true;
    first := false;
    visits := 0;
    for v : way_t do
      owed[v] := sram[v].valid;
      if wb.write & wb.way = v then owed[v] := wb.rec.valid; endif;
    endfor;
    pop_fifo();
    waiting := false;
  else
    waiting := fifo_count > 0;
  endif;

  free := EVICT_DEPTH - evict_count;
  want := pass | mark_due | expire_en;
  due := want & wait = RESERVE - 1 & FAULT != 5;

  if waiting & !due & free >= reserved() + 1 then
    rd_op.kind := UPDATE;
    rd_op.key := fifo[0].key;
    rd_op.seq := fifo[0].seq;
    rd_op.learn := fifo[0].learn;
    pop_fifo();
  elsif want & !scanning & free >= reserved() + 2 then
    if mark_due then
      rd_op.kind := MARK;
      mark_due := false;
      mark_busy := true;
    else
      rd_op.kind := VISIT;
    endif;
    wait := 0;
  endif;

  -- every read slot counts toward the reserve, held once the visit is due
  if want & rd_op.kind = UPDATE then wait := wait + 1; endif;
  if want & rd_op.kind = NOP & waiting & wait < RESERVE - 1 then wait := wait + 1; endif;
end;

-- ==========================================================================
-- Reset and clock
-- ==========================================================================

ruleset enable : boolean do
  startstate "reset"
  begin
    odd := false;
    for i := 0 to FIFO_DEPTH-1 do
      fifo[i].flush := false;
      undefine fifo[i].key;
      undefine fifo[i].seq;
      undefine fifo[i].learn;
    endfor;
    fifo_count := 0;
    for w : way_t do clear_rec(sram[w]); clear_rec(up_data[w]); endfor;
    plru := 0;
    clear_op(rd_op);
    clear_op(up_op);
    clear_wb(wb);
    evict_count := 0;
    credits := RX_DEPTH;
    expire_en := enable;
    pass := false;
    first := false;
    for w : way_t do mask[w] := false; owed[w] := false; noted[w] := false; endfor;
    visits := 0;
    mark_due := false;
    mark_busy := false;
    wait := 0;
    drain := 0;
    for k : key_t do next_seq[k] := 0; last_seq[k] := 1; held[k] := false; endfor;
    sum := 0;
  end;
end;

procedure clock(age : age_t; credit : boolean);
var scanning : boolean;
begin
  if odd then
    -- read data registered, then the pending write lands
    up_op := rd_op;
    up_data := sram;
    clear_op(rd_op);
    if wb.write then sram[wb.way] := wb.rec; endif;
    if wb.mark then
      marker_enters();
    elsif wb.entry then
      assert evict_count < EVICT_DEPTH "eviction buffer overrun";
      evict_count := evict_count + 1;
    endif;
    wb.landed := true;
  else
    -- the next visit waits until this one has left the update stage
    scanning := up_op.kind = VISIT | up_op.kind = MARK;
    update_stage(age);
    issue_stage(scanning);
  endif;

  -- eviction word toward the top against a credit
  if evict_count > 0 & credits > 0 then
    evict_count := evict_count - 1;
    credits := credits - 1;
  endif;
  if credit then credits := credits + 1; endif;

  -- drain check: no input, the top takes every word
  if drain > 0 then
    if drained() then
      drain := 0;
    else
      assert drain < DRAIN_LIMIT "slice did not drain";
      drain := drain + 1;
    endif;
  endif;

  odd := !odd;
end;

function clock_ok(age : age_t; credit : boolean) : boolean;
begin
  return (age = WAYS | !odd & up_op.kind = VISIT) &
         (credit = (credits < RX_DEPTH) | drain = 0 & !credit);
end;

-- age names the way whose timeout a visit finds reached, WAYS for none
ruleset age : age_t; credit : boolean do

  rule "cycle"
    clock_ok(age, credit)
  ==>
  begin
    clock(age, credit);
  end;

  rule "cycle, start drain"
    drain = 0 & !drained() & clock_ok(age, credit)
  ==>
  begin
    drain := 1;
    clock(age, credit);
  end;

  rule "cycle, flush arrives"
    drain = 0 & fifo_count < FIFO_DEPTH & !pass & !mark_due & !mark_busy &
    (forall i : 0..FIFO_DEPTH-1 do i >= fifo_count | !fifo[i].flush endforall) &
    clock_ok(age, credit)
  ==>
  begin
    clock(age, credit);
    fifo[fifo_count].flush := true;
    fifo_count := fifo_count + 1;
  end;

  ruleset k : key_t; learn : boolean do
    rule "cycle, packet arrives"
      drain = 0 & fifo_count < FIFO_DEPTH & clock_ok(age, credit)
    ==>
    begin
      clock(age, credit);
      fifo[fifo_count].flush := false;
      fifo[fifo_count].key := k;
      fifo[fifo_count].seq := next_seq[k];
      fifo[fifo_count].learn := learn;
      next_seq[k] := 1 - next_seq[k];
      fifo_count := fifo_count + 1;
    end;
  end;

end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "one way per key"
  forall a : way_t do forall b : way_t do
    a = b | !sram[a].valid | !sram[b].valid | sram[a].key != sram[b].key
  endforall endforall;

invariant "packets applied equal packets exported and held"
  sum = stored_sum();

invariant "scanner starved"
  wait < RESERVE;

-- collisions the run must reach

cover "visit right behind an update"
  !odd & up_op.kind = VISIT & wb.kind = UPDATE & wb.write;


cover "update right behind a write of its key"
  !odd & up_op.kind = UPDATE & wb.write & wb.rec.valid & wb.rec.key = up_op.key;

cover "reserved visit ahead of a waiting update"
  odd & fifo_count > 0 & !fifo[0].flush & rd_op.kind = VISIT;
