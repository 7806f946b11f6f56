const
  WORDS : 2;
  NIBBLES : 2;
  WAYS : 2;
  VERSIONS : 3;
  MISS_ENTRIES : 2;
  WAITERS : 3;
  WAIT_CREDITS : 3;
  WB_ENTRIES : 2;
  MISS_CREDITS : 2;
  BUMPS : 2;
  RESETS : 0;
  KEEPS : 0;
  MAX_MISS_WAIT : 8;
  -- FAULT selects a known-bad rule, with which make expects a given check to fail
  --   1  the fill is abandoned only for bumps that attached before its grant
  --   2  the miss entry closes one cycle after the fill writes
  --   3  a bump or fill may be granted two cycles after another one
  --   4  the lane skips only a grant, so keeps without lookup still leave
  --   5  a new miss entry reads DRAM even while its word is in the writeback buffer
  FAULT : 0;

type
  word_t : 0..WORDS-1;
  nibble_t : 0..NIBBLES-1;
  way_t : 0..WAYS-1;
  version_t : 0..VERSIONS-1;
  entry_t : 0..MISS_ENTRIES-1;
  data_t : array [nibble_t] of version_t;
  mask_t : array [nibble_t] of boolean;

  kind_t : enum { K_NONE, K_CHECK, K_BUMP, K_FILL };

  -- one pipeline register; checks look at nibble 0 of their word
  stage_t : record
    kind : kind_t;
    word : word_t;
    mask : mask_t;
    low : version_t;
    hit : boolean;
    way : way_t;
    data : data_t;
  end;

  line_t : record
    valid : boolean;
    word : word_t;
    data : data_t;
  end;

  waiter_t : record
    kind : kind_t;
    mask : mask_t;
    low : version_t;
  end;

  fill_state_t : enum { FS_NONE, FS_REQUESTED, FS_GRANTED, FS_CLOSING };
  miss_t : record
    valid : boolean;
    word : word_t;
    has_data : boolean;
    data : data_t;
    count : 0..WAITERS;
    waiter : array [0..WAITERS-1] of waiter_t;
    fill : fill_state_t;
    bump_attached : boolean;
    bump_before_grant : boolean;
    close_wait : 0..2;
  end;

  writeback_t : record
    word : word_t;
    data : data_t;
    mask : mask_t;
    landed : boolean;
  end;

  answer_t : record
    valid : boolean;
    word : word_t;
    low : version_t;
    value : version_t;
  end;

  -- port output slots, counted from the grant cycle to the port register
  slot_t : enum { P_EMPTY, P_CHECK, P_KEEP };

var
  grant : stage_t;
  stage : array [1..4] of stage_t;
  since_rmw : 0..4;
  way : array [way_t] of line_t;
  round_robin : way_t;
  miss : array [entry_t] of miss_t;
  writeback : array [0..WB_ENTRIES-1] of writeback_t;
  writeback_count : 0..WB_ENTRIES;
  dram : array [word_t] of data_t;

  wait_credits : 0..WAIT_CREDITS;
  writeback_credits : 0..WB_ENTRIES;
  miss_credits : 0..MISS_CREDITS;
  miss_field : answer_t;
  miss_queue : array [0..MISS_CREDITS-1] of answer_t;
  miss_queue_count : 0..MISS_CREDITS;
  miss_wait : 0..MAX_MISS_WAIT;
  port_slot : array [0..5] of slot_t;
  skip_open : boolean;

  count : array [word_t] of data_t;
  pending : array [word_t] of array [nibble_t] of 0..BUMPS;
  bumps_left : 0..BUMPS;
  checks_out : 0..WAIT_CREDITS + MISS_CREDITS + 1;
  resets_left : 0..RESETS;

-- helpers

function plus(a : version_t; b : version_t) : version_t;
begin
  return (a + b) % VERSIONS;
end;

function distance(a : version_t; b : version_t) : version_t;
begin
  return (b + VERSIONS - a) % VERSIONS;
end;

function newest_nibble(w : word_t; n : nibble_t) : version_t;
var v : version_t;
begin
  v := dram[w][n];
  for i : 0..WB_ENTRIES-1 do
    if i < writeback_count then
      if writeback[i].word = w then
        v := writeback[i].data[n];
      endif;
    endif;
  endfor;
  return v;
