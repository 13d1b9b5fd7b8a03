-- Register access messages

const
  -- Size: one tile, two leaves, two registers in one group of each leaf.
  -- SPLIT 1 puts leaf 1 under mid router B, SPLIT 0 puts both leaves under mid router A.
  SPLIT : 1;
  ENTRIES : 2;
  TAGS : 2;
  ROOT_DEPTH : 2;
  RESPONSE_DEPTH : 1;
  LEAF_DEPTH : 1;
  HOST_DEPTH : 1;
  ISSUE_DEPTH : 3;
  LOCAL_DEPTH : 2;
  REQUESTS : 4;

  -- Scenario: 0 traffic, 1 configuration, 2 resets, 3 memory BIST
  SCENARIO : 0;

  -- Traffic runs write LEAF_CREDIT of this many leaves, counted from leaf 1
  CREDIT_WRITES : 2;

  -- Set by models/run.sh for the variants that must fail.
  -- VARIANT 0: the protocol with the rules that the models led to
  -- VARIANT 1: a credit write takes effect while a request waits for that credit
  -- VARIANT 2: the hub may leave reset before the tile has entered it
  -- VARIANT 3: the core side takes requests after it has seen a host reset
  -- VARIANT 4: the hub request credit counter resets to the FIFO depth
  -- VARIANT 5: the leaves may leave reset before the tile has entered it
  VARIANT : 0;

type
  leaf_t : 0..1;
  mid_t : 0..1;
  reg_t : 0..1;
  value_t : 0..REQUESTS;
  credit_t : 0..LEAF_DEPTH;
  counter_t : -LEAF_DEPTH..LEAF_DEPTH;
  tag_t : 0..TAGS-1;
  entry_t : 0..ENTRIES-1;
  sequence_t : 0..REQUESTS;
  opcode_t : enum { READ, WRITE, BROADCAST, CFG_READ, CFG_WRITE };
  target_t : enum { LEAF_REGISTER, TILE_RANGE, MID_RANGE, LEAF_RANGE, LEAF_CREDIT, BIST_CONTROL, BIST_STATUS };
  status_t : enum { OKAY, DECODE_ERROR };
  slot_t : enum { FREE, RESERVED, FILLED };

  request_t : record
    opcode : opcode_t;
    target : target_t;
    leaf : leaf_t;
    reg : reg_t;
    data : value_t;
    tag : tag_t;
    sequence : sequence_t;
  end;

  response_t : record
    tag : tag_t;
    status : status_t;
    data : value_t;
    sequence : sequence_t;
  end;

  expectation_t : record
    sequence : sequence_t;
    status : status_t;
    data : value_t;
    any_data : boolean;
  end;

var
  -- Host and the clock-domain crossing
  host_requests : 0..REQUESTS;
  host_reads : sequence_t;
  serial : value_t;
  resets_left : 0..1;
  expect : array [0..REQUESTS-1] of expectation_t;
  expect_count : 0..REQUESTS;
  request_fifo : array [0..HOST_DEPTH-1] of request_t;
  request_count : 0..HOST_DEPTH;
  response_fifo : array [0..HOST_DEPTH-1] of response_t;
  response_count : 0..HOST_DEPTH;
  host_in_reset : boolean;
  core_saw_host_reset : boolean;

  -- Reference, in host order
  ref_value : array [leaf_t] of array [reg_t] of value_t;
  ref_known : array [leaf_t] of array [reg_t] of boolean;
  ref_tile_range : boolean;
  ref_mid_range : array [mid_t] of boolean;
  ref_leaf_range : array [leaf_t] of boolean;
  ref_credit : array [leaf_t] of credit_t;

  -- Hub
  hub_in_reset : boolean;
  tile_range : boolean;
  bist_running : boolean;
  wcb_valid : array [reg_t] of boolean;
  wcb_leaf : leaf_t;
  wcb_data : array [reg_t] of value_t;
  issue_queue : array [0..ISSUE_DEPTH-1] of request_t;
  issue_count : 0..ISSUE_DEPTH;
  hub_credit : 0..ROOT_DEPTH;
  response_credits_sent : boolean;
  tag_next : tag_t;
  tag_busy : array [tag_t] of boolean;
  tag_discard : array [tag_t] of boolean;
  rob_head : tag_t;
  rob_valid : array [tag_t] of boolean;
  rob : array [tag_t] of response_t;
  local_queue : array [0..LOCAL_DEPTH-1] of response_t;
  local_count : 0..LOCAL_DEPTH;
  tile_responses : array [0..RESPONSE_DEPTH-1] of response_t;
  tile_response_count : 0..RESPONSE_DEPTH;

  -- Wires between hub and tile
  request_pulses : 0..ROOT_DEPTH;
  response_pulses : 0..RESPONSE_DEPTH;

  -- Tile: root router
  tile_in_reset : boolean;
  tile_reset_pending : boolean;
  initial_pulses : 0..ROOT_DEPTH;
  root_fifo : array [0..ROOT_DEPTH-1] of request_t;
  root_count : 0..ROOT_DEPTH;
  mid_range : array [mid_t] of boolean;
  root_answer_valid : boolean;
  root_answer : response_t;
  response_credit : 0..RESPONSE_DEPTH;

  -- Tile: mid routers
  mid_input_valid : array [mid_t] of boolean;
  mid_input : array [mid_t] of request_t;
  leaf_range : array [leaf_t] of boolean;
  credit_max : array [leaf_t] of credit_t;
  credit : array [leaf_t] of counter_t;
  output_valid : array [leaf_t] of boolean;
  output : array [leaf_t] of request_t;
  slot : array [mid_t] of array [entry_t] of slot_t;
  slot_response : array [mid_t] of array [entry_t] of response_t;
  order : array [mid_t] of array [entry_t] of entry_t;
  order_count : array [mid_t] of 0..ENTRIES;
  leaf_slots : array [leaf_t] of array [0..LEAF_DEPTH] of entry_t;
  leaf_slot_count : array [leaf_t] of 0..LEAF_DEPTH+1;
  select_valid : array [mid_t] of boolean;
  select : array [mid_t] of response_t;

  -- Leaves
  leaf_in_reset : boolean;
  leaf_buffer : array [leaf_t] of array [0..LEAF_DEPTH-1] of request_t;
  leaf_count : array [leaf_t] of 0..LEAF_DEPTH;
  leaf_value : array [leaf_t] of array [reg_t] of value_t;
  idle_phase : boolean;

