const
  WINDOW: 2;
  QUADS: 4;
  CLEAR_COLOR: 0;
  SOURCE_COLOR: 0;

  TAG: 0;
  RDT: 1;
  MAT: 2;
  BL1: 3;
  BL2: 4;
  MRG: 5;
  WR: 6;
  WR1: 7;
  WR2: 8;

type
  block_t: 0..1;
  quad_index_t: 0..1;
  sample_t: 0..1;
  slot_t: 0..1;
  color_t: 0..1;
  coverage_t: 1..3;
  stage_t: 0..8;
  address_t: 0..2;
  intake_t: 0..QUADS - 1;
  intake_count_t: 0..QUADS;

  op_t: enum { op_opaque, op_blend, op_clear, op_resolve };

  rep_t: record
    mask: array [sample_t] of slot_t;
    color: array [slot_t] of color_t;
  end;

  quad_t: record
    valid: boolean;
    block: block_t;
    quad: quad_index_t;
    op: op_t;
    color: color_t;
    coverage: coverage_t;
    expanded: boolean;
    data: rep_t;
    fragment: array [slot_t] of slot_t;
    passes: 0..2;
    forward: boolean;
    source: stage_t;
    before: rep_t;
    after: rep_t;
    expands: boolean;
  end;

  lane_t: record
    valid: boolean;
    block: block_t;
    quad: quad_index_t;
    slot: slot_t;
    color: color_t;
    bypass: boolean;
    expect: color_t;
  end;

var
  -- pipeline and intake
  stage: array [stage_t] of quad_t;
  intake: array [intake_t] of quad_t;
  intake_count: intake_count_t;
  expanding: boolean;
  expanding_block: block_t;
  lane_in: lane_t;
  lane_out: lane_t;

  -- tags
  tag_valid: array [block_t] of boolean;
  expanded: array [block_t] of boolean;
  highest: array [block_t] of array [quad_index_t] of slot_t;
  pool_valid: array [block_t] of boolean;
  pool_free: boolean;

  -- cache macros, one pool slot
  mask_memory: array [block_t] of array [quad_index_t] of array [sample_t] of slot_t;
  plane_memory: array [block_t] of array [quad_index_t] of color_t;
  pool_memory: array [quad_index_t] of color_t;

  -- L2 copy of each block
  l2: array [block_t] of array [quad_index_t] of rep_t;
  l2_expanded: array [block_t] of boolean;

  -- sequential reference
  reference: array [block_t] of array [quad_index_t] of rep_t;
  reference_expanded: array [block_t] of boolean;
  reference_pool: array [block_t] of boolean;
  reference_cached: array [block_t] of boolean;

-- colors and slots

function blend(d: color_t): color_t;
begin
  return 1 - d;
end;

function covers(v: coverage_t; s: sample_t): boolean;
begin
  return v = 3 | (v = 1 & s = 0) | (v = 2 & s = 1);
end;

function slot_used(r: rep_t; k: slot_t): boolean;
begin
  return exists s: sample_t do r.mask[s] = k end;
end;

function highest_slot(r: rep_t): slot_t;
begin
  if slot_used(r, 1) then
    return 1;
  end;
  return 0;
end;

function same_rep(a: rep_t; b: rep_t): boolean;
begin
  for s: sample_t do
    if a.mask[s] != b.mask[s] then
      return false;
    end;
  end;
  for k: slot_t do
    if slot_used(a, k) then
      if a.color[k] != b.color[k] then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure drop_unused(var r: rep_t);
begin
  for k: slot_t do
    if !slot_used(r, k) then
      undefine r.color[k];
    end;
  end;
end;

function cleared(): rep_t;
var
  r: rep_t;
begin
  undefine r;
  for s: sample_t do
    r.mask[s] := 0;
  end;
  r.color[0] := CLEAR_COLOR;
  return r;
end;

function to_identity(r: rep_t): rep_t;
var
  samples: rep_t;
begin
  for s: sample_t do
    samples.mask[s] := s;
    samples.color[s] := r.color[r.mask[s]];
  end;
  return samples;
end;

