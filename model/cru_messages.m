const
  WORDS : 2;
  GRANULES : 1;
  CHECKS : 1;
  FREES : 2;
  SERIALS : 2;
  WB_ENTRIES : 2;
  QUEUE : 3;
  WAITERS : 3;
  HAZARDS : 1;
  RESETS : 0;
  ERRORS : 1;
  HAZARD_PORT : 1;
  -- FAULT selects a known-bad rule, with which make expects a given check to fail
  --   1  the epoch is taken one step after the pending match
  --   2  the epoch counter falls when the response reaches cru_order
  --   3  a new miss entry reads DRAM even while its word is in the writeback buffer
  --   4  writes of one bank may reach DRAM out of order
  --   5  the epoch flips when a free becomes pending, without waiting for the other epoch to drain
  --   6  a read error on a bump ends the bump without the error flag
  --   7  a read error on a bump drops the bump without a completion
  --   8  the epoch flips after a free becomes pending, without waiting for the other epoch to drain
  FAULT : 0;

type
  word_t : 0..WORDS-1;
  nibble_t : 0..GRANULES-1;
  granule_t : 0..WORDS*GRANULES-1;
  check_t : 0..CHECKS-1;
  free_t : 0..FREES-1;
  serial_t : 0..SERIALS-1;
  epoch_t : 0..1;

  -- a granule's version is the set of frees applied to it, so a lost or
  -- doubled bump is visible and not hidden by the count
  version_t : array [serial_t] of boolean;
  data_t : array [nibble_t] of version_t;
  mask_t : array [nibble_t] of boolean;

  check_state_t : enum { C_IDLE, C_MATCHED, C_HELD, C_SENT, C_WAIT, C_QUEUED };
  check_rec_t : record
    state : check_state_t;
    granule : granule_t;
    epoch : epoch_t;
    version : version_t;
    read_error : boolean;
  end;

  free_state_t : enum { F_IDLE, F_EMPTY, F_PENDING };
  epoch_wait_t : enum { W_FLIP, W_DRAIN, W_DONE };
  free_rec_t : record
    state : free_state_t;
    first : granule_t;
    last : granule_t;
    serial : serial_t;
    next_word : 0..WORDS;
    outstanding : 0..WORDS;
    flag : boolean;
    epoch_wait : epoch_wait_t;
    epoch : epoch_t;
    waits_for : array [check_t] of boolean;
    failed : boolean;
  end;

  op_kind_t : enum { OP_CHECK, OP_BUMP };
  op_t : record
    kind : op_kind_t;
    check : check_t;
    free : free_t;
    word : word_t;
    mask : mask_t;
  end;

  waiter_t : record
    kind : op_kind_t;
    check : check_t;
    free : free_t;
    mask : mask_t;
  end;

  miss_t : record
    valid : boolean;
    has_data : boolean;
    filled : boolean;
    data : data_t;
    count : 0..WAITERS;
    waiter : array [0..WAITERS-1] of waiter_t;
  end;

  writeback_t : record
    word : word_t;
    data : data_t;
    free : free_t;
    landed : boolean;
    rejected : boolean;
  end;

  line_t : record
    valid : boolean;
    data : data_t;
  end;

  serial_rec_t : record
    used : boolean;
    acked : boolean;
    first : granule_t;
    last : granule_t;
  end;

var
  check : array [check_t] of check_rec_t;
  free : array [free_t] of free_rec_t;
  pending_order : array [free_t] of free_t;
  pending_count : 0..FREES;
  current_epoch : epoch_t;
  epoch_count : array [epoch_t] of 0..CHECKS;
  writeback_credits : 0..WB_ENTRIES;

  queue : array [0..QUEUE-1] of op_t;
  queue_count : 0..QUEUE;
  cache : array [word_t] of line_t;
  miss : array [word_t] of miss_t;
  writeback : array [0..WB_ENTRIES-1] of writeback_t;
  writeback_count : 0..WB_ENTRIES;
  dram : array [word_t] of data_t;

  hazard : array [0..HAZARDS-1] of granule_t;
  hazard_count : 0..HAZARDS;

  serial : array [serial_t] of serial_rec_t;
  next_serial : 0..SERIALS;
  resets_left : 0..RESETS;
  write_failed : boolean;