-- Topology and scenario

function mid_of(leaf : leaf_t) : mid_t;
begin
  if SPLIT = 1 then return leaf; else return 0; end;
end;

function host_ready() : boolean;
begin
  return !host_in_reset & !hub_in_reset;
end;

function read_like(request : request_t) : boolean;
begin
  return request.opcode = READ | request.opcode = CFG_READ;
end;

-- Queue helpers

procedure pop_request_fifo();
begin
  for i : 0..HOST_DEPTH-1 do
    if i < HOST_DEPTH-1 then request_fifo[i] := request_fifo[(i+1) % HOST_DEPTH]; end;
  end;
  undefine request_fifo[HOST_DEPTH-1];
  request_count := request_count - 1;
end;

procedure push_response_fifo(response : response_t);
begin
  assert response_count < HOST_DEPTH "host response FIFO overflow";
  response_fifo[response_count] := response;
  response_count := response_count + 1;
end;

procedure pop_response_fifo();
begin
  for i : 0..HOST_DEPTH-1 do
    if i < HOST_DEPTH-1 then response_fifo[i] := response_fifo[(i+1) % HOST_DEPTH]; end;
  end;
  undefine response_fifo[HOST_DEPTH-1];
  response_count := response_count - 1;
end;

procedure pop_expect();
begin
  for i : 0..REQUESTS-1 do
    if i < REQUESTS-1 then expect[i] := expect[(i+1) % REQUESTS]; end;
  end;
  undefine expect[REQUESTS-1];
  expect_count := expect_count - 1;
end;

procedure push_issue(request : request_t);
begin
  assert issue_count < ISSUE_DEPTH "issue queue overflow";
  issue_queue[issue_count] := request;
  issue_count := issue_count + 1;
end;

procedure pop_issue();
begin
  for i : 0..ISSUE_DEPTH-1 do
    if i < ISSUE_DEPTH-1 then issue_queue[i] := issue_queue[(i+1) % ISSUE_DEPTH]; end;
  end;
  undefine issue_queue[ISSUE_DEPTH-1];
  issue_count := issue_count - 1;
end;

procedure push_local(response : response_t);
begin
  assert local_count < LOCAL_DEPTH "hub answer queue overflow";
  local_queue[local_count] := response;
  local_count := local_count + 1;
end;

procedure pop_local();
begin
  for i : 0..LOCAL_DEPTH-1 do
    if i < LOCAL_DEPTH-1 then local_queue[i] := local_queue[(i+1) % LOCAL_DEPTH]; end;
  end;
  undefine local_queue[LOCAL_DEPTH-1];
  local_count := local_count - 1;
end;

procedure pop_tile_response();
begin
  for i : 0..RESPONSE_DEPTH-1 do
    if i < RESPONSE_DEPTH-1 then tile_responses[i] := tile_responses[(i+1) % RESPONSE_DEPTH]; end;
  end;
  undefine tile_responses[RESPONSE_DEPTH-1];
  tile_response_count := tile_response_count - 1;
end;

procedure pop_root();
begin
  for i : 0..ROOT_DEPTH-1 do
    if i < ROOT_DEPTH-1 then root_fifo[i] := root_fifo[(i+1) % ROOT_DEPTH]; end;
  end;
  undefine root_fifo[ROOT_DEPTH-1];
  root_count := root_count - 1;
end;

procedure pop_order(mid : mid_t);
begin
  for i : 0..ENTRIES-1 do
    if i < ENTRIES-1 then
      if isundefined(order[mid][(i+1) % ENTRIES]) then
        undefine order[mid][i];
      else
        order[mid][i] := order[mid][(i+1) % ENTRIES];
      end;
    end;
  end;
  undefine order[mid][ENTRIES-1];
  order_count[mid] := order_count[mid] - 1;
end;

procedure pop_leaf_slot(leaf : leaf_t);
begin
  for i : 0..LEAF_DEPTH-1 do
    if isundefined(leaf_slots[leaf][i+1]) then
      undefine leaf_slots[leaf][i];
    else
      leaf_slots[leaf][i] := leaf_slots[leaf][i+1];
    end;
  end;
  undefine leaf_slots[leaf][LEAF_DEPTH];
  leaf_slot_count[leaf] := leaf_slot_count[leaf] - 1;
