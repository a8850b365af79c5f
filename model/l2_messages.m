const
  CREDITS: 2;
  ENTRIES: 2;
  RESETS: 2;

type
  block_t: scalarset(2);
  entry_t: scalarset(ENTRIES);
  response_slot_t: scalarset(ENTRIES);
  part_t: 0..1;
  version_t: 0..1;
  credit_t: 0..CREDITS;
  flight_t: 0..CREDITS - 1;
  flight_count_t: 0..CREDITS;
  queue_t: 0..ENTRIES - 1;
  queue_count_t: 0..ENTRIES;
  replay_t: 0..2;
  replay_count_t: 0..3;
  reset_count_t: 0..RESETS;

  entry_state_t: enum { entry_free, entry_write, entry_read_queued, entry_read_out, entry_read_done };
  owner_t: enum { owner_fill, owner_quad, owner_writeback };

  entry_record_t: record
    state: entry_state_t;
    owner: owner_t;
    block: block_t;
    part: part_t;
    data: version_t;
    samples: boolean;
  end;

  request_t: record
    write: boolean;
    block: block_t;
    part: part_t;
    data: version_t;
    samples: boolean;
    tag: entry_t;
    stale: boolean;
  end;

  response_t: record
    valid: boolean;
    tag: entry_t;
    block: block_t;
    part: part_t;
    data: version_t;
    samples: boolean;
    stale: boolean;
  end;

  quad_t: record
    valid: boolean;
    block: block_t;
    expanded: boolean;
    entry: array [part_t] of entry_t;
  end;

  fill_t: record
    valid: boolean;
    block: block_t;
    entry: array [part_t] of entry_t;
  end;

  writeback_t: record
    valid: boolean;
    block: block_t;
    part: part_t;
    expand: boolean;
    expanded_format: boolean;
  end;

var
  -- slice
  in_reset: boolean;
  l2_active: boolean;
  resets: reset_count_t;
  credits: credit_t;
  entries: array [entry_t] of entry_record_t;
  queue: array [queue_t] of entry_t;
  queue_count: queue_count_t;
  cached: array [block_t] of boolean;
  expanded: array [block_t] of boolean;
  dirty: array [block_t] of boolean;
  tag_stage: quad_t;
  rdt_stage: quad_t;
  mat_stage: quad_t;
  replay: array [replay_t] of quad_t;
  replay_count: replay_count_t;
  fill: fill_t;
  writeback: writeback_t;

  -- crossbar and L2
  crossbar: array [flight_t] of request_t;
  crossbar_count: flight_count_t;
  l2_pipeline: array [flight_t] of request_t;
  l2_count: flight_count_t;
  responses: array [response_slot_t] of response_t;
  memory: array [block_t] of array [part_t] of version_t;
  memory_samples: array [block_t] of array [part_t] of boolean;
  credits_owed: credit_t;
  draining: boolean;
  seen_active: boolean;

  -- program-order contents and format of every beat
  contents: array [block_t] of array [part_t] of version_t;
  contents_samples: array [block_t] of array [part_t] of boolean;
  torn: array [block_t] of boolean;

-- helpers

function next_version(v: version_t): version_t;
begin
  return 1 - v;
end;

function older_drained(): boolean;
begin
  return !rdt_stage.valid & !mat_stage.valid;
end;

function holds_entry(q: quad_t; e: entry_t): boolean;
begin
  return q.valid & ((!isundefined(q.entry[0]) & q.entry[0] = e)
                  | (!isundefined(q.entry[1]) & q.entry[1] = e));
end;

function fill_holds(e: entry_t): boolean;
begin
  if !fill.valid then
    return false;
  end;
  for p: part_t do
    if !isundefined(fill.entry[p]) & fill.entry[p] = e then
      return true;
    end;
  end;
  return false;
end;

function activity_references(e: entry_t): 0..8;
var
  count: 0..8;
begin
  count := 0;
  if fill_holds(e) then count := count + 1; end;
  if holds_entry(tag_stage, e) then count := count + 1; end;
  if holds_entry(rdt_stage, e) then count := count + 1; end;
  if holds_entry(mat_stage, e) then count := count + 1; end;
  return count;
end;

function queue_references(e: entry_t): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for i: queue_t do
    if i < queue_count then
      if queue[i] = e then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- current reads in flight or answered but not yet delivered, for one tag
