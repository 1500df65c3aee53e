-- Vault link protocol

const
  TAGS: 3;
  CREDITS: 2;
  NODES: 2;
  FAULTS: 2;
  RESETS: 1;

  -- Set to true only to see the checks fail on a bad environment
  LINK_RESET_ALONE: false;
  LATE_DUPLICATE: false;
  DRAINED_REQUEST_PATH: true;

type
  tag_t: 0..TAGS-1;
  credit_t: 0..CREDITS;
  node_t: 1..NODES;

  -- engine view of a tag
  tag_state_t: enum { TFREE, TQUEUED, TOUT, TRETIRED };

  -- controller view of a tag
  access_t: enum { CNONE, CWAIT, CREADY };

  engine_tag_t: record
    state: tag_state_t;
    nodes: node_t;        -- nodes left to read, the current one included
    result: boolean;      -- a result has been sent for this lookup
  end;

  access_rec_t: record
    state: access_t;
    live: boolean;        -- ghost: belongs to the access the engine waits for
  end;

  flit_t: record
    valid: boolean;
    last: boolean;
    tag: tag_t;
    err: boolean;
    live: boolean;
  end;

var
  -- vault engine
  engine_reset: boolean;
  link_en: boolean;
  credits: credit_t;
  tags: array [tag_t] of engine_tag_t;
  expect_second: boolean;
  expect_tag: tag_t;
  expect_err: boolean;
  expect_live: boolean;

  -- request wire, one request in flight
  request_valid: boolean;
  request_tag: tag_t;
  request_live: boolean;

  -- credit wire
  credits_in_flight: credit_t;

  -- link controller
  link_reset: boolean;
  link_sees_enable: boolean;
  owe_initial: boolean;
  initial_credits: credit_t;
  accesses: array [tag_t] of access_rec_t;
  second_pending: boolean;
  second_tag: tag_t;
  second_live: boolean;
  late: flit_t;

  -- reset sequence and budgets
  reset_asserted: boolean;
  engine_entered: boolean;
  link_entered: boolean;
  resets_left: 0..RESETS;
  faults_left: 0..FAULTS;


function waiting_accesses(): credit_t;
var count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if accesses[t].state = CWAIT then count := count + 1; endif;
  endfor;
  return count;
end;

-- end a lookup with a result, at most once
procedure send_result(t: tag_t);
begin
  assert !tags[t].result "second result for one lookup";
  tags[t].result := true;
end;

procedure free_tag(t: tag_t);
begin
  assert tags[t].state = TOUT | tags[t].state = TRETIRED "tag freed twice";
  assert tags[t].result "tag freed without a result";
  tags[t].state := TFREE;
  undefine tags[t].nodes;
  tags[t].result := false;
end;

-- the access of tag t is no longer awaited, so any flit still on its way is stale
procedure kill_access(t: tag_t);
begin
  if accesses[t].state != CNONE then accesses[t].live := false; endif;
  if second_pending & second_tag = t then second_live := false; endif;
  if late.valid & late.tag = t then late.live := false; endif;
  if request_valid & request_tag = t then request_live := false; endif;
end;

procedure clear_engine();
begin
  for t: tag_t do
    kill_access(t);
    tags[t].state := TFREE;
    undefine tags[t].nodes;
    tags[t].result := false;
  endfor;
  credits := 0;
  link_en := false;
  expect_second := false;
  undefine expect_tag;
  expect_err := false;
  expect_live := false;
end;

procedure clear_link();
begin
  for t: tag_t do
    accesses[t].state := CNONE;
    accesses[t].live := false;
  endfor;
  second_pending := false;
  undefine second_tag;
  second_live := false;
  initial_credits := 0;
  link_sees_enable := false;
  owe_initial := true;
  late.valid := false;
  undefine late.tag;
  late.last := false;
  late.err := false;
  late.live := false;
end;

-- engine capture stage: one wire cycle, with a flit or without
procedure capture(f: flit_t);
begin
  if engine_reset then
    return;
  endif;

  -- a first flit whose second did not follow breaks the order
  if expect_second & !(f.valid & f.last & f.tag = expect_tag) then
    assert tags[expect_tag].state = TOUT "order break on a tag not outstanding";
    send_result(expect_tag);
    tags[expect_tag].state := TRETIRED;
    kill_access(expect_tag);
    expect_second := false;
  endif;

  if !f.valid then
    return;
  endif;

  if !f.last then
    -- first flit: processed only when its tag is outstanding
    if tags[f.tag].state = TOUT then
      expect_second := true;
      expect_tag := f.tag;
      expect_err := f.err;
      expect_live := f.live;
    endif;
  elsif expect_second & f.tag = expect_tag then
    -- node complete
    assert expect_live & f.live "node data from another access";
    expect_second := false;
    if expect_err | f.err then
      send_result(f.tag);
      free_tag(f.tag);
    elsif tags[f.tag].nodes = 1 then
      send_result(f.tag);
      free_tag(f.tag);
    else
      tags[f.tag].nodes := tags[f.tag].nodes - 1;
      tags[f.tag].state := TQUEUED;
    endif;
    undefine expect_tag;
    expect_err := false;
    expect_live := false;
  elsif tags[f.tag].state = TRETIRED then
    -- late second flit of an order break frees its tag
    free_tag(f.tag);
  endif;