end;

procedure pop_leaf_buffer(leaf : leaf_t);
begin
  for i : 0..LEAF_DEPTH-1 do
    if i < LEAF_DEPTH-1 then leaf_buffer[leaf][i] := leaf_buffer[leaf][(i+1) % LEAF_DEPTH]; end;
  end;
  undefine leaf_buffer[leaf][LEAF_DEPTH-1];
  leaf_count[leaf] := leaf_count[leaf] - 1;
end;

-- Hub state

procedure reset_hub();
begin
  tile_range := false;
  bist_running := false;
  for r : reg_t do wcb_valid[r] := false; end;
  undefine wcb_leaf;
  undefine wcb_data;
  undefine issue_queue;
  issue_count := 0;
  if VARIANT = 4 then hub_credit := ROOT_DEPTH; else hub_credit := 0; end;
  response_credits_sent := false;
  tag_next := 0;
  rob_head := 0;
  for t : tag_t do
    tag_busy[t] := false;
    tag_discard[t] := false;
    rob_valid[t] := false;
  end;
  undefine rob;
  undefine local_queue;
  local_count := 0;
  undefine tile_responses;
  tile_response_count := 0;
end;

-- Tile state

procedure reset_tile();
begin
  initial_pulses := 0;
  undefine root_fifo;
  root_count := 0;
  for m : mid_t do mid_range[m] := false; end;
  root_answer_valid := false;
  undefine root_answer;
  response_credit := 0;
  for m : mid_t do
    mid_input_valid[m] := false;
    select_valid[m] := false;
    order_count[m] := 0;
    for e : entry_t do slot[m][e] := FREE; end;
  end;
  undefine mid_input;
  undefine select;
  undefine order;
  undefine slot_response;
  for l : leaf_t do
    leaf_range[l] := false;
    credit_max[l] := 0;
    credit[l] := 0;
    output_valid[l] := false;
    leaf_slot_count[l] := 0;
  end;
  undefine output;
  undefine leaf_slots;
end;

procedure reset_reference();
begin
  ref_tile_range := false;
  for m : mid_t do ref_mid_range[m] := false; end;
  for l : leaf_t do
    ref_leaf_range[l] := false;
    ref_credit[l] := 0;
    for r : reg_t do ref_known[l][r] := false; end;
  end;
end;

-- Configuration used at the start of a scenario
procedure configure(credit_value : credit_t);
begin
  tile_range := true;
  ref_tile_range := true;
  for m : mid_t do
    mid_range[m] := true;
    ref_mid_range[m] := true;
  end;
  for l : leaf_t do
    leaf_range[l] := true;
    ref_leaf_range[l] := true;
    credit_max[l] := credit_value;
    credit[l] := credit_value;
    ref_credit[l] := credit_value;
  end;
end;

startstate "reset"
begin
  host_requests := 0;
  host_reads := 0;
  serial := 0;
  if SCENARIO = 2 then resets_left := 1; else resets_left := 0; end;
  undefine expect;
  expect_count := 0;
  undefine request_fifo;
  request_count := 0;
  undefine response_fifo;
  response_count := 0;
  host_in_reset := false;
  core_saw_host_reset := false;
  hub_in_reset := false;
  reset_hub();
  hub_credit := ROOT_DEPTH;
  response_credits_sent := true;
  request_pulses := 0;
  response_pulses := 0;
  tile_in_reset := false;
  tile_reset_pending := false;
  reset_tile();
  response_credit := RESPONSE_DEPTH;
  leaf_in_reset := false;
  undefine leaf_buffer;
  for l : leaf_t do
    leaf_count[l] := 0;
    for r : reg_t do
      leaf_value[l][r] := 0;
      ref_value[l][r] := 0;
    end;
  end;
  reset_reference();
  for l : leaf_t do
    for r : reg_t do ref_known[l][r] := true; end;
  end;
  idle_phase := false;
  if SCENARIO != 1 then configure(LEAF_DEPTH); end;
end;

-- Host requests

function reachable(leaf : leaf_t) : boolean;
begin
  return ref_tile_range & ref_mid_range[mid_of(leaf)] & ref_leaf_range[leaf] & ref_credit[leaf] > 0;
end;

function host_can_send() : boolean;
begin
  return host_ready() & request_count < HOST_DEPTH & host_requests < REQUESTS;
end;

procedure send(request : request_t);
begin
  request_fifo[request_count] := request;
  request_count := request_count + 1;
  host_requests := host_requests + 1;
end;

procedure expect_answer(status : status_t; data : value_t; any_data : boolean);
begin
  expect[expect_count].sequence := host_reads;
  expect[expect_count].status := status;
  if status = OKAY & !any_data then
    expect[expect_count].data := data;
  else
    undefine expect[expect_count].data;
  end;
  expect[expect_count].any_data := any_data;
  expect_count := expect_count + 1;
  host_reads := host_reads + 1;
end;