function reads_in_flight(e: entry_t): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for i: flight_t do
    if i < crossbar_count then
      if !crossbar[i].write & !crossbar[i].stale & crossbar[i].tag = e then count := count + 1; end;
    end;
    if i < l2_count then
      if !l2_pipeline[i].write & !l2_pipeline[i].stale & l2_pipeline[i].tag = e then count := count + 1; end;
    end;
  end;
  for s: response_slot_t do
    if responses[s].valid then
      if !responses[s].stale & responses[s].tag = e then count := count + 1; end;
    end;
  end;
  return count;
end;

function landing_value(b: block_t; p: part_t): version_t;
var
  v: version_t;
begin
  v := memory[b][p];
  for i: flight_t do
    if i < l2_count then
      if l2_pipeline[i].write & l2_pipeline[i].block = b & l2_pipeline[i].part = p then v := l2_pipeline[i].data; end;
    end;
  end;
  for i: flight_t do
    if i < crossbar_count then
      if crossbar[i].write & crossbar[i].block = b & crossbar[i].part = p then v := crossbar[i].data; end;
    end;
  end;
  return v;
end;

function landing_samples(b: block_t; p: part_t): boolean;
var
  v: boolean;
begin
  v := memory_samples[b][p];
  for i: flight_t do
    if i < l2_count then
      if l2_pipeline[i].write & l2_pipeline[i].block = b & l2_pipeline[i].part = p then v := l2_pipeline[i].samples; end;
    end;
  end;
  for i: flight_t do
    if i < crossbar_count then
      if crossbar[i].write & crossbar[i].block = b & crossbar[i].part = p then v := crossbar[i].samples; end;
    end;
  end;
  return v;
end;

procedure clear_quad(var q: quad_t);
begin
  undefine q;
  q.valid := false;
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := entry_free;
end;

procedure enqueue(e: entry_t);
begin
  assert queue_count < ENTRIES "request queue overflow";
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure queue_read(e: entry_t; owner: owner_t; b: block_t; p: part_t);
begin
  entries[e].state := entry_read_queued;
  entries[e].owner := owner;
  entries[e].block := b;
  entries[e].part := p;
  entries[e].data := contents[b][p];
  entries[e].samples := contents_samples[b][p];
  enqueue(e);
end;

procedure queue_write(e: entry_t; owner: owner_t; b: block_t; p: part_t; samples: boolean);
begin
  entries[e].state := entry_write;
  entries[e].owner := owner;
  entries[e].block := b;
  entries[e].part := p;
  entries[e].data := contents[b][p];
  entries[e].samples := samples;
  contents_samples[b][p] := samples;
  enqueue(e);
end;

procedure retire(i: flight_t);
begin
  for j: flight_t do
    if j >= i & j + 1 < l2_count then
      l2_pipeline[j] := l2_pipeline[j + 1];
    end;
  end;
  l2_count := l2_count - 1;
  undefine l2_pipeline[l2_count];
end;

procedure reset_slice();
begin
  for b: block_t do
    for p: part_t do
      contents[b][p] := landing_value(b, p);
      contents_samples[b][p] := landing_samples(b, p);
    end;
    cached[b] := false;
    undefine expanded[b];
    undefine dirty[b];
  end;
  for e: entry_t do
    free_entry(e);
  end;
  undefine queue;
  queue_count := 0;
  credits := 0;
  clear_quad(tag_stage);
  clear_quad(rdt_stage);
  clear_quad(mat_stage);
  for r: replay_t do
    clear_quad(replay[r]);
  end;
  replay_count := 0;
  undefine fill;
  fill.valid := false;
  undefine writeback;
  writeback.valid := false;
end;

startstate
begin
  undefine crossbar;
  crossbar_count := 0;
  undefine l2_pipeline;
  l2_count := 0;
  for s: response_slot_t do
    undefine responses[s];
    responses[s].valid := false;
  end;
  for b: block_t do
    for p: part_t do
      memory[b][p] := 0;
      memory_samples[b][p] := false;
    end;
    torn[b] := false;
  end;
  credits_owed := 0;
  draining := false;
  seen_active := true;
  in_reset := false;
  l2_active := true;
  resets := 0;
  reset_slice();
  credits := CREDITS;
end;

-- quad source

