-- Response pipeline of one vault engine, cycle by cycle

const
  TAGS: 3;
  NODES: 2;
  QUEUE_DEPTH: 1;
  LIST_DEPTH: 1;
  LIST_RESERVE: 1;
  PASS_LIMIT: 1;
  WRITE_BUFFER: 2;
  CREDITS: 2;
  RESULT_CREDITS: 1;
  FAULTS: 1;
  HASH_LOOKUPS: false;

  -- Set to false only to see the checks fail on a design without them
  BYPASS: true;
  RESERVE_CREDIT: true;
  CLEAR_PARKED: true;
  CLEAR_FIRST: true;

type
  tag_t: 0..TAGS-1;
  step_t: 0..NODES;
  wb_index_t: 0..WRITE_BUFFER-1;
  wb_count_t: 0..WRITE_BUFFER;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  list_index_t: 0..LIST_DEPTH-1;
  list_count_t: 0..LIST_DEPTH;
  credit_t: 0..CREDITS;
  result_credit_t: 0..RESULT_CREDITS;

  -- context word: steps done, or RESULT for a parked result
  context_t: record
    step: step_t;
    result: boolean;
  end;

  lookup_t: record
    busy: boolean;        -- tag allocated
    hash: boolean;        -- hash lookups keep their lookup ID in the context
    nodes: step_t;        -- ghost: nodes of the walk
    done: step_t;         -- ghost: nodes processed
    written: boolean;     -- ghost: a context was written for this lookup
    truth: context_t;     -- ghost: last context written
    result: boolean;      -- ghost: result sent
    outstanding: boolean; -- outstanding map
    retired: boolean;
    first: boolean;       -- first-node bit, in flops
    parked: boolean;      -- parked follow-on
    parked_new: boolean;  -- parked new lookup
    parked_result: boolean;
  end;

  write_t: record
    tag: tag_t;
    value: context_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
    err: boolean;
    second: boolean;      -- second flit seen in order
    value: context_t;
  end;

  replay_t: record
    valid: boolean;
    tag: tag_t;
    value: context_t;
  end;

  vault_t: enum { VIDLE, VREQUESTED, VREADY };

var
  lookups: array [tag_t] of lookup_t;
  sram: array [tag_t] of context_t;
  wbuf: array [wb_index_t] of write_t;
  wb_count: wb_count_t;
  queue: array [queue_index_t] of tag_t;
  queue_count: queue_count_t;
  list: array [list_index_t] of tag_t;
  list_count: list_count_t;
  head_passes: 0..PASS_LIMIT;
  credits: credit_t;
  result_credits: result_credit_t;
  results_out: result_credit_t;

  -- pipeline registers: stage k holds the node whose first flit was at the port k cycles ago
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  s5: stage_t;
  replay: replay_t;

  -- input buffer
  input_valid: boolean;
  input_nodes: step_t;
  input_hash: boolean;

  -- vault model
  vault: array [tag_t] of vault_t;
  credit_back: credit_t;
  faults_left: 0..FAULTS;


procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.tag;
  s.err := false;
  s.second := false;
  undefine s.value;
end;

procedure check_tag_idle(t: tag_t);
begin
  assert !lookups[t].outstanding "freed tag still outstanding";
  assert !lookups[t].parked & !lookups[t].parked_new & !lookups[t].parked_result
    "freed tag still parked";
  for i: queue_index_t do
    assert i >= queue_count | queue[i] != t "freed tag still queued";
  endfor;
  for i: list_index_t do
    assert i >= list_count | list[i] != t "freed tag still pending";
  endfor;
end;

procedure free_tag(t: tag_t);
begin
  assert lookups[t].busy "tag freed twice";
  assert lookups[t].result "tag freed without a result";
  check_tag_idle(t);
  lookups[t].busy := false;
  undefine lookups[t].hash;
  undefine lookups[t].nodes;
  undefine lookups[t].done;
  lookups[t].written := false;
  undefine lookups[t].truth;
  lookups[t].result := false;
  lookups[t].retired := false;
  lookups[t].first := false;
  undefine sram[t];
end;

procedure take_result_credit();
begin
  assert result_credits > 0 "result sent without a credit";
  result_credits := result_credits - 1;
end;

-- the result credit is taken before, by the caller
procedure send_result(t: tag_t);
begin
  assert !lookups[t].result "second result for one lookup";
  lookups[t].result := true;
  results_out := results_out + 1;
end;

procedure push_write(t: tag_t; v: context_t);
begin
  assert wb_count < WRITE_BUFFER "write buffer overflow";
  wbuf[wb_count].tag := t;
  wbuf[wb_count].value := v;
  wb_count := wb_count + 1;
  lookups[t].written := true;
  lookups[t].truth := v;
end;

