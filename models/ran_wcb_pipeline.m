-- Write-combine buffer pipeline

const
  REQUESTS : 5;

  -- Set by models/run.sh for the variants that must fail.
  -- VARIANT 0: the pipeline with the rules that the models led to
  -- VARIANT 1: a READ that evicts is not a pending tag write
  -- VARIANT 2: idle eviction bypasses the index compare
  -- VARIANT 3: no index compare at all
  VARIANT : 0;

type
  leaf_t : 0..1;
  index_t : 0..1;
  half_t : 0..1;
  serial_t : 0..REQUESTS;
  count_t : 0..2;
  progress_t : 0..3;
  kind_t : enum { READ, WRITE, BROADCAST, CONFIG, EVICT };

  operation_t : record
    kind : kind_t;
    leaf : leaf_t;
    index : index_t;
    half : half_t;
    data : serial_t;
    tag : leaf_t;
    word : array [half_t] of serial_t;
    decided : boolean;
    hit : boolean;
    evict : array [half_t] of boolean;
    grow : boolean;
    shrink : boolean;
    progress : progress_t;
    idle : boolean;
  end;

  item_t : record
    kind : kind_t;
    leaf : leaf_t;
    index : index_t;
    half : half_t;
    data : serial_t;
  end;

  memory_t : array [leaf_t] of array [index_t] of array [half_t] of serial_t;

var
  input_valid : boolean;
  input : operation_t;
  compare_valid : boolean;
  compare : operation_t;
  update_valid : boolean;
  update : operation_t;

  tag_ram : array [index_t] of leaf_t;
  data_ram : array [index_t] of array [half_t] of serial_t;
  valid : array [index_t] of array [half_t] of boolean;
  valid_count : count_t;
  walk : 0..2;

  issue_valid : boolean;
  issue : item_t;

  leaf_memory : memory_t;
  reference : memory_t;
  requests : 0..REQUESTS;
  serial : serial_t;

-- Register set and helpers

function used(leaf : leaf_t; index : index_t; half : half_t) : boolean;
begin
  return (leaf = 0 & (index = 0 | half = 0)) | (leaf = 1 & index = 0);
end;

function held(index : index_t) : boolean;
begin
  return valid[index][0] | valid[index][1];
end;

function held_entries() : count_t;
var n : count_t;
begin
  n := 0;
  for i : index_t do
    if held(i) then n := n + 1; end;
  end;
  return n;
end;

-- Decide which in-flight operations a lookup of this index must wait for
function pending(operation : operation_t; index : index_t) : boolean;
begin
  if operation.index != index then return false; end;
  if VARIANT = 3 then return false; end;
  if VARIANT = 1 & operation.kind = READ then return false; end;
  if VARIANT = 2 & operation.kind = EVICT & operation.idle then return false; end;
  return true;
end;

function interlocked(index : index_t; idle : boolean) : boolean;
begin
  if VARIANT = 2 & idle then return false; end;
  return (compare_valid & pending(compare, index)) | (update_valid & pending(update, index));
end;

function port_busy() : boolean;
begin
  return update_valid & update.kind = WRITE;
end;

function pipeline_empty() : boolean;
begin
  return !compare_valid & !update_valid;
end;

function drained() : boolean;
begin
  return !input_valid & pipeline_empty() & !issue_valid & valid_count = 0;
end;

-- Read the tag and data SRAMs into a new operation
procedure look_up(var operation : operation_t);
begin
  alias i : operation.index do
    if isundefined(tag_ram[i]) then undefine operation.tag; else operation.tag := tag_ram[i]; end;
    for h : half_t do
      if isundefined(data_ram[i][h]) then
        undefine operation.word[h];
      else
        operation.word[h] := data_ram[i][h];
      end;
    end;
    operation.decided := false;
    operation.progress := 0;
  end;
end;

-- Compare in the first cycle of the compare stage
procedure decide(var operation : operation_t);
var any : boolean;
begin
  alias i : operation.index do
    any := held(i);
    for h : half_t do operation.evict[h] := false; end;
    operation.grow := false;
    operation.shrink := false;
    operation.hit := false;
    if any & operation.kind != EVICT then
      assert !isundefined(operation.tag) "compare uses a tag that its lookup did not read";
      operation.hit := operation.tag = operation.leaf;
    end;
    switch operation.kind
    case WRITE:
      if any & !operation.hit then
        for h : half_t do operation.evict[h] := valid[i][h]; end;
      end;
      operation.grow := !any;
    case READ:
      if operation.hit then
        for h : half_t do operation.evict[h] := valid[i][h]; end;
        operation.shrink := true;
      end;
    case EVICT:
      for h : half_t do operation.evict[h] := valid[i][h]; end;
      operation.shrink := any;
    else
      error "operation in the compare stage that does not look up";
    end;
    operation.decided := true;
  end;