-- range helpers

function covers(first : granule_t; last : granule_t; g : granule_t) : boolean;
begin
  return first <= g & g <= last;
end;

function word_mask(first : granule_t; last : granule_t; w : word_t) : mask_t;
var m : mask_t;
begin
  for i : nibble_t do
    m[i] := covers(first, last, w * GRANULES + i);
  endfor;
  return m;
end;

function any_mask(m : mask_t) : boolean;
begin
  return exists i : nibble_t do m[i] endexists;
end;

function held(g : granule_t) : boolean;
begin
  return exists f : free_t do
    free[f].state = F_PENDING & covers(free[f].first, free[f].last, g)
  endexists;
end;

function sequencer_turn(f : free_t) : boolean;
begin
  for i : free_t do
    if i < pending_count then
      if free[pending_order[i]].next_word < WORDS then
        return pending_order[i] = f;
      endif;
    endif;
  endfor;
  return false;
end;

-- clearing of idle records

procedure clear_check(c : check_t);
begin
  check[c].state := C_IDLE;
  undefine check[c].granule;
  undefine check[c].epoch;
  undefine check[c].version;
  undefine check[c].read_error;
end;

procedure clear_free(f : free_t);
begin
  free[f].state := F_IDLE;
  undefine free[f].first;
  undefine free[f].last;
  undefine free[f].serial;
  undefine free[f].next_word;
  undefine free[f].outstanding;
  undefine free[f].flag;
  undefine free[f].epoch_wait;
  undefine free[f].epoch;
  undefine free[f].waits_for;
  undefine free[f].failed;
end;

procedure clear_miss(w : word_t);
begin
  miss[w].valid := false;
  undefine miss[w].has_data;
  undefine miss[w].filled;
  undefine miss[w].data;
  miss[w].count := 0;
  undefine miss[w].waiter;
end;

procedure clear_line(w : word_t);
begin
  cache[w].valid := false;
  undefine cache[w].data;
end;

-- newest copy of a word, as DRAM will hold it after every write

function is_newest(w : word_t; a : data_t) : boolean;
var d : data_t;
begin
  d := dram[w];
  for i : 0..WB_ENTRIES-1 do
    if i < writeback_count & writeback[i].word = w then
      d := writeback[i].data;
    endif;
  endfor;
  return forall i : nibble_t do forall s : serial_t do a[i][s] = d[i][s] endforall endforall;
end;

-- bank datapath

procedure push_writeback(w : word_t; d : data_t; f : free_t);
begin
  if writeback_count = WB_ENTRIES then
    error "writeback buffer full at a bump";
  endif;
  writeback[writeback_count].word := w;
  writeback[writeback_count].data := d;
  writeback[writeback_count].free := f;
  writeback[writeback_count].landed := false;
  writeback[writeback_count].rejected := false;
  writeback_count := writeback_count + 1;
end;

procedure apply_bump(var d : data_t; m : mask_t; f : free_t);
begin
  for i : nibble_t do
    if m[i] then
      if d[i][free[f].serial] then
        error "bump applied twice";
      endif;
      d[i][free[f].serial] := true;
    endif;
  endfor;
end;

procedure respond(c : check_t; v : version_t);
begin
  if check[c].state != C_SENT & check[c].state != C_WAIT then
    error "response for a check that is not in the bank";
  endif;
  check[c].state := C_QUEUED;
  check[c].version := v;
  check[c].read_error := false;
  if FAULT = 2 then
    epoch_count[check[c].epoch] := epoch_count[check[c].epoch] - 1;
  endif;
