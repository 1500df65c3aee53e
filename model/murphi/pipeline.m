-- Response pipeline of one vault engine, cycle by cycle

const
  TAGS: 3;
  NODES: 2;
  QUEUE_DEPTH: 1;
  FIFO_DEPTH: 1;
  WRITE_BUFFER: 2;
  CREDITS: 2;
  RESULT_CREDITS: 1;
  FAULTS: 1;

  -- Set to false only to see the checks fail on a design without them
  BYPASS: true;
  RESERVE_CREDIT: true;

type
  tag_t: 0..TAGS-1;
  step_t: 0..NODES;
  wb_index_t: 0..WRITE_BUFFER-1;
  wb_count_t: 0..WRITE_BUFFER;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  credit_t: 0..CREDITS;
  result_credit_t: 0..RESULT_CREDITS;

  -- context word: steps done, or RESULT for a parked result
  context_t: record
    step: step_t;
    result: boolean;
  end;

  lookup_t: record
    busy: boolean;        -- tag allocated
    nodes: step_t;        -- ghost: nodes of the walk
    done: step_t;         -- ghost: nodes processed
    truth: context_t;     -- ghost: last context written
    result: boolean;      -- ghost: result sent
    outstanding: boolean; -- outstanding map
    retired: boolean;
    parked: boolean;      -- parked follow-on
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
  fifo: array [fifo_index_t] of tag_t;
  fifo_count: fifo_count_t;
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
  assert !lookups[t].parked & !lookups[t].parked_result "freed tag still parked";
  for i: queue_index_t do
    assert i >= queue_count | queue[i] != t "freed tag still queued";
  endfor;
  for i: fifo_index_t do
    assert i >= fifo_count | fifo[i] != t "freed tag still pending";
  endfor;
end;

procedure free_tag(t: tag_t);
begin
  assert lookups[t].busy "tag freed twice";
  assert lookups[t].result "tag freed without a result";
  check_tag_idle(t);
  lookups[t].busy := false;
  undefine lookups[t].nodes;
  undefine lookups[t].done;
  undefine lookups[t].truth;
  lookups[t].result := false;
  lookups[t].retired := false;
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

procedure drain_write();
begin
  sram[wbuf[0].tag] := wbuf[0].value;
  for i: wb_index_t do
    if i + 1 < wb_count then wbuf[i] := wbuf[i + 1]; endif;
  endfor;
  wb_count := wb_count - 1;
  undefine wbuf[wb_count];
end;

procedure push_fifo(t: tag_t);
begin
  assert fifo_count < FIFO_DEPTH "pending FIFO overflow";
  fifo[fifo_count] := t;
  fifo_count := fifo_count + 1;
end;

function pop_fifo(): tag_t;
var t: tag_t;
begin
  t := fifo[0];
  for i: fifo_index_t do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  return t;
end;

procedure push_queue(t: tag_t);
begin
  assert queue_count < QUEUE_DEPTH "queue overflow";
  queue[queue_count] := t;
  queue_count := queue_count + 1;
end;

function parked_follow_ons(): boolean;
begin
  return exists t: tag_t do lookups[t].parked end;
end;

function any_parked_result(): boolean;
begin
  return exists t: tag_t do lookups[t].parked_result end;
end;


startstate "after reset"
  for t: tag_t do
    lookups[t].busy := false;
    undefine lookups[t].nodes;
    undefine lookups[t].done;
    undefine lookups[t].truth;
    lookups[t].result := false;
    lookups[t].outstanding := false;
    lookups[t].retired := false;
    lookups[t].parked := false;
    lookups[t].parked_result := false;
    undefine sram[t];
    vault[t] := VIDLE;
  endfor;
  undefine wbuf;
  wb_count := 0;
  undefine queue;
  queue_count := 0;
  undefine fifo;
  fifo_count := 0;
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
  credit_back := 0;
  faults_left := FAULTS;
end;


-- environment between clock edges

ruleset n: 1..NODES do
  rule "lookup arrives at the input buffer"
    !input_valid
  ==>
    input_valid := true;
    input_nodes := n;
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
ruleset lose_second: boolean do
  rule "clock"
    -- a first flit comes only from a started access, or as a stray on a
    -- free tag, and never in the cycle of a second flit
    (f = TAGS
     | ((!s1.valid | lose_second)
        & (vault[f] = VREADY | (faults_left > (lose_second ? 1 : 0) & !lookups[f].busy))))
    & (pick < queue_count | pick = 0)
    & (!lose_second | (faults_left > 0 & s1.valid & !s1.second))
    & (!err | f != TAGS)
  ==>
    var next1: stage_t;
        room: boolean;
        queue_written: boolean;
        slot_used: boolean;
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

    -- SRAM cycle: the first-flit read, else writes, then replays. The
    -- choice uses the state at the start of the cycle, so a drain makes
    -- room before stage 5 writes.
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
        if !slot_used & lookups[r].parked & fifo_count < FIFO_DEPTH then
          next_replay.valid := true;
          next_replay.tag := r;
          next_replay.value := read_context(r);
          lookups[r].parked := false;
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
          elsif fifo_count + (replay.valid & !replay.value.result ? 1 : 0)
                + (next_replay.valid & !next_replay.value.result ? 1 : 0) < FIFO_DEPTH then
            push_fifo(t);
          else
            lookups[t].parked := true;
          endif;
        endif;
      endif;
    endif;

    -- fill the queue from the pending FIFO head
    if !queue_written & room & fifo_count > 0 then
      push_queue(pop_fifo());
      queue_written := true;
    endif;

    -- a replay read in the last cycle enters the FIFO or the result merge
    if arriving.valid then
      t := arriving.tag;
      assert arriving.value = lookups[t].truth "replay read a stale context";
      if arriving.value.result then
        if !RESERVE_CREDIT then take_result_credit(); endif;
        send_result(t);
        if !lookups[t].retired then free_tag(t); endif;
      else
        push_fifo(t);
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
      v := read_context(s1.tag);
      assert v = lookups[s1.tag].truth "node read a stale context";
      assert v.step = lookups[s1.tag].done & !v.result "node read the context of another step";
      s2.value := v;
    endif;
    s1 := next1;

    -- admission: a free tag, no parked follow-on, FIFO room and a write buffer entry
    if input_valid & !parked_follow_ons() & !(replay.valid & !replay.value.result)
       & fifo_count < FIFO_DEPTH & wb_count < WRITE_BUFFER - 1 then
      for r: tag_t do
        if input_valid & !lookups[r].busy then
          lookups[r].busy := true;
          lookups[r].nodes := input_nodes;
          lookups[r].done := 0;
          lookups[r].result := false;
          v.step := 0;
          v.result := false;
          push_write(r, v);
          push_fifo(r);
          input_valid := false;
          undefine input_nodes;
        endif;
      endfor;
    endif;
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

cover "follow-on parked"
  exists t: tag_t do lookups[t].parked end;

cover "result parked"
  exists t: tag_t do lookups[t].parked_result end;

cover "replay read bypasses the write buffer"
  exists t: tag_t do
    (lookups[t].parked | lookups[t].parked_result)
    & exists i: wb_index_t do i < wb_count & wbuf[i].tag = t end
  end;

cover "admission held by a parked follow-on"
  input_valid & parked_follow_ons();

cover "queue and FIFO full"
  queue_count = QUEUE_DEPTH & fifo_count = FIFO_DEPTH;

cover "write buffer full"
  wb_count = WRITE_BUFFER;

cover "order break"
  exists t: tag_t do lookups[t].retired end;