ruleset leaf : leaf_t; reg : reg_t do
  rule "host read"
    host_can_send() & (SCENARIO != 1 | reg = 0)
  ==>
  var request : request_t;
  begin
    undefine request;
    request.opcode := READ;
    request.target := LEAF_REGISTER;
    request.leaf := leaf;
    request.reg := reg;
    request.sequence := host_reads;
    if reachable(leaf) then
      expect_answer(OKAY, ref_value[leaf][reg], !ref_known[leaf][reg]);
    else
      expect_answer(DECODE_ERROR, 0, false);
    end;
    send(request);
  end;

  rule "host write"
    host_can_send() & (SCENARIO != 1 | reg = 0)
  ==>
  var request : request_t;
  begin
    serial := serial + 1;
    undefine request;
    request.opcode := WRITE;
    request.target := LEAF_REGISTER;
    request.leaf := leaf;
    request.reg := reg;
    request.data := serial;
    if reachable(leaf) then
      ref_value[leaf][reg] := serial;
      ref_known[leaf][reg] := true;
    end;
    send(request);
  end;
end;

ruleset reg : reg_t do
  rule "host broadcast"
    host_can_send() & SCENARIO = 0
  ==>
  var request : request_t;
  begin
    serial := serial + 1;
    undefine request;
    request.opcode := BROADCAST;
    request.target := LEAF_REGISTER;
    request.reg := reg;
    request.data := serial;
    for l : leaf_t do
      if ref_credit[l] > 0 then
        ref_value[l][reg] := serial;
        ref_known[l][reg] := true;
      end;
    end;
    send(request);
  end;
end;

ruleset leaf : leaf_t; value : credit_t do
  rule "host writes LEAF_CREDIT"
    host_can_send() & ((SCENARIO = 0 & leaf + CREDIT_WRITES >= 2) | SCENARIO = 1)
  ==>
  var request : request_t;
  begin
    undefine request;
    request.opcode := CFG_WRITE;
    request.target := LEAF_CREDIT;
    request.leaf := leaf;
    request.data := value;
    ref_credit[leaf] := value;
    send(request);
  end;
end;

ruleset leaf : leaf_t do
  rule "host reads LEAF_CREDIT"
    host_can_send() & (SCENARIO = 1 | SCENARIO = 2)
  ==>
  var request : request_t;
  begin
    undefine request;
    request.opcode := CFG_READ;
    request.target := LEAF_CREDIT;
    request.leaf := leaf;
    request.sequence := host_reads;
    expect_answer(OKAY, ref_credit[leaf], false);
    send(request);
  end;

  rule "host toggles LEAF_RANGE"
    host_can_send() & SCENARIO = 1
  ==>
  var request : request_t;
  begin
    undefine request;
    request.opcode := CFG_WRITE;
    request.target := LEAF_RANGE;
    request.leaf := leaf;
    if ref_leaf_range[leaf] then request.data := 0; else request.data := 1; end;
    ref_leaf_range[leaf] := !ref_leaf_range[leaf];
    send(request);
  end;
end;

ruleset mid : mid_t do
  rule "host toggles MID_RANGE"
    host_can_send() & SCENARIO = 1 & (SPLIT = 1 | mid = 0)
  ==>
  var request : request_t;
  begin
    undefine request;
    request.opcode := CFG_WRITE;
    request.target := MID_RANGE;
    request.leaf := mid;
    if ref_mid_range[mid] then request.data := 0; else request.data := 1; end;
    ref_mid_range[mid] := !ref_mid_range[mid];
    send(request);
  end;
end;

rule "host toggles TILE_RANGE"
  host_can_send() & SCENARIO = 1
==>
var request : request_t;
begin
  undefine request;
  request.opcode := CFG_WRITE;
  request.target := TILE_RANGE;
  if ref_tile_range then request.data := 0; else request.data := 1; end;
  ref_tile_range := !ref_tile_range;
  send(request);
end;

rule "host starts BIST"
  host_can_send() & SCENARIO = 3
==>
var request : request_t;
begin
  undefine request;
  request.opcode := CFG_WRITE;
  request.target := BIST_CONTROL;
  request.data := 1;
  send(request);
end;

rule "host reads BIST_STATUS"
  host_can_send() & SCENARIO = 3
==>
var request : request_t;
begin
  undefine request;
  request.opcode := CFG_READ;
  request.target := BIST_STATUS;
  request.sequence := host_reads;
  expect_answer(OKAY, 0, true);
  send(request);
end;

-- Host takes a response and checks it
rule "host takes a response"
  response_count > 0 & !host_in_reset
==>
begin
  alias response : response_fifo[0] do
    assert expect_count > 0 "response that the host did not ask for";
    assert response.sequence = expect[0].sequence "response out of host order";
    assert response.status = expect[0].status "response with the wrong status";
    if response.status = OKAY & !expect[0].any_data then
      assert response.data = expect[0].data "read does not return the last value written before it";
    end;
  end;
  pop_response_fifo();
  pop_expect();
end;

-- Credit pulses cross the hub port with a delay only where resets can meet them

procedure take_response_credit();
begin
  if !tile_in_reset then
    assert response_credit < RESPONSE_DEPTH "response credit beyond the hub FIFO depth";
    response_credit := response_credit + 1;
  end;
end;

procedure send_response_credit();
begin
  if SCENARIO = 2 then
    assert response_pulses < RESPONSE_DEPTH "response credit pulses beyond the hub FIFO depth";
    response_pulses := response_pulses + 1;
  else
    take_response_credit();
  end;