end;

-- Step past the issue slots that an operation does not use
procedure skip_silent(var operation : operation_t);
var busy : boolean;
begin
  busy := false;
  while operation.progress < 3 & !busy do
    if operation.progress < 2 then
      busy := operation.evict[operation.progress];
    else
      busy := operation.kind = READ;
    end;
    if !busy then operation.progress := operation.progress + 1; end;
  end;
end;

-- Apply one issued item at the leaves
procedure deliver(item : item_t);
begin
  switch item.kind
  case WRITE:
    assert !isundefined(item.data) "eviction issues data that the entry never held";
    assert item.data > leaf_memory[item.leaf][item.index][item.half]
      "write reaches the leaf twice or after a newer value";
    leaf_memory[item.leaf][item.index][item.half] := item.data;
  case READ:
    assert leaf_memory[item.leaf][item.index][item.half] = item.data
      "read does not return the last value written before it";
  case BROADCAST:
    for l : leaf_t do
      assert item.data > leaf_memory[l][item.index][item.half]
        "broadcast reaches a leaf after a newer value";
      leaf_memory[l][item.index][item.half] := item.data;
    end;
  case CONFIG:
  else
    error "unexpected item at the issue port";
  end;
end;

-- Issue a barrier once every earlier write has reached the leaves
procedure check_barrier(operation : operation_t);
begin
  assert valid_count = 0 & held_entries() = 0 "barrier issued while the buffer holds writes";
  for l : leaf_t do
    for i : index_t do
      for h : half_t do
        if !(operation.kind = BROADCAST & i = operation.index & h = operation.half) then
          assert leaf_memory[l][i][h] = reference[l][i][h]
            "barrier issued before an earlier write reached its leaf";
        end;
      end;
    end;
  end;
end;

-- Land the update stage
procedure land(operation : operation_t);
begin
  alias i : operation.index do
    for h : half_t do
      if operation.evict[h] then
        assert valid[i][h] "entry evicted twice";
        valid[i][h] := false;
        undefine data_ram[i][h];
      end;
    end;
    if operation.kind = WRITE then
      if !operation.hit then tag_ram[i] := operation.leaf; end;
      data_ram[i][operation.half] := operation.data;
      valid[i][operation.half] := true;
    end;
    if operation.grow then valid_count := valid_count + 1; end;
    if operation.shrink then valid_count := valid_count - 1; end;
    if !held(i) then undefine tag_ram[i]; end;
  end;
end;

startstate "reset"
begin
  input_valid := false;
  undefine input;
  compare_valid := false;
  undefine compare;
  update_valid := false;
  undefine update;
  undefine tag_ram;
  undefine data_ram;
  for i : index_t do
    for h : half_t do valid[i][h] := false; end;
  end;
  valid_count := 0;
  walk := 0;
  issue_valid := false;
  undefine issue;
  for l : leaf_t do
    for i : index_t do
      for h : half_t do
        leaf_memory[l][i][h] := 0;
        reference[l][i][h] := 0;
      end;
    end;
  end;
  requests := 0;
  serial := 0;
end;

-- Host requests in host order
ruleset leaf : leaf_t; index : index_t; half : half_t do
  rule "host read"
    !input_valid & requests < REQUESTS & used(leaf, index, half)
  ==>
  begin
    undefine input;
    input.kind := READ;
    input.leaf := leaf;
    input.index := index;
    input.half := half;
    input.data := reference[leaf][index][half];
    input_valid := true;
    requests := requests + 1;
  end;

  rule "host write"
    !input_valid & requests < REQUESTS & used(leaf, index, half)
  ==>
  begin
    serial := serial + 1;
    undefine input;
    input.kind := WRITE;
    input.leaf := leaf;
    input.index := index;
    input.half := half;
    input.data := serial;
    reference[leaf][index][half] := serial;
    input_valid := true;
    requests := requests + 1;
  end;
end;