-- fill of an expanded block: sample 0 takes slot 0, sample 1 joins it on an equal color
function compressed(r: rep_t): rep_t;
var
  samples: rep_t;
  c: rep_t;
begin
  samples := to_identity(r);
  undefine c;
  c.mask[0] := 0;
  c.color[0] := samples.color[0];
  if samples.color[1] = samples.color[0] then
    c.mask[1] := 0;
  else
    c.mask[1] := 1;
    c.color[1] := samples.color[1];
  end;
  return c;
end;

-- the slot rule; a blend leaves the destination color in its slots unless final is set
procedure opaque_rule(var r: rep_t; c: color_t; v: coverage_t);
var
  old: rep_t;
  kept: array [slot_t] of boolean;
  renumber: array [slot_t] of slot_t;
  count: 0..2;
  join: slot_t;
begin
  old := r;
  count := 0;
  for k: slot_t do
    kept[k] := exists s: sample_t do !covers(v, s) & old.mask[s] = k end;
    if kept[k] then
      renumber[k] := count;
      count := count + 1;
    end;
  end;
  undefine r;
  for s: sample_t do
    if !covers(v, s) then
      r.mask[s] := renumber[old.mask[s]];
      r.color[renumber[old.mask[s]]] := old.color[old.mask[s]];
    end;
  end;
  undefine join;
  for k: slot_t do
    if kept[k] & isundefined(join) then
      if old.color[k] = c then
        join := renumber[k];
      end;
    end;
  end;
  if isundefined(join) then
    join := count;
    r.color[join] := c;
  end;
  for s: sample_t do
    if covers(v, s) then
      r.mask[s] := join;
    end;
  end;
end;

procedure blend_rule(var r: rep_t; var fragment: array [slot_t] of slot_t; v: coverage_t; final: boolean);
var
  old: rep_t;
  count: 0..2;
  covered: boolean;
  uncovered: boolean;
begin
  old := r;
  undefine fragment;
  count := highest_slot(old) + 1;
  for k: slot_t do
    if slot_used(old, k) then
      covered := exists s: sample_t do old.mask[s] = k & covers(v, s) end;
      uncovered := exists s: sample_t do old.mask[s] = k & !covers(v, s) end;
      if covered & !uncovered then
        fragment[k] := k;
      elsif covered then
        fragment[k] := count;
        count := count + 1;
        for s: sample_t do
          if old.mask[s] = k & covers(v, s) then
            r.mask[s] := fragment[k];
          end;
        end;
      end;
      if covered then
        r.color[fragment[k]] := final ? blend(old.color[k]) : old.color[k];
      end;
    end;
  end;
  drop_unused(r);
end;

procedure identity_rule(var r: rep_t; var fragment: array [slot_t] of slot_t; op: op_t; c: color_t; v: coverage_t; final: boolean);
begin
  undefine fragment;
  for s: sample_t do
    if covers(v, s) then
      if op = op_opaque then
        r.color[s] := c;
      elsif op = op_blend then
        fragment[s] := s;
        if final then
          r.color[s] := blend(r.color[s]);
        end;
      end;
    end;
  end;
end;