end;

procedure take_request_credit();
begin
  if !hub_in_reset then
    assert hub_credit < ROOT_DEPTH "request credit beyond the root FIFO depth";
    hub_credit := hub_credit + 1;
    if !response_credits_sent then
      -- Give the tile its response credits after its first request credit
      for i : 0..RESPONSE_DEPTH-1 do send_response_credit(); end;
      response_credits_sent := true;
    end;
  end;
end;

procedure send_request_credit();
begin
  if SCENARIO = 2 then
    assert request_pulses < ROOT_DEPTH "request credit pulses beyond the root FIFO depth";
    request_pulses := request_pulses + 1;
  else
    take_request_credit();
  end;
end;

-- Hub: take a request and look up the write-combine buffer

function wcb_held() : boolean;
begin
  return wcb_valid[0] | wcb_valid[1];
end;

procedure evict();
var request : request_t;
begin
  assert !bist_running "write-combine buffer used during BIST";
  for r : reg_t do
    if wcb_valid[r] then
      undefine request;
      request.opcode := WRITE;
      request.target := LEAF_REGISTER;
      request.leaf := wcb_leaf;
      request.reg := r;
      request.data := wcb_data[r];
      push_issue(request);
      wcb_valid[r] := false;
    end;
  end;
  undefine wcb_leaf;
  undefine wcb_data;
end;

function new_tag_free() : boolean;
begin
  return !tag_busy[tag_next];
end;

procedure take_tag(var request : request_t);
begin
  request.tag := tag_next;
  tag_busy[tag_next] := true;
  tag_discard[tag_next] := false;
  tag_next := (tag_next + 1) % TAGS;
end;

function any_tag_busy() : boolean;
begin
  return exists t : tag_t do tag_busy[t] end;
end;

rule "hub takes a request"
  request_count > 0 & !hub_in_reset & (!host_in_reset | !core_saw_host_reset | VARIANT = 3)
==>
var
  request : request_t;
  answer : response_t;
  taken : boolean;
begin
  request := request_fifo[0];
  taken := false;
  if bist_running then
    -- Serve only reads of hub registers while BIST runs
    if request.opcode = CFG_READ & request.target = BIST_STATUS & new_tag_free() & local_count < LOCAL_DEPTH then
      take_tag(request);
      undefine answer;
      answer.tag := request.tag;
      answer.status := OKAY;
      answer.data := 1;
      answer.sequence := request.sequence;
      push_local(answer);
      taken := true;
    end;
  else
    switch request.opcode
    case READ:
      if new_tag_free() & local_count < LOCAL_DEPTH & issue_count + 3 <= ISSUE_DEPTH then
        take_tag(request);
        if !tile_range then
          undefine answer;
          answer.tag := request.tag;
          answer.status := DECODE_ERROR;
          answer.data := 0;
          answer.sequence := request.sequence;
          push_local(answer);
        else
          if wcb_held() then
            if wcb_leaf = request.leaf then evict(); end;
          end;
          push_issue(request);
        end;
        taken := true;
      end;
    case WRITE:
      if issue_count + 2 <= ISSUE_DEPTH then
        if tile_range then
          if wcb_held() then
            if wcb_leaf != request.leaf then evict(); end;
          end;
          wcb_leaf := request.leaf;
          wcb_data[request.reg] := request.data;
          wcb_valid[request.reg] := true;
        end;
        taken := true;
      end;
    case BROADCAST:
      if issue_count + 3 <= ISSUE_DEPTH then
        if wcb_held() then evict(); end;
        push_issue(request);
        taken := true;
      end;
    case CFG_READ:
      if new_tag_free() & issue_count < ISSUE_DEPTH & local_count < LOCAL_DEPTH then
        take_tag(request);
        if request.target = BIST_STATUS then
          undefine answer;
          answer.tag := request.tag;
          answer.status := OKAY;
          answer.data := 0;
          answer.sequence := request.sequence;
          push_local(answer);
        else
          push_issue(request);
        end;
        taken := true;
      end;
    case CFG_WRITE:
      -- Evict every held write first, then wait where the register needs it
      if wcb_held() then
        if issue_count + 2 <= ISSUE_DEPTH then evict(); end;
      elsif request.target = TILE_RANGE then
        if issue_count = 0 then
          tile_range := request.data = 1;
          taken := true;
        end;
      elsif request.target = BIST_CONTROL then
        if issue_count = 0 & !any_tag_busy() then
          bist_running := true;
          taken := true;
        end;
      elsif issue_count < ISSUE_DEPTH then
        push_issue(request);
        taken := true;
      end;
    end;
  end;
  if taken then pop_request_fifo(); end;
end;

rule "hub evicts an idle entry"
  !hub_in_reset & wcb_held() & !bist_running & issue_count + 2 <= ISSUE_DEPTH
==>
begin
  evict();
end;

rule "BIST finishes"
  bist_running & !hub_in_reset
==>
begin
  bist_running := false;
end;

-- Hub: issue to the tile with a request credit
rule "hub issues to the tile"
  issue_count > 0 & hub_credit > 0 & !hub_in_reset