end;

procedure bump_done(f : free_t; e : boolean);
begin
  if free[f].state != F_PENDING | free[f].outstanding = 0 then
    error "bump completion for a free that expects none";
  endif;
  free[f].outstanding := free[f].outstanding - 1;
  free[f].flag := free[f].flag | e;
  if writeback_credits = WB_ENTRIES then
    error "writeback credit returned twice";
  endif;
  writeback_credits := writeback_credits + 1;
end;

procedure attach(w : word_t; o : op_t);
var n : 0..WAITERS;
begin
  if !miss[w].valid then
    miss[w].valid := true;
    miss[w].filled := false;
    miss[w].has_data := false;
    if FAULT != 3 then
      for i : 0..WB_ENTRIES-1 do
        if i < writeback_count & writeback[i].word = w & !writeback[i].rejected then
          miss[w].data := writeback[i].data;
          miss[w].has_data := true;
        endif;
      endfor;
    endif;
  endif;
  n := miss[w].count;
  if n = WAITERS then
    error "waiting list full";
  endif;
  miss[w].waiter[n].kind := o.kind;
  if o.kind = OP_CHECK then
    miss[w].waiter[n].check := o.check;
    check[o.check].state := C_WAIT;
  else
    miss[w].waiter[n].free := o.free;
    miss[w].waiter[n].mask := o.mask;
  endif;
  miss[w].count := n + 1;
end;

procedure pop_waiter(w : word_t);
begin
  for i : 0..WAITERS-1 do
    if i + 1 < miss[w].count then
      miss[w].waiter[i] := miss[w].waiter[i + 1];
    endif;
  endfor;
  undefine miss[w].waiter[miss[w].count - 1];
  miss[w].count := miss[w].count - 1;
end;

procedure enqueue(o : op_t);
begin
  queue[queue_count] := o;
  queue_count := queue_count + 1;
end;

-- main reset of the clk domain, which DRAM, the serial table and the reset
-- budget survive

procedure main_reset();
begin
  for c : check_t do clear_check(c); endfor;
  for f : free_t do clear_free(f); endfor;
  undefine pending_order;
  pending_count := 0;
  current_epoch := 0;
  for e : epoch_t do epoch_count[e] := 0; endfor;
  writeback_credits := WB_ENTRIES;
  undefine queue;
  queue_count := 0;
  for w : word_t do
    clear_line(w);
    clear_miss(w);
  endfor;
  undefine writeback;
  writeback_count := 0;
  undefine hazard;
  hazard_count := 0;
end;

startstate "power on"
begin
  main_reset();
  for w : word_t do
    for i : nibble_t do
      for s : serial_t do dram[w][i][s] := false; endfor;
    endfor;
  endfor;
  for s : serial_t do
    serial[s].used := false;
    serial[s].acked := false;
    undefine serial[s].first;
    undefine serial[s].last;
  endfor;
  next_serial := 0;
  resets_left := RESETS;
  write_failed := false;
endstartstate;

-- check port

procedure match(c : check_t);
var o : op_t;
begin
  if held(check[c].granule) then
    check[c].state := C_HELD;
  elsif FAULT = 1 then
    check[c].state := C_MATCHED;
  else
    check[c].state := C_SENT;
    check[c].epoch := current_epoch;
    epoch_count[current_epoch] := epoch_count[current_epoch] + 1;
    undefine o;
    o.kind := OP_CHECK;
    o.check := c;
    o.word := check[c].granule / GRANULES;
    enqueue(o);
  endif;
end;

ruleset c : check_t; g : granule_t do
  rule "check accepted"
    check[c].state = C_IDLE & queue_count < QUEUE
  ==>
  begin
    check[c].granule := g;
    match(c);
  endrule;
endruleset;