end;

function in_writeback(w : word_t) : boolean;
begin
  return exists i : 0..WB_ENTRIES-1 do i < writeback_count & writeback[i].word = w endexists;
end;

function rmw(k : kind_t) : boolean;
begin
  return k = K_BUMP | k = K_FILL;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.kind := K_NONE;
end;

procedure clear_miss(e : entry_t);
begin
  undefine miss[e];
  miss[e].valid := false;
  miss[e].count := 0;
end;

procedure clear_answer(var a : answer_t);
begin
  undefine a;
  a.valid := false;
end;

procedure answer_check(w : word_t; low : version_t; value : version_t);
begin
  if checks_out = 0 then
    error "check answered twice";
  endif;
  checks_out := checks_out - 1;
  if distance(low, value) > distance(low, count[w][0]) then
    error "check answered with a version that never existed in its lifetime";
  endif;
  if pending[w][0] = 0 & value != count[w][0] & distance(low, count[w][0]) = 0 then
    error "check answered with a stale version";
  endif;
end;

procedure push_writeback(w : word_t; d : data_t; m : mask_t);
begin
  if writeback_count = WB_ENTRIES then
    error "writeback buffer full at a bump";
  endif;
  writeback[writeback_count].word := w;
  writeback[writeback_count].data := d;
  writeback[writeback_count].mask := m;
  writeback[writeback_count].landed := false;
  writeback_count := writeback_count + 1;
end;

procedure main_reset();
begin
  clear_stage(grant);
  for i : 1..4 do clear_stage(stage[i]); endfor;
  since_rmw := 4;
  for x : way_t do
    undefine way[x];
    way[x].valid := false;
  endfor;
  round_robin := 0;
  for e : entry_t do clear_miss(e); endfor;
  undefine writeback;
  writeback_count := 0;
  wait_credits := WAIT_CREDITS;
  writeback_credits := WB_ENTRIES;
  miss_credits := MISS_CREDITS;
  clear_answer(miss_field);
  for i : 0..MISS_CREDITS-1 do clear_answer(miss_queue[i]); endfor;
  miss_queue_count := 0;
  miss_wait := 0;
  for i : 0..5 do port_slot[i] := P_EMPTY; endfor;
  skip_open := false;
  checks_out := 0;
  for w : word_t do
    for n : nibble_t do
      count[w][n] := dram[w][n];
      pending[w][n] := 0;
    endfor;
  endfor;
end;

startstate "power on"
begin
  for w : word_t do
    for n : nibble_t do dram[w][n] := 0; endfor;
  endfor;
  main_reset();
  bumps_left := BUMPS;
  resets_left := RESETS;
endstartstate;

-- one clock cycle; the ruleset picks what cru_order is asked for and what the
-- AXI4 port does in this cycle
--   request: 0 nothing, 1 check of word 0, 2 check of word 1, 3 keep without lookup,
--            4 + 2 * w bump of granule 1 of word w, 5 + 2 * w bump of both granules
--   axi: 0 nothing, 1 the oldest read returns, 2 the oldest write lands or, if it
--        has landed, is answered