==>
begin
  if read_like(issue_queue[0]) then
    assert !bist_running "tag table written during BIST";
  end;
  hub_credit := hub_credit - 1;
  if !tile_in_reset then
    assert root_count < ROOT_DEPTH "request arrives at a full root FIFO";
    root_fifo[root_count] := issue_queue[0];
    root_count := root_count + 1;
  end;
  pop_issue();
end;

rule "hub takes a request credit"
  request_pulses > 0
==>
begin
  request_pulses := request_pulses - 1;
  take_request_credit();
end;

-- Hub: order responses by tag
procedure order_response(response : response_t; var done : boolean);
begin
  done := false;
  if response.tag = rob_head then
    if tag_discard[response.tag] then
      tag_busy[response.tag] := false;
      rob_head := (rob_head + 1) % TAGS;
      done := true;
    elsif response_count < HOST_DEPTH then
      push_response_fifo(response);
      tag_busy[response.tag] := false;
      rob_head := (rob_head + 1) % TAGS;
      done := true;
    end;
  else
    assert !bist_running "reorder buffer written during BIST";
    assert !rob_valid[response.tag] "two responses for one tag";
    rob[response.tag] := response;
    rob_valid[response.tag] := true;
    done := true;
  end;
end;

rule "hub orders a tile response"
  tile_response_count > 0 & !hub_in_reset
==>
var done : boolean;
begin
  alias response : tile_responses[0] do
    if !tag_busy[response.tag] then
      -- Responses without an outstanding record are dropped and counted
      done := true;
    else
      assert !bist_running "tag table read during BIST";
      order_response(response, done);
    end;
  end;
  if done then
    pop_tile_response();
    send_response_credit();
  end;
end;

rule "hub orders its own answer"
  local_count > 0 & !hub_in_reset
==>
var done : boolean;
begin
  assert tag_busy[local_queue[0].tag] "hub answer without an outstanding tag";
  order_response(local_queue[0], done);
  if done then pop_local(); end;
end;

rule "reorder buffer drains"
  rob_valid[rob_head] & !hub_in_reset & (tag_discard[rob_head] | response_count < HOST_DEPTH)
==>
begin
  assert !bist_running "reorder buffer read during BIST";
  if !tag_discard[rob_head] then push_response_fifo(rob[rob_head]); end;
  rob_valid[rob_head] := false;
  undefine rob[rob_head];
  tag_busy[rob_head] := false;
  rob_head := (rob_head + 1) % TAGS;
end;

-- Tile: root router
rule "tile sends a request credit"
  initial_pulses > 0 & !tile_in_reset
==>
begin
  initial_pulses := initial_pulses - 1;
  send_request_credit();
end;

rule "tile takes a response credit"
  response_pulses > 0
==>
begin
  response_pulses := response_pulses - 1;
  take_response_credit();
end;

function mid_free_slots(mid : mid_t) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if slot[mid][e] = FREE then n := n + 1; end;
  end;
  return n;
end;

-- The root counts a read already in the mid router input against its free entries
function mid_takes_read(mid : mid_t) : boolean;
begin
  if mid_input_valid[mid] then return false; end;
  return mid_free_slots(mid) > 0;
end;

procedure root_done();
begin
  pop_root();
  send_request_credit();
end;

rule "root router forwards a request"
  root_count > 0 & !tile_in_reset
==>
var
  request : request_t;
  mid : mid_t;
begin
  request := root_fifo[0];
  if request.opcode != BROADCAST then mid := mid_of(request.leaf); end;
  switch request.opcode
  case BROADCAST:
    if !mid_input_valid[0] & !mid_input_valid[1] then
      for m : mid_t do
        mid_input[m] := request;
        mid_input_valid[m] := true;
      end;
      root_done();
    end;
  case CFG_WRITE:
    if request.target = MID_RANGE then
      mid_range[request.leaf] := request.data = 1;
      root_done();
    elsif !mid_input_valid[mid] then
      mid_input[mid] := request;
      mid_input_valid[mid] := true;
      root_done();
    end;
  case CFG_READ:
    if mid_takes_read(mid) then
      mid_input[mid] := request;
      mid_input_valid[mid] := true;
      root_done();
    end;
  case READ:
    if !mid_range[mid] then
      if !root_answer_valid then
        root_answer.tag := request.tag;
        root_answer.status := DECODE_ERROR;
        root_answer.data := 0;
        root_answer.sequence := request.sequence;
        root_answer_valid := true;
        root_done();
      end;
    elsif mid_takes_read(mid) then
      mid_input[mid] := request;
      mid_input_valid[mid] := true;
      root_done();
    end;
  case WRITE:
    if !mid_range[mid] then
      root_done();
    elsif !mid_input_valid[mid] then
      mid_input[mid] := request;
      mid_input_valid[mid] := true;
      root_done();
    end;
  end;
end;

procedure root_send(response : response_t);
begin
  response_credit := response_credit - 1;
  if !hub_in_reset then
    assert tile_response_count < RESPONSE_DEPTH "response arrives at a full hub FIFO";
    tile_responses[tile_response_count] := response;
    tile_response_count := tile_response_count + 1;
  end;
end;

rule "root router returns its own answer"
  root_answer_valid & response_credit > 0 & !tile_in_reset
==>
begin
  root_send(root_answer);
  root_answer_valid := false;
  undefine root_answer;
end;