ruleset c : check_t do
  rule "held check matched again"
    check[c].state = C_HELD & queue_count < QUEUE
  ==>
  begin
    match(c);
  endrule;

  rule "late epoch"
    check[c].state = C_MATCHED & queue_count < QUEUE
  ==>
  var o : op_t;
  begin
    check[c].state := C_SENT;
    check[c].epoch := current_epoch;
    epoch_count[current_epoch] := epoch_count[current_epoch] + 1;
    undefine o;
    o.kind := OP_CHECK;
    o.check := c;
    o.word := check[c].granule / GRANULES;
    enqueue(o);
  endrule;

  rule "check response at the port"
    check[c].state = C_QUEUED
  ==>
  var g : granule_t;
  begin
    g := check[c].granule;
    if !check[c].read_error then
      for s : serial_t do
        if serial[s].acked & covers(serial[s].first, serial[s].last, g) & !check[c].version[s] then
          error "check answered from a version older than an acknowledged free";
        endif;
      endfor;
    endif;
    for f : free_t do
      if free[f].state = F_PENDING then
        free[f].waits_for[c] := false;
      endif;
    endfor;
    if FAULT != 2 then
      epoch_count[check[c].epoch] := epoch_count[check[c].epoch] - 1;
    endif;
    clear_check(c);
  endrule;
endruleset;

-- free port, pending queue and epochs

procedure flip_epoch();
begin
  for f : free_t do
    if free[f].state = F_PENDING then
      if free[f].epoch_wait = W_FLIP then
        free[f].epoch_wait := W_DRAIN;
        free[f].epoch := current_epoch;
      endif;
    endif;
  endfor;
  current_epoch := 1 - current_epoch;
end;

-- a free holds its range from the step in which it enters the queue, and
-- its epoch flips in a later step
ruleset f : free_t; first : granule_t; last : granule_t do
  rule "free becomes pending"
    free[f].state = F_IDLE & first <= last & next_serial < SERIALS
  ==>
  begin
    free[f].state := F_PENDING;
    free[f].first := first;
    free[f].last := last;
    free[f].serial := next_serial;
    serial[next_serial].used := true;
    serial[next_serial].first := first;
    serial[next_serial].last := last;
    next_serial := next_serial + 1;
    free[f].next_word := 0;
    free[f].outstanding := 0;
    free[f].flag := false;
    free[f].failed := false;
    free[f].epoch_wait := W_FLIP;
    for c : check_t do
      free[f].waits_for[c] := check[c].state = C_SENT | check[c].state = C_WAIT
                              | check[c].state = C_QUEUED | check[c].state = C_MATCHED;
    endfor;
    pending_order[pending_count] := f;
    pending_count := pending_count + 1;
    if FAULT = 5 then
      flip_epoch();
    endif;
  endrule;
endruleset;

-- one flip serves every free that waits for one
rule "epoch flips"
  (exists f : free_t do free[f].state = F_PENDING & free[f].epoch_wait = W_FLIP endexists)
  & (FAULT = 8 | epoch_count[1 - current_epoch] = 0)
==>
begin
  flip_epoch();
endrule;