function fragments(f: array [slot_t] of slot_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for k: slot_t do
    if !isundefined(f[k]) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- sequential reference, one quad at a time in transfer order

function block_highest(b: block_t): slot_t;
begin
  if exists q: quad_index_t do highest_slot(reference[b][q]) = 1 end then
    return 1;
  end;
  return 0;
end;

procedure reference_fill(b: block_t; op: op_t);
begin
  reference_cached[b] := true;
  reference_expanded[b] := false;
  reference_pool[b] := false;
  if op = op_clear then
    for i: quad_index_t do
      reference[b][i] := cleared();
    end;
  else
    for i: quad_index_t do
      reference[b][i] := compressed(reference[b][i]);
    end;
    if block_highest(b) = 1 then
      if exists other: block_t do reference_pool[other] end then
        for i: quad_index_t do
          reference[b][i] := to_identity(reference[b][i]);
        end;
        reference_expanded[b] := true;
      else
        reference_pool[b] := true;
      end;
    end;
  end;
end;

procedure reference_evict(b: block_t);
begin
  if !reference_expanded[b] & block_highest(b) = 1 then
    for i: quad_index_t do
      reference[b][i] := to_identity(reference[b][i]);
    end;
  end;
  reference_cached[b] := false;
  reference_expanded[b] := false;
  reference_pool[b] := false;
end;

procedure reference_quad(var q: quad_t);
var
  r: rep_t;
  f: array [slot_t] of slot_t;
begin
  alias b: q.block do
    if !reference_cached[b] then
      reference_fill(b, q.op);
    end;
    q.before := reference[b][q.quad];
    q.expands := false;
    r := q.before;
    if q.op = op_clear then
      r := cleared();
    elsif q.op = op_resolve then
    elsif reference_expanded[b] then
      identity_rule(r, f, q.op, q.color, q.coverage, true);
    else
      if q.op = op_opaque then
        opaque_rule(r, q.color, q.coverage);
      else
        blend_rule(r, f, q.coverage, true);
      end;
      if highest_slot(r) = 1 & !reference_pool[b] then
        if exists other: block_t do reference_pool[other] end then
          for i: quad_index_t do
            reference[b][i] := to_identity(reference[b][i]);
          end;
          reference_expanded[b] := true;
          q.expands := true;
          r := reference[b][q.quad];
          identity_rule(r, f, q.op, q.color, q.coverage, true);
        else
          reference_pool[b] := true;
        end;
      end;
    end;
    q.after := r;
    reference[b][q.quad] := r;
    if q.op = op_clear then
      reference_expanded[b] := false;
    end;
    if !reference_expanded[b] & block_highest(b) = 0 then
      reference_pool[b] := false;
    end;
  end;
end;

-- pipeline helpers

function in_flight(): 0..QUADS + 9;
var
  count: 0..QUADS + 9;
begin
  count := intake_count;
  for i: stage_t do
    if stage[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function group_member(q: quad_t): boolean;
begin
  return q.valid & (q.op = op_clear | q.op = op_resolve) & q.quad = 1;
end;

function operations(): 0..QUADS + 9;
var
  count: 0..QUADS + 9;
begin
  count := 0;
  for j: intake_t do
    if j < intake_count & !group_member(intake[j]) then
      count := count + 1;
    end;
  end;
  for i: stage_t do
    if stage[i].valid & !group_member(stage[i]) then
      count := count + 1;
    end;
  end;
  return count;
end;

function drained_after(first: stage_t): boolean;
begin
  return forall i: stage_t do i < first | !stage[i].valid end;
end;

function same_quad(a: quad_t; b: quad_t): boolean;
begin
  return a.valid & b.valid & a.block = b.block & a.quad = b.quad;
end;

procedure clear_quad(var q: quad_t);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_lane(var l: lane_t);
begin
  undefine l;
  l.valid := false;
end;

procedure take_retiring(var q: quad_t; w: quad_t);
begin
  if same_quad(q, w) then
    q.data := w.data;
  end;
end;

procedure take_lane_result(var q: quad_t);
begin
  if q.valid & lane_out.valid then
    if lane_out.block = q.block & lane_out.quad = q.quad then
      q.data.color[lane_out.slot] := lane_out.color;
    end;
  end;
end;

function pool_needed(b: block_t; q: quad_index_t; h: slot_t): boolean;
begin
  return h = 1 | exists i: quad_index_t do i != q & highest[b][i] = 1 end;
end;

-- TAG to WR+2, one clock edge

procedure clock();
var
  now: array [stage_t] of quad_t;
  next: array [stage_t] of quad_t;
  moves: array [stage_t] of boolean;
  dispatch: lane_t;
  result: lane_t;
  q: quad_t;
  d: color_t;
  b: block_t;
  h: slot_t;
  fill: array [quad_index_t] of rep_t;
  cancel: boolean;
  count: intake_count_t;
begin
  now := stage;
  for i: stage_t do
    clear_quad(next[i]);
    moves[i] := false;
  end;
  clear_lane(dispatch);
  clear_lane(result);
  cancel := false;

  -- BL2: the destination-dependent blend
  if lane_in.valid then
    d := lane_in.bypass ? lane_out.color : lane_in.color;
    assert d = lane_in.expect "blend reads a stale destination";
    result := lane_in;
    result.color := blend(d);
    undefine result.bypass;
    undefine result.expect;
  end;

  -- nothing after BL1 stalls
  for i: stage_t do
    if i >= BL2 & i < WR2 then
      next[i + 1] := now[i];
      moves[i] := true;
    end;
  end;
  undefine next[WR1].after;
  moves[WR2] := true;

  -- BL1: one fragment a cycle on the single lane
  alias l: now[BL1] do
    if l.valid then
      for k: slot_t do
        if !isundefined(l.fragment[k]) & !dispatch.valid then
          dispatch.valid := true;
          dispatch.block := l.block;
          dispatch.quad := l.quad;
          dispatch.slot := l.fragment[k];
          dispatch.color := l.data.color[k];
          if lane_out.valid then
            if lane_out.block = l.block & lane_out.quad = l.quad & lane_out.slot = k then
              dispatch.color := lane_out.color;
            end;
          end;
          dispatch.bypass := false;
          if lane_in.valid then
            if lane_in.block = l.block & lane_in.quad = l.quad & lane_in.slot = k then
              dispatch.bypass := true;
              cover "BL2 bypass" true;
            end;
          end;
          dispatch.expect := l.before.color[k];
          undefine l.fragment[k];
          l.passes := l.passes - 1;
        end;
      end;
      if l.passes = 0 then
        undefine l.before;
        undefine l.fragment;
        undefine l.passes;
        next[BL2] := l;
        moves[BL1] := true;
      else
        next[BL1] := l;
      end;
    else
      moves[BL1] := true;
    end;
  end;

  -- MAT: forwarding mux, slot rule and block state
  cover "opaque write waits behind a blend"
    now[MAT].valid & now[MAT].op = op_opaque
    & exists i: stage_t do
        i >= BL1 & i <= MRG & same_quad(now[i], now[MAT]) & now[i].op = op_blend
      end;
  alias m: now[MAT] do
    if !m.valid then
      moves[MAT] := true;
    elsif moves[BL1]
        & !((m.op = op_opaque | m.op = op_clear | m.op = op_resolve)
            & exists i: stage_t do
                i >= BL1 & i <= MRG & same_quad(now[i], m) & now[i].op = op_blend
              end) then
      q := m;
      b := q.block;
      if q.op != op_clear then
        if q.forward then
          assert same_quad(now[q.source], q) "forwarding select lost its source";
          q.data.mask := now[q.source].data.mask;
          q.data.color := now[q.source].data.color;
          cover "forwarding from BL1" q.source = BL1;
          cover "forwarding from WR+2" q.source = WR2;
        end;
        for s: sample_t do
          assert q.data.mask[s] = q.before.mask[s] "forwarded mask differs from the reference";
        end;
        if q.op != op_blend then
          assert same_rep(q.data, q.before) "forwarded colors differ from the reference";
        end;
      end;
      undefine q.forward;
      undefine q.source;
      undefine q.fragment;

      if q.op = op_resolve then
      elsif q.expanded then
        identity_rule(q.data, q.fragment, q.op, q.color, q.coverage, false);
      elsif q.op = op_clear then
        q.data := cleared();
        if expanded[b] then
          cover "clear of an expanded block" true;
          expanded[b] := false;
          undefine l2_expanded[b];
          undefine l2[b];
          for i: quad_index_t do
            highest[b][i] := 0;
          end;
        end;
        highest[b][q.quad] := 0;
      elsif q.op = op_opaque then
        opaque_rule(q.data, q.color, q.coverage);
      else
        blend_rule(q.data, q.fragment, q.coverage, false);
      end;

      if !q.expanded & q.op != op_resolve then
        h := highest_slot(q.data);
        if pool_needed(b, q.quad, h) & !pool_valid[b] then
          if pool_free then
            cover "pool slot taken" true;
            pool_free := false;
            pool_valid[b] := true;
          else
            cancel := true;
          end;
        end;
        if !cancel then
          highest[b][q.quad] := h;
          if pool_valid[b] & !pool_needed(b, q.quad, h) then
            cover "pool slot returned" true;
            pool_valid[b] := false;
            pool_free := true;
          end;
        end;
      end;

      assert cancel = q.expands "expansion differs from the reference";
      if !cancel then
        q.passes := fragments(q.fragment);
        cover "blend of two fragments" q.passes = 2;
        undefine q.color;
        undefine q.coverage;
        undefine q.expands;
        next[BL1] := q;
        moves[MAT] := true;
      end;
    end;
  end;

  -- lane results merge by slot into every quad from BL1 to WR
  for i: stage_t do
    if i >= BL1 & i <= WR then
      take_lane_result(next[i]);
    end;
  end;

  if cancel then
    -- expansion: MAT, RDT and TAG go back to the intake, older quads drain
    cover "expansion cancels a younger quad" now[RDT].valid | now[TAG].valid;
    count := 0;
    for i: stage_t do
      if i <= MAT then
        if now[i].valid then
          count := count + 1;
        end;
      end;
    end;
    for j: intake_t do
      if QUADS - 1 - j >= count & QUADS - 1 - j - count < intake_count then
        intake[QUADS - 1 - j] := intake[QUADS - 1 - j - count];
      end;
    end;
    count := 0;
    for i: stage_t do
      if i <= MAT then
        if now[MAT - i].valid then
          q := now[MAT - i];
          q.expanded := false;
          if q.expands then
            q.before := to_identity(q.before);
            q.expands := false;
          end;
          undefine q.data;
          undefine q.forward;
          undefine q.source;
          intake[count] := q;
          count := count + 1;
        end;
      end;
    end;
    intake_count := intake_count + count;
    expanding := true;
    expanding_block := now[MAT].block;
  else
    -- RDT: the forwarding select, against the stages as MAT will see them
    alias r: now[RDT] do
      if !r.valid then
        moves[RDT] := true;
      elsif moves[MAT] then
        q := r;
        take_retiring(q, now[WR2]);
        q.forward := false;
        if !q.expanded & q.op != op_clear then
          for i: stage_t do
            if i >= BL1 & !q.forward & same_quad(next[i], q) then
              q.forward := true;
              q.source := i;
            end;
          end;
        end;
        next[MAT] := q;
        moves[RDT] := true;
      else
        next[RDT] := r;
        take_retiring(next[RDT], now[WR2]);
      end;
    end;

    -- a quad waiting in MAT keeps its select on the same source, and takes the data of an
    -- older quad to its address that leaves WR+2, because its own macro read is older than that write
    if now[MAT].valid & !moves[MAT] then
      q := now[MAT];
      take_retiring(q, now[WR2]);
      if q.forward then
        if q.source = BL1 & !moves[BL1] then
        elsif q.source = WR2 then
          q.forward := false;
          undefine q.source;
        else
          q.source := q.source + 1;
        end;
      end;
      next[MAT] := q;
    end;

    -- TAG: misses, expanded-block reads and holds
    alias t: now[TAG] do
      if !t.valid then
        moves[TAG] := true;
      else
        b := t.block;
        if !tag_valid[b] then
          if drained_after(RDT) then
            tag_valid[b] := true;
            pool_valid[b] := false;
            expanded[b] := false;
            if t.op = op_clear then
              for i: quad_index_t do
                highest[b][i] := 0;
              end;
            else
              for i: quad_index_t do
                fill[i] := compressed(l2[b][i]);
              end;
              if exists i: quad_index_t do highest_slot(fill[i]) = 1 end then
                if pool_free then
                  pool_free := false;
                  pool_valid[b] := true;
                else
                  expanded[b] := true;
                end;
              end;
              cover "fill compresses an expanded block" l2_expanded[b] & !expanded[b];
              cover "fill keeps a block expanded" expanded[b];
              if !expanded[b] then
                for i: quad_index_t do
                  highest[b][i] := highest_slot(fill[i]);
                  mask_memory[b][i] := fill[i].mask;
                  plane_memory[b][i] := fill[i].color[0];
                  if highest[b][i] = 1 then
                    pool_memory[i] := fill[i].color[1];
                  end;
                end;
              end;
            end;
            if !expanded[b] then
              undefine l2[b];
              undefine l2_expanded[b];
            end;
          end;
          next[TAG] := t;
        elsif exists i: stage_t do i >= RDT & i <= WR & now[i].valid & now[i].expanded end then
          next[TAG] := t;
        elsif expanded[b] & t.op != op_clear then
          if drained_after(RDT) then
            q := t;
            q.expanded := true;
            cover "quad of an expanded block" true;
            q.data := l2[b][q.quad];
            next[RDT] := q;
            moves[TAG] := true;
          else
            next[TAG] := t;
          end;
        elsif moves[RDT] then
          q := t;
          q.expanded := false;
          if q.op != op_clear then
            undefine q.data;
            q.data.mask := mask_memory[b][q.quad];
            if !isundefined(plane_memory[b][q.quad]) then
              q.data.color[0] := plane_memory[b][q.quad];
            end;
            if pool_valid[b] & !isundefined(pool_memory[q.quad]) then
              q.data.color[1] := pool_memory[q.quad];
            end;
            if !isundefined(q.data.mask[0]) then
              drop_unused(q.data);
            end;
          end;
          next[RDT] := q;
          moves[TAG] := true;
        else
          next[TAG] := t;
        end;
      end;
    end;

    -- intake to TAG
    if moves[TAG] & intake_count > 0 & !expanding then
      next[TAG] := intake[0];
      for j: intake_t do
        if j + 1 < intake_count then
          intake[j] := intake[j + 1];
        end;
      end;
      intake_count := intake_count - 1;
      clear_quad(intake[intake_count]);
    end;
  end;

  -- WR: cache or L2 write at the end of the cycle
  alias w: now[WR] do
    if w.valid & w.op != op_resolve then
      assert same_rep(w.data, w.after) "written data differs from the reference";
      if w.expanded then
        l2[w.block][w.quad] := w.data;
      else
        mask_memory[w.block][w.quad] := w.data.mask;
        plane_memory[w.block][w.quad] := w.data.color[0];
        if highest_slot(w.data) = 1 then
          pool_memory[w.quad] := w.data.color[1];
        elsif pool_valid[w.block] then
          undefine pool_memory[w.quad];
        end;
      end;
    end;
  end;

  -- the block is expanded once the older quads have drained
  if expanding & forall i: stage_t do !next[i].valid end then
    b := expanding_block;
    for i: quad_index_t do
      undefine l2[b][i];
      l2[b][i].mask := mask_memory[b][i];
      l2[b][i].color[0] := plane_memory[b][i];
      l2[b][i] := to_identity(l2[b][i]);
    end;
    l2_expanded[b] := true;
    expanded[b] := true;
    undefine mask_memory[b];
    undefine plane_memory[b];
    undefine highest[b];
    expanding := false;
    undefine expanding_block;
  end;

  stage := next;
  lane_in := dispatch;
  lane_out := result;

  -- a pool word that no quad of the owning block uses is stale
  for i: quad_index_t do
    if !exists o: block_t do pool_valid[o] & highest[o][i] = 1 end
       & forall k: stage_t do !stage[k].valid end then
      undefine pool_memory[i];
    end;
  end;
end;

-- quad source

function can_transfer(): boolean;
begin
  return intake_count = 0 & !expanding & operations() < WINDOW;
end;

procedure transfer(b: block_t; i: quad_index_t; op: op_t; v: coverage_t);
var
  q: quad_t;
begin
  undefine q;
  q.valid := true;
  q.block := b;
  q.quad := i;
  q.op := op;
  if op = op_opaque then
    q.color := SOURCE_COLOR;
  end;
  if op = op_opaque | op = op_blend then
    q.coverage := v;
  end;
  q.expanded := false;
  reference_quad(q);
  intake[intake_count] := q;
  intake_count := intake_count + 1;
end;

function address_block(a: address_t): block_t;
begin
  return a = 2 ? 1 : 0;
end;

function address_quad(a: address_t): quad_index_t;
begin
  return a = 1 ? 1 : 0;
end;

function idle(): boolean;
begin
  return in_flight() = 0 & !expanding & !lane_in.valid & !lane_out.valid;
end;

-- a miss to a block outside the model, with block 0 as the victim
procedure evict(b: block_t);
begin
  if !expanded[b] then
    for i: quad_index_t do
      undefine l2[b][i];
      l2[b][i].mask := mask_memory[b][i];
      l2[b][i].color[0] := plane_memory[b][i];
      if highest[b][i] = 1 then
        l2[b][i].color[1] := pool_memory[i];
      end;
    end;
    l2_expanded[b] := pool_valid[b];
    if pool_valid[b] then
      cover "eviction writes the expanded format" true;
      for i: quad_index_t do
        l2[b][i] := to_identity(l2[b][i]);
      end;
      pool_valid[b] := false;
      pool_free := true;
    end;
  end;
  tag_valid[b] := false;
  undefine expanded[b];
  undefine highest[b];
  undefine mask_memory[b];
  undefine plane_memory[b];
  reference_evict(b);
end;

startstate
begin
  for i: stage_t do
    clear_quad(stage[i]);
  end;
  for j: intake_t do
    clear_quad(intake[j]);
  end;
  intake_count := 0;
  expanding := false;
  undefine expanding_block;
  clear_lane(lane_in);
  clear_lane(lane_out);
  undefine expanded;
  undefine highest;
  undefine mask_memory;
  undefine plane_memory;
  undefine pool_memory;
  undefine l2;
  undefine reference;
  for b: block_t do
    tag_valid[b] := false;
    pool_valid[b] := false;
    l2_expanded[b] := false;
    reference_cached[b] := false;
    reference_expanded[b] := false;
    reference_pool[b] := false;
    for i: quad_index_t do
      l2[b][i] := cleared();
      reference[b][i] := cleared();
    end;
  end;
  pool_free := true;
end;

rule "cycle"
  true
==>
begin
  clock();
end;

-- quad 0 of block 0 takes every operation, the other addresses only a blend of sample 0
-- (which can take the pool slot) and a full opaque write (which can return it)
ruleset a: address_t; v: coverage_t do
  rule "opaque write"
    can_transfer() & (a = 0 | v = 3)
  ==>
  begin
    transfer(address_block(a), address_quad(a), op_opaque, v);
    clock();
  end;

  rule "blend"
    can_transfer() & (a = 0 | v = 1)
  ==>
  begin
    transfer(address_block(a), address_quad(a), op_blend, v);
    clock();
  end;
end;

rule "clear"
  can_transfer()
==>
begin
  for i: quad_index_t do
    transfer(0, i, op_clear, 1);
  end;
  clock();
end;

rule "resolve"
  can_transfer()
==>
begin
  for i: quad_index_t do
    transfer(0, i, op_resolve, 1);
  end;
  clock();
end;

rule "eviction"
  idle() & tag_valid[0]
==>
begin
  evict(0);
  clock();
end;

-- checks

invariant "pool slot has at most one owner"
  !(pool_valid[0] & pool_valid[1]) & (pool_free = !(pool_valid[0] | pool_valid[1]));

invariant "pool slot held exactly while a quad needs a third plane"
  forall b: block_t do
    tag_valid[b] & !expanded[b]
    -> pool_valid[b] = exists i: quad_index_t do highest[b][i] = 1 end
  end;

invariant "idle cache matches the reference"
  idle() ->
  forall b: block_t do
    tag_valid[b] = reference_cached[b]
    & (tag_valid[b] -> expanded[b] = reference_expanded[b] & pool_valid[b] = reference_pool[b])
    & forall i: quad_index_t do
        (tag_valid[b] & !expanded[b]
         -> highest[b][i] = highest_slot(reference[b][i])
            & mask_memory[b][i] = reference[b][i].mask
            & plane_memory[b][i] = reference[b][i].color[0]
            & (highest_slot(reference[b][i]) = 1 -> pool_memory[i] = reference[b][i].color[1]))
        & (!tag_valid[b] | expanded[b] -> same_rep(l2[b][i], reference[b][i]))
      end
  end;

-- quads retire in order and the window is bounded, so this also means the pipeline can always drain
liveness "a quad can always retire"
  idle() | stage[WR2].valid;