ruleset mid : mid_t do
  rule "root router returns a mid router response"
    select_valid[mid] & response_credit > 0 & !tile_in_reset
  ==>
  begin
    root_send(select[mid]);
    select_valid[mid] := false;
    undefine select[mid];
  end;
end;

-- Tile: mid routers

function free_slot(mid : mid_t) : entry_t;
var found : entry_t;
begin
  undefine found;
  for e : entry_t do
    if isundefined(found) & slot[mid][e] = FREE then found := e; end;
  end;
  return found;
end;

procedure answer_from_slot(mid : mid_t; request : request_t; status : status_t; data : value_t);
var e : entry_t;
begin
  assert mid_free_slots(mid) > 0 "mid router answers without a free response entry";
  e := free_slot(mid);
  slot[mid][e] := FILLED;
  slot_response[mid][e].tag := request.tag;
  slot_response[mid][e].status := status;
  slot_response[mid][e].data := data;
  slot_response[mid][e].sequence := request.sequence;
  order[mid][order_count[mid]] := e;
  order_count[mid] := order_count[mid] + 1;
end;

function present(leaf : leaf_t) : boolean;
begin
  return credit_max[leaf] > 0;
end;

ruleset mid : mid_t do
  rule "mid router takes its input"
    mid_input_valid[mid] & !tile_in_reset
  ==>
  var
    request : request_t;
    leaf : leaf_t;
    taken : boolean;
    ready : boolean;
    e : entry_t;
  begin
    request := mid_input[mid];
    if request.opcode != BROADCAST then leaf := request.leaf; end;
    taken := false;
    switch request.opcode
    case BROADCAST:
      -- Send every copy in one cycle, or none
      ready := true;
      for l : leaf_t do
        if mid_of(l) = mid & present(l) & (credit[l] <= 0 | output_valid[l]) then ready := false; end;
      end;
      if ready then
        for l : leaf_t do
          if mid_of(l) = mid & present(l) then
            output[l] := request;
            output[l].leaf := l;
            output_valid[l] := true;
          end;
        end;
        taken := true;
      end;
    case CFG_WRITE:
      if request.target = LEAF_RANGE then
        leaf_range[leaf] := request.data = 1;
        taken := true;
      elsif request.target = LEAF_CREDIT then
        if VARIANT = 1 | !output_valid[leaf] then
          credit[leaf] := credit[leaf] + request.data - credit_max[leaf];
          credit_max[leaf] := request.data;
          taken := true;
        end;
      else
        error "configuration write for a register that the mid router does not hold";
      end;
    case CFG_READ:
      answer_from_slot(mid, request, OKAY, credit_max[leaf]);
      taken := true;
    case READ:
      if !leaf_range[leaf] | !present(leaf) then
        answer_from_slot(mid, request, DECODE_ERROR, 0);
        taken := true;
      elsif !output_valid[leaf] then
        -- Reserve the response entry as the read enters the leaf output register
        assert mid_free_slots(mid) > 0 "read reaches the mid router without a free response entry";
        e := free_slot(mid);
        slot[mid][e] := RESERVED;
        slot_response[mid][e].tag := request.tag;
        slot_response[mid][e].sequence := request.sequence;
        order[mid][order_count[mid]] := e;
        order_count[mid] := order_count[mid] + 1;
        leaf_slots[leaf][leaf_slot_count[leaf]] := e;
        leaf_slot_count[leaf] := leaf_slot_count[leaf] + 1;
        output[leaf] := request;
        output_valid[leaf] := true;
        taken := true;
      end;
    case WRITE:
      if !leaf_range[leaf] | !present(leaf) then
        taken := true;
      elsif !output_valid[leaf] then
        output[leaf] := request;
        output_valid[leaf] := true;
        taken := true;
      end;
    end;
    if taken then
      mid_input_valid[mid] := false;
      undefine mid_input[mid];
    end;
  end;

  rule "mid router selects the oldest response"
    order_count[mid] > 0 & !select_valid[mid] & !tile_in_reset
  ==>
  var e : entry_t;
  begin
    e := order[mid][0];
    if slot[mid][e] = FILLED then
      select[mid] := slot_response[mid][e];
      select_valid[mid] := true;
      slot[mid][e] := FREE;
      undefine slot_response[mid][e];
      pop_order(mid);
    end;
  end;
end;

ruleset leaf : leaf_t do
  rule "mid router sends to a leaf"
    output_valid[leaf] & credit[leaf] > 0 & !tile_in_reset
  ==>
  begin
    credit[leaf] := credit[leaf] - 1;
    if !leaf_in_reset then
      assert leaf_count[leaf] < LEAF_DEPTH "request arrives at a leaf with no free buffer";
      leaf_buffer[leaf][leaf_count[leaf]] := output[leaf];
      leaf_count[leaf] := leaf_count[leaf] + 1;
    end;
    output_valid[leaf] := false;
    undefine output[leaf];
  end;

  rule "leaf answers a request"
    leaf_count[leaf] > 0 & !leaf_in_reset
  ==>
  var
    mid : mid_t;
    e : entry_t;
  begin
    mid := mid_of(leaf);
    alias request : leaf_buffer[leaf][0] do
      if request.opcode = READ then
        if !tile_in_reset then
          assert leaf_slot_count[leaf] > 0 "leaf response without a reserved entry";
          e := leaf_slots[leaf][0];
          assert slot[mid][e] = RESERVED "leaf response into an entry that is not reserved";
          assert slot_response[mid][e].tag = request.tag "leaf response into another read's entry";
          slot[mid][e] := FILLED;
          slot_response[mid][e].status := OKAY;
          slot_response[mid][e].data := leaf_value[leaf][request.reg];
          pop_leaf_slot(leaf);
        end;
      else
        leaf_value[leaf][request.reg] := request.data;
      end;
    end;
    pop_leaf_buffer(leaf);
    if !tile_in_reset then
      assert credit[leaf] < credit_max[leaf] "leaf credit pulse beyond the credit maximum";
      credit[leaf] := credit[leaf] + 1;
    end;
  end;