-- context read with the write buffer bypass, newest entry first
function read_context(t: tag_t): context_t;
var v: context_t;
begin
  v := sram[t];
  if BYPASS then
    for i: wb_index_t do
      if i < wb_count & wbuf[i].tag = t then v := wbuf[i].value; endif;
    endfor;
  endif;
  return v;
end;

procedure check_context(t: tag_t; v: context_t);
begin
  assert lookups[t].written "read a context never written for this lookup";
  assert v = lookups[t].truth "read a stale context";
end;

-- A write left by an ended lookup keeps the SRAM word undefined, since a
-- read of it is caught anyway, and so states that differ only there merge.
procedure drain_write();
begin
  if lookups[wbuf[0].tag].written then
    sram[wbuf[0].tag] := wbuf[0].value;
  endif;
  for i: wb_index_t do
    if i + 1 < wb_count then wbuf[i] := wbuf[i + 1]; endif;
  endfor;
  wb_count := wb_count - 1;
  undefine wbuf[wb_count];
end;

procedure push_list(t: tag_t);
begin
  assert list_count < LIST_DEPTH "pending list overflow";
  list[list_count] := t;
  list_count := list_count + 1;
end;

-- Take entry k of the pending list. Any entry may be the oldest one whose
-- bank has no queue entry, but the head goes once it has been passed
-- PASS_LIMIT times.
function take_list(k: list_index_t): tag_t;
var t: tag_t;
    position: list_index_t;
begin
  position := k;
  if position >= list_count | head_passes = PASS_LIMIT then position := 0; endif;
  if position = 0 then
    head_passes := 0;
  else
    head_passes := head_passes + 1;
  endif;
  t := list[position];
  for i: list_index_t do
    if i >= position & i + 1 < list_count then list[i] := list[i + 1]; endif;
  endfor;
  list_count := list_count - 1;
  undefine list[list_count];
  return t;
end;

procedure push_queue(t: tag_t);
begin
  assert queue_count < QUEUE_DEPTH "queue overflow";
  queue[queue_count] := t;
  queue_count := queue_count + 1;
end;

function replay_to_list(r: replay_t): 0..1;
begin
  return (r.valid & !r.value.result) ? 1 : 0;
end;


startstate "after reset"
  for t: tag_t do
    lookups[t].busy := false;
    undefine lookups[t].hash;
    undefine lookups[t].nodes;
    undefine lookups[t].done;
    lookups[t].written := false;
    undefine lookups[t].truth;
    lookups[t].result := false;
    lookups[t].outstanding := false;
    lookups[t].retired := false;
    lookups[t].first := false;
    lookups[t].parked := false;
    lookups[t].parked_new := false;
    lookups[t].parked_result := false;
    undefine sram[t];
    vault[t] := VIDLE;
  endfor;
  undefine wbuf;
  wb_count := 0;
  undefine queue;
  queue_count := 0;
  undefine list;
  list_count := 0;
  head_passes := 0;
  credits := CREDITS;
  result_credits := RESULT_CREDITS;
  results_out := 0;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  replay.valid := false;
  undefine replay.tag;
  undefine replay.value;
  input_valid := false;
  undefine input_nodes;
  undefine input_hash;
  credit_back := 0;
  faults_left := FAULTS;
end;


-- environment between clock edges

ruleset n: 1..NODES do
ruleset hash: boolean do
  rule "lookup arrives at the input buffer"
    !input_valid & (HASH_LOOKUPS | !hash)
  ==>
    input_valid := true;
    input_nodes := n;
    input_hash := hash;
  end;
end;
end;

ruleset t: tag_t do
  rule "vault starts an access"
    vault[t] = VREQUESTED
  ==>
    vault[t] := VREADY;
    credit_back := credit_back + 1;
  end;
end;

rule "port takes a result"
  results_out > 0
==>
  results_out := results_out - 1;
  result_credits := result_credits + 1;
end;


-- one core clock cycle; f = TAGS means no first flit at the port