ruleset b: block_t do
  rule "quad arrives"
    !in_reset & !tag_stage.valid & replay_count = 0 & !writeback.valid & !torn[b]
  ==>
  begin
    tag_stage.valid := true;
    tag_stage.block := b;
    tag_stage.expanded := false;
  end;
end;

rule "replay"
  !in_reset & !tag_stage.valid & replay_count > 0 & !writeback.valid
==>
begin
  tag_stage := replay[0];
  for r: replay_t do
    if r + 1 < replay_count then
      replay[r] := replay[r + 1];
    end;
  end;
  replay_count := replay_count - 1;
  clear_quad(replay[replay_count]);
end;

-- TAG

rule "hit passes TAG"
  !in_reset & tag_stage.valid & !rdt_stage.valid & !(mat_stage.valid & mat_stage.expanded)
  & isundefined(tag_stage.entry[0])
  & cached[tag_stage.block] & !expanded[tag_stage.block]
==>
begin
  rdt_stage := tag_stage;
  clear_quad(tag_stage);
end;

ruleset first: entry_t; second: entry_t do
  rule "expanded-block quad reads"
    !in_reset & tag_stage.valid & older_drained()
    & cached[tag_stage.block] & expanded[tag_stage.block]
    & isundefined(tag_stage.entry[0]) & first != second
    & entries[first].state = entry_free & entries[second].state = entry_free
  ==>
  begin
    alias b: tag_stage.block do
      tag_stage.expanded := true;
      tag_stage.entry[0] := first;
      tag_stage.entry[1] := second;
      queue_read(first, owner_quad, b, 0);
      queue_read(second, owner_quad, b, 1);
    end;
  end;
end;

rule "expanded-block quad passes TAG"
  !in_reset & tag_stage.valid & !isundefined(tag_stage.entry[0]) & older_drained()
  & entries[tag_stage.entry[0]].state = entry_read_done
  & entries[tag_stage.entry[1]].state = entry_read_done
==>
begin
  rdt_stage := tag_stage;
  clear_quad(tag_stage);
end;

rule "miss starts fill"
  !in_reset & tag_stage.valid & older_drained() & !fill.valid
  & !cached[tag_stage.block]
==>
begin
  fill.valid := true;
  fill.block := tag_stage.block;
end;

ruleset e: entry_t do
  rule "fill reads a beat"
    !in_reset & fill.valid & entries[e].state = entry_free
    & exists p: part_t do isundefined(fill.entry[p]) end
  ==>
  begin
    for p: part_t do
      if isundefined(fill.entry[p]) then
        fill.entry[p] := e;
        queue_read(e, owner_fill, fill.block, p);
        return;
      end;
    end;
  end;
end;

ruleset keep_expanded: boolean do
  rule "fill completes"
    !in_reset & fill.valid
    & forall p: part_t do
        !isundefined(fill.entry[p]) & entries[fill.entry[p]].state = entry_read_done
      end
    & (!keep_expanded | entries[fill.entry[1]].samples)
  ==>
  begin
    assert entries[fill.entry[0]].samples = entries[fill.entry[1]].samples
      "fill reads data beats in another format than its header";
    cached[fill.block] := true;
    expanded[fill.block] := keep_expanded;
    dirty[fill.block] := false;
    for p: part_t do
      free_entry(fill.entry[p]);
    end;
    undefine fill;
    fill.valid := false;
  end;
end;

-- a miss to a block outside the model, which only evicts
ruleset victim: block_t; expanded_format: boolean do
  rule "eviction"
    !in_reset & !tag_stage.valid & older_drained() & replay_count = 0
    & !writeback.valid & !fill.valid & cached[victim]
  ==>
  begin
    if dirty[victim] & !expanded[victim] then
      writeback.valid := true;
      writeback.block := victim;
      writeback.part := 0;
      writeback.expand := false;
      writeback.expanded_format := expanded_format;
    end;
    cached[victim] := false;
    undefine expanded[victim];
    undefine dirty[victim];
  end;
end;

-- RDT, MAT and WR

rule "RDT to MAT"
  !in_reset & rdt_stage.valid & !mat_stage.valid
==>
begin
  mat_stage := rdt_stage;
  clear_quad(rdt_stage);
end;

rule "MAT to WR"
  !in_reset & mat_stage.valid
==>
begin
  alias b: mat_stage.block do
    for p: part_t do
      contents[b][p] := next_version(contents[b][p]);
    end;
    if mat_stage.expanded then
      for p: part_t do
        queue_write(mat_stage.entry[p], owner_quad, b, p, true);
      end;
    else
      expanded[b] := false;
      dirty[b] := true;
    end;
  end;
  clear_quad(mat_stage);