ruleset f : free_t do
  rule "empty free accepted"
    free[f].state = F_IDLE
  ==>
  begin
    free[f].state := F_EMPTY;
  endrule;

  rule "empty free acknowledged"
    free[f].state = F_EMPTY
  ==>
  begin
    clear_free(f);
  endrule;

  -- the drain is recorded once, because the old epoch can fill again after a
  -- later flip
  rule "epoch drained"
    free[f].state = F_PENDING & free[f].epoch_wait = W_DRAIN & epoch_count[free[f].epoch] = 0
  ==>
  begin
    free[f].epoch_wait := W_DONE;
    undefine free[f].epoch;
  endrule;

  rule "bump sent"
    free[f].state = F_PENDING & sequencer_turn(f)
  ==>
  var o : op_t;
  var m : mask_t;
  var w : word_t;
  begin
    w := free[f].next_word;
    m := word_mask(free[f].first, free[f].last, w);
    if !any_mask(m) then
      free[f].next_word := w + 1;
    elsif writeback_credits > 0 & queue_count < QUEUE then
      writeback_credits := writeback_credits - 1;
      undefine o;
      o.kind := OP_BUMP;
      o.free := f;
      o.word := w;
      o.mask := m;
      enqueue(o);
      free[f].outstanding := free[f].outstanding + 1;
      free[f].next_word := w + 1;
    endif;
  endrule;

  rule "free acknowledged"
    free[f].state = F_PENDING & free[f].next_word = WORDS
    & free[f].outstanding = 0 & free[f].epoch_wait = W_DONE
  ==>
  var k : 0..FREES;
  begin
    for c : check_t do
      if free[f].waits_for[c] then
        error "acknowledge before a check that passed the match earlier";
      endif;
    endfor;
    if free[f].flag != free[f].failed then
      error "acknowledge error flag does not match the failed accesses";
    endif;
    if !free[f].flag then
      serial[free[f].serial].acked := true;
    endif;
    k := 0;
    for i : free_t do
      if i < pending_count & pending_order[i] != f then
        pending_order[k] := pending_order[i];
        k := k + 1;
      endif;
    endfor;
    pending_count := k;
    for i : free_t do
      if i >= k then undefine pending_order[i]; endif;
    endfor;
    clear_free(f);
  endrule;
endruleset;

-- write-hazard port

ruleset g : granule_t do
  rule "hazard accepted"
    HAZARD_PORT = 1 & hazard_count < HAZARDS
  ==>
  begin
    hazard[hazard_count] := g;
    hazard_count := hazard_count + 1;
  endrule;
endruleset;

rule "hazard granted"
  hazard_count > 0 & !held(hazard[0])
==>
begin
  for i : 0..HAZARDS-1 do
    if i + 1 < hazard_count then
      hazard[i] := hazard[i + 1];
    endif;
  endfor;
  undefine hazard[hazard_count - 1];
  hazard_count := hazard_count - 1;
endrule;

-- bank

rule "bank lookup"
  queue_count > 0
==>
var o : op_t;
var w : word_t;
var d : data_t;
begin
  o := queue[0];
  for i : 0..QUEUE-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  w := o.word;
  if cache[w].valid then
    if o.kind = OP_CHECK then
      respond(o.check, cache[w].data[check[o.check].granule % GRANULES]);
    else
      d := cache[w].data;
      apply_bump(d, o.mask, o.free);
      cache[w].data := d;
      push_writeback(w, d, o.free);
    endif;
  else
    attach(w, o);
  endif;
endrule;

ruleset w : word_t do
  rule "eviction"
    cache[w].valid & !miss[w].valid
  ==>
  begin
    clear_line(w);
  endrule;

  rule "read response okay"
    miss[w].valid & !miss[w].has_data
  ==>
  begin
    miss[w].data := dram[w];
    miss[w].has_data := true;
  endrule;

  rule "read response error"
    ERRORS = 1 & miss[w].valid & !miss[w].has_data
  ==>
  var c : check_t;
  begin
    for i : 0..WAITERS-1 do
      if i < miss[w].count then
        if miss[w].waiter[i].kind = OP_CHECK then
          c := miss[w].waiter[i].check;
          if check[c].state != C_WAIT then
            error "read error for a check that is not waiting";
          endif;
          check[c].state := C_QUEUED;
          check[c].read_error := true;
          if FAULT = 2 then
            epoch_count[check[c].epoch] := epoch_count[check[c].epoch] - 1;
          endif;
        else
          if FAULT != 6 then
            free[miss[w].waiter[i].free].failed := true;
          endif;
          if FAULT != 7 then
            bump_done(miss[w].waiter[i].free, FAULT != 6);
          endif;
        endif;
      endif;
    endfor;
    clear_miss(w);
  endrule;

  rule "waiter resolved"
    miss[w].valid & miss[w].has_data & miss[w].count > 0
  ==>
  var x : waiter_t;
  var d : data_t;
  begin
    x := miss[w].waiter[0];
    pop_waiter(w);
    if x.kind = OP_CHECK then
      respond(x.check, miss[w].data[check[x.check].granule % GRANULES]);
    else
      d := miss[w].data;
      apply_bump(d, x.mask, x.free);
      miss[w].data := d;
      push_writeback(w, d, x.free);
    endif;
  endrule;

  rule "fill"
    miss[w].valid & miss[w].has_data & !miss[w].filled
    & !(exists i : 0..WAITERS-1 do i < miss[w].count & miss[w].waiter[i].kind = OP_BUMP endexists)
  ==>
  begin
    if cache[w].valid then
      error "fill of a word that is cached";
    endif;
    cache[w].valid := true;
    cache[w].data := miss[w].data;
    miss[w].filled := true;
  endrule;

  rule "miss entry closed"
    miss[w].valid & miss[w].filled & miss[w].count = 0
  ==>
  begin
    clear_miss(w);
  endrule;