ruleset f: 0..TAGS do
ruleset err: boolean do
ruleset pick: queue_index_t do
ruleset take: list_index_t do
ruleset lose_second: boolean do
  rule "clock"
    -- a first flit comes only from a started access, or as a stray on a
    -- free tag, and never in the cycle of a second flit
    (f = TAGS
     | ((!s1.valid | lose_second)
        & (vault[f] = VREADY | (faults_left > (lose_second ? 1 : 0) & !lookups[f].busy))))
    & (pick < queue_count | pick = 0)
    & (take < list_count | take = 0)
    & (!lose_second | (faults_left > 0 & s1.valid & !s1.second))
    & (!err | f != TAGS)
  ==>
    var next1: stage_t;
        room: boolean;
        queue_written: boolean;
        slot_used: boolean;
        admitted: boolean;
        t: tag_t;
        v: context_t;
        arriving: replay_t;
        next_replay: replay_t;
  begin
    queue_written := false;
    slot_used := false;
    room := queue_count < QUEUE_DEPTH;
    arriving := replay;
    next_replay.valid := false;
    undefine next_replay.tag;
    undefine next_replay.value;

    -- credits from the vault
    if credit_back > 0 then
      credits := credits + credit_back;
      credit_back := 0;
    endif;

    -- SRAM cycle: the first-flit read, else writes, then replays (results,
    -- follow-ons, new lookups). The choice uses the state at the start of
    -- the cycle, so a drain makes room before stage 5 writes.
    if s1.valid then
      slot_used := true;
    elsif wb_count >= 2 then
      drain_write();
      slot_used := true;
    elsif !replay.valid then
      for r: tag_t do
        if !slot_used & lookups[r].parked_result & result_credits > 0 then
          if RESERVE_CREDIT then take_result_credit(); endif;
          next_replay.valid := true;
          next_replay.tag := r;
          next_replay.value := read_context(r);
          lookups[r].parked_result := false;
          slot_used := true;
        endif;
      endfor;
      for r: tag_t do
        if !slot_used & lookups[r].parked & list_count < LIST_DEPTH then
          next_replay.valid := true;
          next_replay.tag := r;
          next_replay.value := read_context(r);
          lookups[r].parked := false;
          slot_used := true;
        endif;
      endfor;
      for r: tag_t do
        if !slot_used & lookups[r].parked_new & list_count < LIST_DEPTH then
          next_replay.valid := true;
          next_replay.tag := r;
          next_replay.value := read_context(r);
          if CLEAR_PARKED then lookups[r].parked_new := false; endif;
          slot_used := true;
        endif;
      endfor;
    endif;
    if !slot_used & wb_count > 0 then
      drain_write();
      slot_used := true;
    endif;

    -- issue a queue entry whose bank is free (any entry may be the oldest ready one)
    if queue_count > 0 & credits > 0 then
      t := queue[pick];
      assert !lookups[t].outstanding "second access for one tag";
      lookups[t].outstanding := true;
      vault[t] := VREQUESTED;
      credits := credits - 1;
      for i: queue_index_t do
        if i >= pick & i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;

    -- stage 5: follow-on, result or park
    if s5.valid then
      t := s5.tag;
      if CLEAR_FIRST then lookups[t].first := false; endif;
      if s5.err | !s5.second then
        if s5.err then
          lookups[t].done := lookups[t].done + 1;
        endif;
        if result_credits > 0 then
          take_result_credit();
          send_result(t);
          if !lookups[t].retired then free_tag(t); endif;
        else
          v.step := lookups[t].done;
          v.result := true;
          push_write(t, v);
          lookups[t].parked_result := true;
        endif;
      else
        lookups[t].done := lookups[t].done + 1;
        if lookups[t].done = lookups[t].nodes then
          if result_credits > 0 then
            take_result_credit();
            send_result(t);
            free_tag(t);
          else
            v.step := lookups[t].done;
            v.result := true;
            push_write(t, v);
            lookups[t].parked_result := true;
          endif;
        else
          v.step := lookups[t].done;
          v.result := false;
          push_write(t, v);
          if room then
            push_queue(t);
            queue_written := true;
          elsif list_count + replay_to_list(replay) + replay_to_list(next_replay) < LIST_DEPTH then
            push_list(t);
          else
            lookups[t].parked := true;
          endif;
        endif;
      endif;
    endif;

    -- fill the queue from the pending list
    if !queue_written & room & list_count > 0 then
      push_queue(take_list(take));
      queue_written := true;
    endif;

    -- a replay read in the last cycle enters the list or the result merge
    if arriving.valid then
      t := arriving.tag;
      check_context(t, arriving.value);
      if arriving.value.result then
        if !RESERVE_CREDIT then take_result_credit(); endif;
        send_result(t);
        if !lookups[t].retired then free_tag(t); endif;
      else
        push_list(t);
      endif;
    endif;
    replay := next_replay;

    -- node logic stages
    s5 := s4;
    s4 := s3;
    s3 := s2;

    -- stage 2: the second flit must follow the first at once
    s2 := s1;
    if s1.valid then
      if f = TAGS & !lose_second & !s1.second then
        s2.second := true;
      endif;
      if !s2.second then
        -- order break: the tag stays retired until its second flit, which this model never sends
        lookups[s1.tag].retired := true;
      else
        lookups[s1.tag].outstanding := false;
      endif;
      if lose_second then
        faults_left := faults_left - 1;
      endif;
    endif;

    -- stage 1: context read in the cycle after the first flit
    clear_stage(next1);
    if f != TAGS then
      if lookups[f].outstanding & !lookups[f].retired then
        next1.valid := true;
        next1.tag := f;
        next1.err := err;
        vault[f] := VIDLE;
      elsif vault[f] = VREADY then
        -- a real node for a tag that is not outstanding
        error "node returned for a tag without an access";
      else
        faults_left := faults_left - 1;
      endif;
    endif;
    if s1.valid then
      t := s1.tag;
      if lookups[t].first then
        -- port in flops, key offset 16, no best match
        assert lookups[t].done = 0 "a later node took the first-node context";
        assert !lookups[t].hash "a hash lookup took the first-node context";
        v.step := 0;
        v.result := false;
      else
        v := read_context(t);
        check_context(t, v);
      endif;
      assert v.step = lookups[t].done & !v.result "node read the context of another step";
      s2.value := v;
    endif;
    s1 := next1;

    -- admission: a free tag and, for a lookup that writes its context, a
    -- write buffer entry other than the one kept for stage 5
    admitted := false;
    if input_valid then
      for r: tag_t do
        if !admitted & !lookups[r].busy then
          admitted := true;
          room := list_count + replay_to_list(replay) + LIST_RESERVE <= LIST_DEPTH;
          if (room & !input_hash) | wb_count < WRITE_BUFFER - 1 then
            lookups[r].busy := true;
            lookups[r].hash := input_hash;
            lookups[r].nodes := input_nodes;
            lookups[r].done := 0;
            lookups[r].result := false;
            lookups[r].first := !input_hash;
            if input_hash | !room then
              v.step := 0;
              v.result := false;
              push_write(r, v);
            endif;
            if room then
              push_list(r);
            else
              lookups[r].parked_new := true;
            endif;
            input_valid := false;
            undefine input_nodes;
            undefine input_hash;
          endif;
        endif;
      endfor;
    endif;
  end;