ruleset half : half_t do
  rule "host broadcast"
    !input_valid & requests < REQUESTS
  ==>
  begin
    serial := serial + 1;
    undefine input;
    input.kind := BROADCAST;
    input.leaf := 0;
    input.index := 0;
    input.half := half;
    input.data := serial;
    for l : leaf_t do reference[l][0][half] := serial; end;
    input_valid := true;
    requests := requests + 1;
  end;
end;

rule "host configuration write"
  !input_valid & requests < REQUESTS
==>
begin
  undefine input;
  input.kind := CONFIG;
  input.leaf := 0;
  input.index := 0;
  input.half := 0;
  input_valid := true;
  requests := requests + 1;
end;

-- One core clock cycle
ruleset ready : boolean; idle : 0..2 do
  rule "cycle"
    true
  ==>
  var
    can_push : boolean;
    compare_done : boolean;
    launched : boolean;
    barrier : boolean;
    fresh : operation_t;
    item : item_t;
  begin
    -- Take the issue register when the issue unit is ready
    if issue_valid & ready then
      deliver(issue);
      issue_valid := false;
      undefine issue;
    end;
    can_push := !issue_valid;

    -- Issue from the compare stage, one item a cycle
    compare_done := false;
    if compare_valid then
      if !compare.decided then decide(compare); end;
      skip_silent(compare);
      if compare.progress < 3 & can_push then
        undefine item;
        if compare.progress < 2 then
          assert !isundefined(compare.tag) "eviction of an entry whose tag its lookup did not read";
          item.kind := WRITE;
          item.leaf := compare.tag;
          item.index := compare.index;
          item.half := compare.progress;
          if !isundefined(compare.word[compare.progress]) then
            item.data := compare.word[compare.progress];
          end;
        else
          item.kind := READ;
          item.leaf := compare.leaf;
          item.index := compare.index;
          item.half := compare.half;
          item.data := compare.data;
        end;
        issue := item;
        issue_valid := true;
        compare.progress := compare.progress + 1;
        skip_silent(compare);
      end;
      compare_done := compare.progress = 3;
    end;

    -- Look up a request, an eviction of the flush walk, or an idle eviction
    launched := false;
    barrier := input_valid & (input.kind = BROADCAST | input.kind = CONFIG);
    undefine fresh;
    if (!compare_valid | compare_done) & !port_busy() then
      if input_valid & !barrier then
        if !interlocked(input.index, false) then
          fresh := input;
          fresh.idle := false;
          look_up(fresh);
          launched := true;
          input_valid := false;
          undefine input;
        end;
      elsif barrier then
        -- Walk the entries once the earlier requests have left the pipeline
        if (!compare_valid | compare.kind = EVICT) & (!update_valid | update.kind = EVICT) then
          while walk < 2 & !launched & !(held(walk) & interlocked(walk, false)) do
            if held(walk) then
              fresh.kind := EVICT;
              fresh.index := walk;
              fresh.idle := false;
              look_up(fresh);
              launched := true;
            end;
            walk := walk + 1;
          end;
        end;
      elsif idle < 2 then
        if held(idle) & !interlocked(idle, true) then
          fresh.kind := EVICT;
          fresh.index := idle;
          fresh.idle := true;
          look_up(fresh);
          launched := true;
        end;
      end;
    end;

    -- Send a barrier once the pipeline and the buffer are empty
    if barrier & !launched & walk = 2 & pipeline_empty() & valid_count = 0 & !issue_valid then
      check_barrier(input);
      walk := 0;
      undefine item;
      item.kind := input.kind;
      item.leaf := input.leaf;
      item.index := input.index;
      item.half := input.half;
      if input.kind = BROADCAST then item.data := input.data; end;
      issue := item;
      issue_valid := true;
      input_valid := false;
      undefine input;
    end;

    -- Land the update stage and advance
    if update_valid then
      land(update);
      update_valid := false;
      undefine update;
    end;
    if compare_valid & compare_done then
      update := compare;
      update_valid := true;
      compare_valid := false;
      undefine compare;
    end;
    if launched then
      compare := fresh;
      compare_valid := true;
    end;
  end;
end;

invariant "valid count matches the valid bits"
  valid_count = held_entries();

invariant "drained buffer leaves every register at its last written value"
  drained() ->
    forall l : leaf_t do forall i : index_t do forall h : half_t do
      leaf_memory[l][i][h] = reference[l][i][h]
    end end end;

liveness "every request reaches the issue port and the buffer drains"
  drained();