end;


startstate "reset done"
  engine_reset := false;
  link_reset := false;
  request_valid := false;
  undefine request_tag;
  request_live := false;
  clear_link();
  clear_engine();
  credits_in_flight := 0;
  reset_asserted := false;
  engine_entered := false;
  link_entered := false;
  resets_left := RESETS;
  faults_left := FAULTS;
end;


-- engine: admission, issue, link enable

ruleset t: tag_t do
  ruleset n: node_t do
    rule "admit a lookup"
      !engine_reset & tags[t].state = TFREE
    ==>
      tags[t].state := TQUEUED;
      tags[t].nodes := n;
    end;
  end;

  rule "issue a request"
    !engine_reset & link_en & credits > 0 & !request_valid & tags[t].state = TQUEUED
  ==>
    credits := credits - 1;
    tags[t].state := TOUT;
    request_valid := true;
    request_tag := t;
    request_live := true;
  end;
end;

rule "raise link_en a cycle after reset"
  !engine_reset & !link_en
==>
  link_en := true;
end;

rule "take a credit"
  credits_in_flight > 0
==>
  credits_in_flight := credits_in_flight - 1;
  if !engine_reset & link_en then
    assert credits < CREDITS "credit count above the link's credits";
    credits := credits + 1;
  endif;
end;


-- link controller

rule "controller samples link_en"
  !link_reset & link_sees_enable != link_en
==>
  link_sees_enable := link_en;
end;

rule "controller owes its credits"
  !link_reset & owe_initial & link_sees_enable
==>
  owe_initial := false;
  initial_credits := CREDITS;
end;

rule "return an initial credit"
  !link_reset & initial_credits > 0 & link_sees_enable
==>
  assert credits_in_flight < CREDITS "credit wire overflow";
  initial_credits := initial_credits - 1;
  credits_in_flight := credits_in_flight + 1;
end;

rule "controller takes a request"
  request_valid
==>
  if !link_reset then
    assert waiting_accesses() < CREDITS "request beyond the credits";
    assert accesses[request_tag].state = CNONE "second request for one tag";
    accesses[request_tag].state := CWAIT;
    accesses[request_tag].live := request_live;
  endif;
  request_valid := false;
  undefine request_tag;
  request_live := false;
end;

ruleset t: tag_t do
  rule "start an access and return its credit"
    !link_reset & accesses[t].state = CWAIT & link_sees_enable
  ==>
    assert credits_in_flight < CREDITS "credit wire overflow";
    accesses[t].state := CREADY;
    credits_in_flight := credits_in_flight + 1;
  end;

  ruleset e: boolean do
    rule "send a first flit"
      !link_reset & !second_pending & accesses[t].state = CREADY
    ==>
      var f: flit_t;
    begin
      f.valid := true;
      f.last := false;
      f.tag := t;
      f.err := e;
      f.live := accesses[t].live;
      second_pending := true;
      second_tag := t;
      second_live := accesses[t].live;
      accesses[t].state := CNONE;
      accesses[t].live := false;
      capture(f);
    end;
  end;
end;

ruleset e: boolean do
  rule "send the second flit"
    !link_reset & second_pending
  ==>
    var f: flit_t;
  begin
    f.valid := true;
    f.last := true;
    f.tag := second_tag;
    f.err := e;
    f.live := second_live;
    second_pending := false;
    undefine second_tag;
    second_live := false;
    capture(f);
  end;
end;

rule "idle wire cycle"
  expect_second & !second_pending
==>
  var f: flit_t;
begin
  f.valid := false;
  undefine f.last;
  undefine f.tag;
  undefine f.err;
  undefine f.live;
  capture(f);
end;


-- faults on the response wire

rule "fault: lose the second flit"
  faults_left > 0 & !link_reset & second_pending
==>
  faults_left := faults_left - 1;
  second_pending := false;
  undefine second_tag;
  second_live := false;
end;

rule "fault: delay the second flit"
  faults_left > 0 & !link_reset & second_pending & !late.valid
==>
  faults_left := faults_left - 1;
  late.valid := true;
  late.last := true;
  late.tag := second_tag;
  late.err := false;
  late.live := second_live;
  second_pending := false;
  undefine second_tag;
  second_live := false;
end;

rule "fault: deliver the delayed flit"
  late.valid & !second_pending & !(expect_second & expect_tag = late.tag)