endruleset;

-- AXI4 writes on one ID: they land in order and their responses return in order

ruleset i : 0..WB_ENTRIES-1 do
  rule "write lands"
    i < writeback_count & !writeback[i].landed
    & (FAULT = 4 | forall j : 0..WB_ENTRIES-1 do j < i -> writeback[j].landed endforall)
  ==>
  begin
    dram[writeback[i].word] := writeback[i].data;
    writeback[i].landed := true;
  endrule;

  rule "write rejected"
    ERRORS = 1 & i < writeback_count & !writeback[i].landed
    & forall j : 0..WB_ENTRIES-1 do j < i -> writeback[j].landed endforall
  ==>
  begin
    writeback[i].landed := true;
    writeback[i].rejected := true;
    free[writeback[i].free].failed := true;
    write_failed := true;
  endrule;
endruleset;

rule "write response"
  writeback_count > 0 & writeback[0].landed
==>
begin
  bump_done(writeback[0].free, writeback[0].rejected);
  for i : 0..WB_ENTRIES-1 do
    if i + 1 < writeback_count then
      writeback[i] := writeback[i + 1];
    endif;
  endfor;
  undefine writeback[writeback_count - 1];
  writeback_count := writeback_count - 1;
endrule;

-- main reset, at which each write that has not landed may or may not reach DRAM

ruleset lands : 0..3 do
  rule "main reset"
    resets_left > 0
  ==>
  begin
    for i : 0..WB_ENTRIES-1 do
      if i < writeback_count & !writeback[i].landed & (lands / (i + 1)) % 2 = 1 then
        dram[writeback[i].word] := writeback[i].data;
      endif;
    endfor;
    main_reset();
    resets_left := resets_left - 1;
  endrule;
endruleset;

-- checks

invariant "acknowledged bumps are in DRAM"
  forall s : serial_t do
    serial[s].acked ->
      forall g : granule_t do
        covers(serial[s].first, serial[s].last, g) -> dram[g / GRANULES][g % GRANULES][s]
      endforall
  endforall;

-- a rejected write leaves DRAM behind the cache, and its free is acknowledged
-- with the error flag, so these two are checked only until the first one

invariant "cached word equals the newest value"
  write_failed | forall w : word_t do
    cache[w].valid -> is_newest(w, cache[w].data)
  endforall;

invariant "miss entry data equals the newest value"
  write_failed | forall w : word_t do
    (miss[w].valid & miss[w].has_data & !miss[w].filled) -> is_newest(w, miss[w].data)
  endforall;

liveness "every request completes"
  (forall c : check_t do check[c].state = C_IDLE endforall)
  & (forall f : free_t do free[f].state = F_IDLE endforall)
  & hazard_count = 0 & queue_count = 0 & writeback_count = 0
  & (forall w : word_t do !miss[w].valid endforall);