end;

rule "MAT expands the block"
  !in_reset & mat_stage.valid & !mat_stage.expanded
==>
begin
  assert !writeback.valid "expansion during a write-back";
  assert !fill.valid "expansion during a fill";
  assert isundefined(rdt_stage.entry[0]) & isundefined(tag_stage.entry[0])
    "quad cancelled with reads outstanding";
  writeback.valid := true;
  writeback.block := mat_stage.block;
  writeback.part := 0;
  writeback.expand := true;
  writeback.expanded_format := true;
  replay[0] := mat_stage;
  replay_count := 1;
  if rdt_stage.valid then
    replay[replay_count] := rdt_stage;
    replay_count := replay_count + 1;
  end;
  if tag_stage.valid then
    assert replay_count < 3 "replay overflow";
    replay[replay_count] := tag_stage;
    replay_count := replay_count + 1;
  end;
  clear_quad(mat_stage);
  clear_quad(rdt_stage);
  clear_quad(tag_stage);
end;

-- write-back and expansion writes, from the macros into staging

ruleset e: entry_t do
  rule "write-back beat"
    !in_reset & writeback.valid & entries[e].state = entry_free
  ==>
  begin
    alias b: writeback.block do
      queue_write(e, owner_writeback, b, writeback.part, writeback.expanded_format);
      if writeback.part = 1 then
        if writeback.expand then
          expanded[b] := true;
          dirty[b] := false;
        end;
        undefine writeback;
        writeback.valid := false;
      else
        writeback.part := writeback.part + 1;
      end;
    end;
  end;
end;

-- request channel

rule "send request"
  !in_reset & queue_count > 0 & credits > 0
==>
var
  e: entry_t;
begin
  assert crossbar_count + l2_count < CREDITS "request beyond the granted credits";
  e := queue[0];
  for i: queue_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  credits := credits - 1;
  undefine crossbar[crossbar_count];
  crossbar[crossbar_count].block := entries[e].block;
  crossbar[crossbar_count].part := entries[e].part;
  crossbar[crossbar_count].stale := false;
  if entries[e].state = entry_write then
    crossbar[crossbar_count].write := true;
    crossbar[crossbar_count].data := entries[e].data;
    crossbar[crossbar_count].samples := entries[e].samples;
    free_entry(e);
  else
    crossbar[crossbar_count].write := false;
    crossbar[crossbar_count].tag := e;
    entries[e].state := entry_read_out;
  end;
  crossbar_count := crossbar_count + 1;
end;

rule "L2 receives"
  crossbar_count > 0
==>
begin
  assert l2_count < CREDITS "L2 input overflow";
  l2_pipeline[l2_count] := crossbar[0];
  l2_count := l2_count + 1;
  if crossbar_count = 2 then
    crossbar[0] := crossbar[1];
  end;
  crossbar_count := crossbar_count - 1;
  undefine crossbar[crossbar_count];
end;

-- the L2 completes requests to one beat in the order it received them
ruleset i: flight_t do
  rule "L2 completes"
    i < l2_count
    & !exists j: flight_t do
         j < i & l2_pipeline[j].block = l2_pipeline[i].block & l2_pipeline[j].part = l2_pipeline[i].part
       end
  ==>
  var
    placed: boolean;
  begin
    alias r: l2_pipeline[i] do
      if r.write then
        memory[r.block][r.part] := r.data;
        memory_samples[r.block][r.part] := r.samples;
      else
        placed := false;
        for s: response_slot_t do
          if !placed & !responses[s].valid then
            responses[s].valid := true;
            responses[s].tag := r.tag;
            responses[s].block := r.block;
            responses[s].part := r.part;
            responses[s].data := memory[r.block][r.part];
            responses[s].samples := memory_samples[r.block][r.part];
            responses[s].stale := r.stale;
            placed := true;
          end;
        end;
        assert placed "response path overflow";
      end;
    end;
    retire(i);
    if !draining then
      credits_owed := credits_owed + 1;
    end;
  end;
end;