==>
  var f: flit_t;
begin
  f := late;
  late.valid := false;
  undefine late.tag;
  late.last := false;
  late.err := false;
  late.live := false;
  capture(f);
end;

ruleset t: tag_t do
  ruleset l: boolean do
    -- A stray flit never carries the tag of an outstanding access as a first
    -- flit, nor follows a first flit of its own tag as a second flit: no
    -- check at the port can tell those from real flits.
    rule "fault: stray flit"
      faults_left > 0 & !second_pending & !engine_reset
      & (l | tags[t].state != TOUT | LATE_DUPLICATE)
      & !(l & expect_second & expect_tag = t)
    ==>
      var f: flit_t;
    begin
      faults_left := faults_left - 1;
      f.valid := true;
      f.last := l;
      f.tag := t;
      f.err := false;
      f.live := false;
      capture(f);
    end;
  end;
end;


ruleset t: tag_t do
  -- a whole node sent twice, or with a corrupted tag
  rule "fault: stray node"
    faults_left > 0 & !second_pending & !engine_reset & !link_reset
    & (tags[t].state != TOUT | LATE_DUPLICATE)
  ==>
    var f: flit_t;
  begin
    faults_left := faults_left - 1;
    f.valid := true;
    f.last := false;
    f.tag := t;
    f.err := false;
    f.live := false;
    second_pending := true;
    second_tag := t;
    second_live := false;
    capture(f);
  end;
end;


-- core reset: both ends enter reset in either order, and leave it only
-- after both are in, which the minimum reset length guarantees

rule "assert core reset"
  resets_left > 0 & !reset_asserted
==>
  resets_left := resets_left - 1;
  reset_asserted := true;
  engine_entered := false;
  link_entered := false;
end;

rule "engine enters reset"
  reset_asserted & !engine_entered
==>
  engine_entered := true;
  engine_reset := true;
  clear_engine();
end;

rule "controller enters reset"
  reset_asserted & !link_entered & !LINK_RESET_ALONE
==>
  link_entered := true;
  link_reset := true;
  clear_link();
end;

-- A request issued before the engine entered reset must reach the
-- controller while it is still in reset, or it becomes a stale access.
rule "controller leaves reset"
  link_reset & (engine_entered | LINK_RESET_ALONE) & link_entered
  & (!request_valid | !DRAINED_REQUEST_PATH)
==>
  link_reset := false;
  link_sees_enable := false;
end;

rule "engine leaves reset"
  engine_reset & link_entered & engine_entered & credits_in_flight = 0 & !request_valid
==>
  engine_reset := false;
end;

rule "reset sequence ends"
  reset_asserted & !engine_reset & !link_reset & engine_entered & (link_entered | LINK_RESET_ALONE)
==>
  reset_asserted := false;
end;

-- reset of the link controller alone, outside the contract
rule "controller reset alone"
  LINK_RESET_ALONE & resets_left > 0 & !link_reset
==>
  resets_left := resets_left - 1;
  link_reset := true;
  link_entered := true;
  clear_link();
end;

rule "controller leaves a lone reset"
  LINK_RESET_ALONE & link_reset & !reset_asserted
==>
  link_reset := false;
end;


-- properties

function credit_sum(): 0..CREDITS*3+TAGS+1;
begin
  return credits + credits_in_flight + initial_credits + waiting_accesses()
         + (request_valid ? 1 : 0);
end;

invariant "credits add up to the link's credits"
  reset_asserted | link_reset
  | (owe_initial & credit_sum() = 0)
  | (!owe_initial & credit_sum() = CREDITS);

invariant "an outstanding tag has one access"
  forall t: tag_t do
    (accesses[t].state != CNONE & accesses[t].live) -> tags[t].state = TOUT
  end;

liveness "every lookup ends"
  forall t: tag_t do
    tags[t].state = TFREE | tags[t].state = TRETIRED
  end;

-- the cases the checks must see

cover "two accesses outstanding"
  exists t: tag_t do exists u: tag_t do
    t != u & tags[t].state = TOUT & tags[u].state = TOUT
  end end;

cover "lookup waits for a credit"
  credits = 0 & link_en & exists t: tag_t do tags[t].state = TQUEUED end;

cover "follow-on queued"
  exists t: tag_t do tags[t].state = TQUEUED & tags[t].nodes < NODES end;

cover "tag retired by an order break"
  exists t: tag_t do tags[t].state = TRETIRED end;

cover "late second flit on its way to a retired tag"
  late.valid & tags[late.tag].state = TRETIRED;

cover "reset with an access at the controller"
  reset_asserted & exists t: tag_t do accesses[t].state != CNONE end;

cover "initial credits returned after a reset"
  resets_left = 0 & !reset_asserted & !owe_initial & link_en;