ruleset request : 0..3 + 2 * WORDS; axi : 0..2 do
  -- an AXI4 response needs a read or write that was outstanding when the cycle
  -- began, and inputs that change nothing are left out
  rule "clock"
    (request < 4 | bumps_left > 0) & (request != 3 | KEEPS = 1) & (request != 2 | WORDS > 1)
    & (axi != 1 | exists i : entry_t do miss[i].valid & !miss[i].has_data endexists)
    & (axi != 2 | writeback_count > 0)
  ==>
  var next : stage_t;
  var s1 : stage_t;
  var s2 : stage_t;
  var s3 : stage_t;
  var s4 : stage_t;
  var w : word_t;
  var m : mask_t;
  var d : data_t;
  var e : 0..MISS_ENTRIES;
  var fill_wanted : 0..MISS_ENTRIES;
  var may_rmw : boolean;
  var reserved : boolean;
  var skip : boolean;
  var lane_keep : boolean;
  var found : boolean;
  var victim : way_t;
  var resolved : boolean;
  var served : boolean;
  var credit_back : 0..2;
  var a : answer_t;
  var was_closing : array [entry_t] of boolean;
  begin
    for i : entry_t do
      was_closing[i] := miss[i].valid & miss[i].fill = FS_CLOSING;
    endfor;
    s1 := stage[1];
    s2 := stage[2];
    s3 := stage[3];
    s4 := stage[4];
    if request >= 4 then
      w := (request - 4) / 2;
      for n : nibble_t do
        m[n] := n != 0 | (request - 4) % 2 = 1;
      endfor;
    elsif request = 1 | request = 2 then
      w := request - 1;
    endif;

    -- grant of cru_order: a fill first, then the sequencer, then the lane
    reserved := since_rmw = 2;
    if FAULT = 3 then
      may_rmw := since_rmw >= 1 & !reserved;
    else
      may_rmw := since_rmw >= 3;
    endif;
    fill_wanted := MISS_ENTRIES;
    for i : entry_t do
      if miss[i].valid & miss[i].fill = FS_REQUESTED then
        fill_wanted := i;
      endif;
    endfor;
    skip := miss_queue_count > 0 & !skip_open;
    clear_stage(next);
    lane_keep := false;
    if fill_wanted < MISS_ENTRIES & may_rmw then
      -- the fill carries the entry's data as it is at the grant
      next.kind := K_FILL;
      next.word := miss[fill_wanted].word;
      next.data := miss[fill_wanted].data;
      miss[fill_wanted].fill := FS_GRANTED;
      miss[fill_wanted].bump_before_grant := miss[fill_wanted].bump_attached;
    elsif request >= 4 then
      if bumps_left > 0 & may_rmw & writeback_credits > 0 & wait_credits > 0 then
        next.kind := K_BUMP;
        next.word := w;
        next.mask := m;
        bumps_left := bumps_left - 1;
        writeback_credits := writeback_credits - 1;
        wait_credits := wait_credits - 1;
        for n : nibble_t do
          if m[n] then
            count[w][n] := plus(count[w][n], 1);
            pending[w][n] := pending[w][n] + 1;
          endif;
        endfor;
      endif;
    elsif request = 1 | request = 2 then
      -- a check of a granule that a pending free is bumping is held
      if !reserved & !skip & wait_credits > 0 & pending[w][0] = 0 then
        next.kind := K_CHECK;
        next.word := w;
        next.low := count[w][0];
        wait_credits := wait_credits - 1;
        checks_out := checks_out + 1;
      endif;
    elsif request = 3 & KEEPS = 1 then
      lane_keep := !skip | FAULT = 4;
    endif;
    if rmw(next.kind) then
      since_rmw := 0;
    elsif since_rmw < 4 then
      since_rmw := since_rmw + 1;
    endif;
    if skip then
      skip_open := true;
    endif;

    -- port output register: a hit, then a keep, then a miss response
    if port_slot[5] = P_EMPTY & miss_queue_count > 0 then
      a := miss_queue[0];
      answer_check(a.word, a.low, a.value);
      for i : 0..MISS_CREDITS-1 do
        if i + 1 < miss_queue_count then
          miss_queue[i] := miss_queue[i + 1];
        endif;
      endfor;
      clear_answer(miss_queue[miss_queue_count - 1]);
      miss_queue_count := miss_queue_count - 1;
      miss_credits := miss_credits + 1;
      miss_wait := 0;
      skip_open := false;
    elsif miss_queue_count > 0 then
      if miss_wait = MAX_MISS_WAIT then
        error "miss response starved behind the port's other responses";
      endif;
      miss_wait := miss_wait + 1;
    endif;
    if s4.kind = K_CHECK & !s4.hit then
      port_slot[4] := P_EMPTY;
    endif;
    for i : 0..4 do
      port_slot[5 - i] := port_slot[4 - i];
    endfor;
    if next.kind = K_CHECK then
      port_slot[0] := P_CHECK;
    elsif lane_keep then
      port_slot[0] := P_KEEP;
    else
      port_slot[0] := P_EMPTY;
    endif;

    -- miss field into the queue of cru_order
    if miss_field.valid then
      if miss_queue_count = MISS_CREDITS then
        error "miss response without a queue entry";
      endif;
      miss_queue[miss_queue_count] := miss_field;
      miss_queue_count := miss_queue_count + 1;
    endif;
    clear_answer(miss_field);
    credit_back := 0;

    -- g+5: the SRAMs capture the write of a bump or fill
    if s4.kind = K_BUMP & s4.hit then
      if !way[s4.way].valid | way[s4.way].word != s4.word then
        error "bump writes a way that no longer holds its word";
      endif;
      way[s4.way].data := s4.data;
      push_writeback(s4.word, s4.data, s4.mask);
    elsif s4.kind = K_CHECK & s4.hit then
      answer_check(s4.word, s4.low, s4.data[0]);
    elsif s4.kind = K_FILL then
      e := MISS_ENTRIES;
      for i : entry_t do
        if miss[i].valid & miss[i].fill = FS_GRANTED then e := i; endif;
      endfor;
      if e = MISS_ENTRIES then
        error "fill without a granted miss entry";
      endif;
      if (FAULT = 1 & miss[e].bump_before_grant) | (FAULT != 1 & miss[e].bump_attached) then
        miss[e].fill := FS_NONE;
      else
        if exists i : 0..WAITERS-1 do i < miss[e].count & miss[e].waiter[i].kind = K_BUMP endexists then
          error "fill written while a bump waits for its word";
        endif;
        for x : way_t do
          if way[x].valid & way[x].word = miss[e].word then
            error "fill of a word that is already cached";
          endif;
        endfor;
        way[s4.way].valid := true;
        way[s4.way].word := miss[e].word;
        way[s4.way].data := s4.data;
        round_robin := (s4.way + 1) % WAYS;
        miss[e].fill := FS_CLOSING;
        if FAULT = 2 then
          miss[e].close_wait := 1;
        else
          miss[e].close_wait := 2;
        endif;
      endif;
    endif;

    -- g+4: hits give back their credit, a miss enters the waiting list
    if (s3.kind = K_CHECK | s3.kind = K_BUMP) & s3.hit then
      credit_back := credit_back + 1;
    elsif s3.kind = K_CHECK | s3.kind = K_BUMP then
      e := MISS_ENTRIES;
      for i : entry_t do
        if miss[i].valid & miss[i].word = s3.word then e := i; endif;
      endfor;
      if e = MISS_ENTRIES then
        for i : entry_t do
          if !miss[i].valid then e := i; endif;
        endfor;
        if e = MISS_ENTRIES then
          error "miss buffer full";
        endif;
        miss[e].valid := true;
        miss[e].word := s3.word;
        miss[e].fill := FS_NONE;
        miss[e].bump_attached := false;
        miss[e].bump_before_grant := false;
        if in_writeback(s3.word) & FAULT != 5 then
          miss[e].has_data := true;
          for n : nibble_t do
            miss[e].data[n] := newest_nibble(s3.word, n);
          endfor;
        else
          miss[e].has_data := false;
        endif;
      elsif was_closing[e] & miss[e].close_wait = 1 & miss[e].count = 0 then
        error "waiter attached to a miss entry that closes in the same cycle";
      endif;
      if miss[e].count = WAITERS then
        error "waiting list overflow";
      endif;
      miss[e].waiter[miss[e].count].kind := s3.kind;
      if s3.kind = K_BUMP then
        miss[e].waiter[miss[e].count].mask := s3.mask;
        if miss[e].fill = FS_REQUESTED | miss[e].fill = FS_GRANTED then
          miss[e].bump_attached := true;
        endif;
      else
        miss[e].waiter[miss[e].count].low := s3.low;
      endif;
      miss[e].count := miss[e].count + 1;
    endif;

    -- miss entries: close, resolve one waiter, ask for one fill
    for i : entry_t do
      if was_closing[i] then
        if miss[i].close_wait > 0 then
          miss[i].close_wait := miss[i].close_wait - 1;
        endif;
        if miss[i].close_wait = 0 & miss[i].count = 0 then
          clear_miss(i);
        endif;
      endif;
    endfor;
    resolved := false;
    for i : entry_t do
      if !resolved & miss[i].valid & miss[i].has_data & miss[i].count > 0 then
        if miss[i].waiter[0].kind = K_CHECK then
          if miss_credits > 0 then
            miss_field.valid := true;
            miss_field.word := miss[i].word;
            miss_field.low := miss[i].waiter[0].low;
            miss_field.value := miss[i].data[0];
            miss_credits := miss_credits - 1;
            resolved := true;
          endif;
        else
          d := miss[i].data;
          for n : nibble_t do
            if miss[i].waiter[0].mask[n] then
              d[n] := plus(d[n], 1);
            endif;
          endfor;
          miss[i].data := d;
          push_writeback(miss[i].word, d, miss[i].waiter[0].mask);
          resolved := true;
        endif;
        if resolved then
          for j : 0..WAITERS-1 do
            if j + 1 < miss[i].count then
              miss[i].waiter[j] := miss[i].waiter[j + 1];
            endif;
          endfor;
          undefine miss[i].waiter[miss[i].count - 1];
          miss[i].count := miss[i].count - 1;
          credit_back := credit_back + 1;
          if miss[i].count = 0 & miss[i].fill = FS_CLOSING & miss[i].close_wait = 0 then
            clear_miss(i);
          endif;
        endif;
      endif;
    endfor;
    found := exists i : entry_t do
      miss[i].valid & (miss[i].fill = FS_REQUESTED | miss[i].fill = FS_GRANTED)
    endexists;
    for i : entry_t do
      if !found & miss[i].valid & miss[i].has_data & miss[i].fill = FS_NONE
         & !(exists j : 0..WAITERS-1 do j < miss[i].count & miss[i].waiter[j].kind = K_BUMP endexists) then
        miss[i].fill := FS_REQUESTED;
        miss[i].bump_attached := false;
        found := true;
      endif;
    endfor;

    -- pipeline registers
    stage[4] := s3;
    if s3.kind = K_BUMP & s3.hit then
      for n : nibble_t do
        if s3.mask[n] then
          stage[4].data[n] := plus(s3.data[n], 1);
        endif;
      endfor;
    endif;
    stage[3] := s2;

    -- g+2: the SRAMs capture the read, and a write at the same edge means a lost slot
    stage[2] := s1;
    if s1.kind != K_NONE then
      if s4.kind = K_FILL | (s4.kind = K_BUMP & s4.hit) then
        error "SRAM read and write in one cycle";
      endif;
    endif;
    if s1.kind = K_CHECK | s1.kind = K_BUMP then
      stage[2].hit := false;
      for x : way_t do
        if way[x].valid & way[x].word = s1.word then
          stage[2].hit := true;
          stage[2].way := x;
          stage[2].data := way[x].data;
        endif;
      endfor;
      if !stage[2].hit then
        undefine stage[2].way;
        undefine stage[2].data;
      endif;
    elsif s1.kind = K_FILL then
      victim := round_robin;
      for x : way_t do
        if !way[x].valid then victim := x; endif;
      endfor;
      stage[2].hit := false;
      stage[2].way := victim;
    endif;
    stage[1] := grant;
    grant := next;
    wait_credits := wait_credits + credit_back;

    -- AXI4: reads are answered in order, writes land and are answered in order
    served := false;
    if axi = 1 then
      for i : entry_t do
        if !served & miss[i].valid & !miss[i].has_data then
          miss[i].has_data := true;
          miss[i].data := dram[miss[i].word];
          served := true;
        endif;
      endfor;
    endif;
    served := false;
    if axi = 2 & writeback_count > 0 & writeback[0].landed then
      for n : nibble_t do
        if writeback[0].mask[n] then
          pending[writeback[0].word][n] := pending[writeback[0].word][n] - 1;
        endif;
      endfor;
      for i : 0..WB_ENTRIES-1 do
        if i + 1 < writeback_count then
          writeback[i] := writeback[i + 1];
        endif;
      endfor;
      undefine writeback[writeback_count - 1];
      writeback_count := writeback_count - 1;
      writeback_credits := writeback_credits + 1;
    elsif axi = 2 then
      for i : 0..WB_ENTRIES-1 do
        if !served & i < writeback_count then
          if !writeback[i].landed then
            dram[writeback[i].word] := writeback[i].data;
            writeback[i].landed := true;
            served := true;
          endif;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- main reset, at which a write that has not landed may or may not reach DRAM