end;
end;
end;
end;
end;


-- properties

invariant "one access per tag at the vault"
  forall t: tag_t do
    vault[t] != VIDLE -> (lookups[t].outstanding & lookups[t].busy)
  end;

function places(t: tag_t): 0..16;
var count: 0..16;
begin
  count := 0;
  for i: queue_index_t do
    if i < queue_count & queue[i] = t then count := count + 1; endif;
  endfor;
  for i: list_index_t do
    if i < list_count & list[i] = t then count := count + 1; endif;
  endfor;
  if lookups[t].parked then count := count + 1; endif;
  if lookups[t].parked_new then count := count + 1; endif;
  if lookups[t].parked_result then count := count + 1; endif;
  if replay.valid & replay.tag = t then count := count + 1; endif;
  if vault[t] != VIDLE then count := count + 1; endif;
  if s1.valid & s1.tag = t then count := count + 1; endif;
  if s2.valid & s2.tag = t then count := count + 1; endif;
  if s3.valid & s3.tag = t then count := count + 1; endif;
  if s4.valid & s4.tag = t then count := count + 1; endif;
  if s5.valid & s5.tag = t then count := count + 1; endif;
  return count;
end;

invariant "a lookup is in one place until its result"
  forall t: tag_t do
    places(t) = ((lookups[t].busy & !lookups[t].result) ? 1 : 0)
  end;

function requested(): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if vault[t] = VREQUESTED then count := count + 1; endif;
  endfor;
  return count;
end;

invariant "credits add up"
  credits + credit_back + requested() = CREDITS;

liveness "every lookup ends"
  forall t: tag_t do
    !lookups[t].busy | lookups[t].retired
  end;

-- the cases the checks must see

-- A parked follow-on takes a tag in stage 5 beyond the full queue and list,
-- so at LIST_DEPTH 2 it needs a fourth tag.
cover "follow-on parked"
  LIST_DEPTH > 1 | exists t: tag_t do lookups[t].parked end;

cover "new lookup parked"
  exists t: tag_t do lookups[t].parked_new end;

cover "result parked"
  exists t: tag_t do lookups[t].parked_result end;

cover "replay read bypasses the write buffer"
  exists t: tag_t do
    (lookups[t].parked | lookups[t].parked_new | lookups[t].parked_result)
    & exists i: wb_index_t do i < wb_count & wbuf[i].tag = t end
  end;

cover "first node of a parked new lookup at the port"
  s1.valid & lookups[s1.tag].first & lookups[s1.tag].written;

cover "hash lookup on its first node at the port"
  !HASH_LOOKUPS | (s1.valid & lookups[s1.tag].hash & lookups[s1.tag].done = 0);

cover "pending list head passed"
  LIST_DEPTH = 1 | head_passes = PASS_LIMIT;

cover "queue and list full"
  LIST_DEPTH > 1 | (queue_count = QUEUE_DEPTH & list_count = LIST_DEPTH);

cover "write buffer full"
  wb_count = WRITE_BUFFER;

cover "order break"
  exists t: tag_t do lookups[t].retired end;