ruleset s: response_slot_t do
  rule "response"
    responses[s].valid
  ==>
  begin
    alias r: responses[s] do
      if !in_reset then
        if entries[r.tag].state = entry_read_out then
          assert !r.stale "response from before a reset lands in a new read";
          assert entries[r.tag].block = r.block & entries[r.tag].part = r.part
            "response lands in an entry waiting for another beat";
          assert entries[r.tag].data = r.data & entries[r.tag].samples = r.samples
            "read does not return the last data written";
          entries[r.tag].state := entry_read_done;
        else
          assert r.stale "response for a tag with no read outstanding";
        end;
      end;
    end;
    undefine responses[s];
    responses[s].valid := false;
  end;
end;

-- the L2 side may return a credit before it sees l2_active fall, and the slice drops it
rule "credit"
  credits_owed > 0 & !draining
==>
begin
  credits_owed := credits_owed - 1;
  if l2_active then
    assert credits < CREDITS "more credits than granted";
    credits := credits + 1;
  end;
end;

-- core reset, at most RESETS times, so that a further reset cannot hide a lost credit from the liveness check

rule "core reset"
  !in_reset & resets < RESETS
==>
begin
  in_reset := true;
  l2_active := false;
  resets := resets + 1;
  for b: block_t do
    if writeback.valid & writeback.block = b then
      torn[b] := true;
    end;
    for e: entry_t do
      if entries[e].state = entry_write & entries[e].block = b then
        torn[b] := true;
      end;
    end;
    for i: flight_t do
      if i < crossbar_count then
        if crossbar[i].write & crossbar[i].block = b then torn[b] := true; end;
      end;
      if i < l2_count then
        if l2_pipeline[i].write & l2_pipeline[i].block = b then torn[b] := true; end;
      end;
    end;
  end;
  reset_slice();
  for i: flight_t do
    if i < crossbar_count then crossbar[i].stale := true; end;
    if i < l2_count then l2_pipeline[i].stale := true; end;
  end;
  for s: response_slot_t do
    if responses[s].valid then responses[s].stale := true; end;
  end;
end;

-- the L2 side learns of a reset only from l2_active, some time after it changes
rule "L2 samples l2_active"
  seen_active != l2_active
==>
begin
  seen_active := l2_active;
  if !l2_active then
    draining := true;
    credits_owed := 0;
  end;
end;

-- the minimum reset length covers the time the L2 side takes to see l2_active low
rule "core reset ends"
  in_reset & !seen_active
==>
begin
  in_reset := false;
  l2_active := true;
end;

rule "L2 drained after reset"
  draining & seen_active & crossbar_count = 0 & l2_count = 0
  & forall s: response_slot_t do !responses[s].valid end
==>
begin
  draining := false;
  credits_owed := CREDITS;

  -- a block whose write was cut by the reset is initialised again by the client before use
  for b: block_t do
    if torn[b] then
      for p: part_t do
        memory[b][p] := next_version(memory[b][p]);
        memory_samples[b][p] := false;
        contents[b][p] := memory[b][p];
        contents_samples[b][p] := false;
      end;
      torn[b] := false;
    end;
  end;
end;

-- checks

invariant "staging entry has one owner"
  forall e: entry_t do
    activity_references(e) <= 1 & queue_references(e) <= 1
  end;

invariant "staging entry state matches its owner"
  forall e: entry_t do
    (entries[e].state = entry_free -> activity_references(e) = 0 & queue_references(e) = 0)
    & (entries[e].state = entry_write -> queue_references(e) = 1)
    & (entries[e].state = entry_read_queued -> queue_references(e) = 1 & activity_references(e) = 1)
    & (entries[e].state = entry_read_out -> queue_references(e) = 0 & activity_references(e) = 1)
    & (entries[e].state = entry_read_done -> queue_references(e) = 0 & activity_references(e) = 1)
  end;

invariant "one read outstanding a tag"
  forall e: entry_t do
    reads_in_flight(e) = (entries[e].state = entry_read_out ? 1 : 0)
  end;

invariant "a block cut by a reset is not cached"
  forall b: block_t do torn[b] -> (draining | in_reset) & !cached[b] & !(fill.valid & fill.block = b) end;

invariant "credits balance"
  !draining & l2_active -> credits + crossbar_count + l2_count + credits_owed = CREDITS;

liveness "returns to idle"
  !in_reset & !draining & credits = CREDITS & queue_count = 0
  & !tag_stage.valid & !rdt_stage.valid & !mat_stage.valid
  & replay_count = 0 & !fill.valid & !writeback.valid;