-- and every bump whose write was answered must already be there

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
    for w : word_t do
      for n : nibble_t do
        if distance(dram[w][n], count[w][n]) > pending[w][n] then
          error "a bump whose write was answered is not in DRAM at reset";
        endif;
      endfor;
    endfor;
    main_reset();
    resets_left := resets_left - 1;
  endrule;
endruleset;

function bumps_waiting(w : word_t; n : nibble_t) : 0..BUMPS;
var k : 0..BUMPS;
begin
  k := 0;
  for e : entry_t do
    for j : 0..WAITERS-1 do
      if j < miss[e].count & miss[e].word = w then
        if miss[e].waiter[j].kind = K_BUMP then
          if miss[e].waiter[j].mask[n] then k := k + 1; endif;
        endif;
      endif;
    endfor;
  endfor;
  return k;
end;

function bumps_writing(w : word_t; n : nibble_t) : 0..BUMPS;
var k : 0..BUMPS;
begin
  k := 0;
  for i : 0..WB_ENTRIES-1 do
    if i < writeback_count then
      if writeback[i].word = w & writeback[i].mask[n] then k := k + 1; endif;
    endif;
  endfor;
  return k;
end;

-- checks

invariant "cached word equals the newest value"
  forall x : way_t do
    way[x].valid -> forall n : nibble_t do way[x].data[n] = newest_nibble(way[x].word, n) endforall
  endforall;