end;

-- Core reset, in the order in which its parts see it

rule "core reset asserts"
  resets_left > 0 & !host_in_reset
==>
begin
  resets_left := 0;
  hub_in_reset := true;
  leaf_in_reset := true;
  tile_reset_pending := true;
  reset_hub();
  undefine request_fifo;
  request_count := 0;
  undefine response_fifo;
  response_count := 0;
  -- The host side answers every outstanding read with RESET_ERROR
  undefine expect;
  expect_count := 0;
  reset_reference();
  undefine leaf_buffer;
  for l : leaf_t do leaf_count[l] := 0; end;
end;

rule "tile enters reset"
  tile_reset_pending
==>
begin
  tile_reset_pending := false;
  tile_in_reset := true;
  reset_tile();
end;

rule "hub leaves reset"
  hub_in_reset & (VARIANT = 2 | (!tile_reset_pending & request_pulses = 0 & response_pulses = 0))
==>
begin
  hub_in_reset := false;
end;

rule "leaves leave reset"
  leaf_in_reset & (VARIANT = 2 | VARIANT = 5 | tile_in_reset)
==>
begin
  leaf_in_reset := false;
end;

rule "tile leaves reset"
  tile_in_reset & !tile_reset_pending & !hub_in_reset & !leaf_in_reset
==>
begin
  tile_in_reset := false;
  initial_pulses := ROOT_DEPTH;
end;

-- Host reset alone

rule "host reset asserts"
  resets_left > 0 & !hub_in_reset & !tile_in_reset
==>
begin
  resets_left := 0;
  host_in_reset := true;
  core_saw_host_reset := false;
  -- Writes still in the request FIFO may or may not reach their leaves
  for i : 0..HOST_DEPTH-1 do
    if i < request_count then
      switch request_fifo[i].opcode
      case WRITE:
        ref_known[request_fifo[i].leaf][request_fifo[i].reg] := false;
      case BROADCAST:
        for l : leaf_t do ref_known[l][request_fifo[i].reg] := false; end;
      case CFG_WRITE:
        error "model limit: configuration write lost at a host reset";
      else
      end;
    end;
  end;
  undefine expect;
  expect_count := 0;
  undefine response_fifo;
  response_count := 0;
end;

rule "core side sees the host reset"
  host_in_reset & !core_saw_host_reset
==>
begin
  core_saw_host_reset := true;
  for t : tag_t do
    if tag_busy[t] then tag_discard[t] := true; end;
  end;
end;

rule "host side leaves reset"
  host_in_reset & core_saw_host_reset
==>
begin
  host_in_reset := false;
  core_saw_host_reset := false;
  undefine request_fifo;
  request_count := 0;
  undefine response_fifo;
  response_count := 0;
end;

-- Properties

function drained() : boolean;
begin
  return request_count = 0 & response_count = 0 & expect_count = 0
    & !hub_in_reset & !tile_in_reset & !leaf_in_reset & !host_in_reset & !tile_reset_pending
    & !bist_running & !wcb_held() & issue_count = 0 & local_count = 0 & tile_response_count = 0
    & !any_tag_busy() & root_count = 0 & !root_answer_valid & initial_pulses = 0
    & request_pulses = 0 & response_pulses = 0
    & hub_credit = ROOT_DEPTH & response_credit = RESPONSE_DEPTH
    & forall m : mid_t do !mid_input_valid[m] & !select_valid[m] & order_count[m] = 0 end
    & forall l : leaf_t do !output_valid[l] & leaf_count[l] = 0 & credit[l] = credit_max[l] end;
end;

invariant "a drained network holds the last value written to every register"
  drained() ->
    forall l : leaf_t do forall r : reg_t do
      !ref_known[l][r] | leaf_value[l][r] = ref_value[l][r]
    end end;

invariant "a response entry has one owner"
  forall m : mid_t do
    order_count[m] = ENTRIES - mid_free_slots(m)
  end;

invariant "the network configuration follows host order when drained"
  drained() ->
    (tile_range = ref_tile_range
     & forall m : mid_t do (SPLIT = 1 | m = 0) -> mid_range[m] = ref_mid_range[m] end
     & forall l : leaf_t do leaf_range[l] = ref_leaf_range[l] & credit_max[l] = ref_credit[l] end);

-- Let the final drained network step between two idle states, so that any other state in which no rule changes anything is reported as a deadlock
rule "drained network idles"
  drained() & host_requests = REQUESTS
==>
begin
  idle_phase := !idle_phase;
end;