invariant "no bump lost"
  forall w : word_t do
    forall n : nibble_t do
      pending[w][n] = 0 -> newest_nibble(w, n) = count[w][n]
    endforall
  endforall;

invariant "DRAM holds every bump after all writes"
  writeback_count = 0 ->
    forall w : word_t do forall n : nibble_t do
      pending[w][n] = 0 -> dram[w][n] = count[w][n]
    endforall endforall;

invariant "one copy of each word"
  forall x : way_t do forall y : way_t do
    (x != y & way[x].valid & way[y].valid) -> way[x].word != way[y].word
  endforall endforall;

function checks_held() : 0..WAIT_CREDITS + MISS_CREDITS + 1;
var n : 0..WAIT_CREDITS + MISS_CREDITS + 1;
begin
  n := 0;
  if grant.kind = K_CHECK then n := n + 1; endif;
  for i : 1..3 do
    if stage[i].kind = K_CHECK then n := n + 1; endif;
  endfor;
  if stage[4].kind = K_CHECK & stage[4].hit then n := n + 1; endif;
  for e : entry_t do
    for j : 0..WAITERS-1 do
      if j < miss[e].count then
        if miss[e].waiter[j].kind = K_CHECK then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  if miss_field.valid then n := n + 1; endif;
  return n + miss_queue_count;
end;

-- every check or bump granted and not yet finished is in exactly one place, and
-- a missed one leaves the pipeline when it joins the waiting list
invariant "no check lost"
  checks_held() = checks_out;

invariant "no bump lost in flight"
  forall w : word_t do forall n : nibble_t do
    pending[w][n] =
      (grant.kind = K_BUMP & grant.word = w & grant.mask[n] ? 1 : 0)
      + (stage[1].kind = K_BUMP & stage[1].word = w & stage[1].mask[n] ? 1 : 0)
      + (stage[2].kind = K_BUMP & stage[2].word = w & stage[2].mask[n] ? 1 : 0)
      + (stage[3].kind = K_BUMP & stage[3].word = w & stage[3].mask[n] ? 1 : 0)
      + (stage[4].kind = K_BUMP & stage[4].hit & stage[4].word = w & stage[4].mask[n] ? 1 : 0)
      + bumps_waiting(w, n) + bumps_writing(w, n)
  endforall endforall;
