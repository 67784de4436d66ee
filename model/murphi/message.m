-- Messages between the SM side, one slice, the top and L2.
-- A copy of a sector carries the run of request numbers merged into it
-- (first and count), so L2 can check that every request arrives exactly
-- once and in order. The flag pre marks data accepted before a fence.

const
  SECTORS: 3;
  SETS: 2;
  REQUESTS: 3;
  FENCES: 2;
  FLUSH_DEPTH: 2;
  INPUT_DEPTH: 2;
  MERGE_LIMIT: 2;
  DRAIN_CHECK: true;

  -- rules under test, false only in the mutant runs
  COUNT_QUEUED_FLUSHES: true;
  TOP_PENDING_BITS: true;

type
  sector_t: 0..SECTORS-1;
  set_t: 0..SETS-1;
  sweep_t: 0..SETS;
  egress_t: 0..1;
  op_t: 0..1;
  number_t: 0..REQUESTS;
  fence_count_t: 0..FENCES;
  flush_index_t: 0..FLUSH_DEPTH-1;
  flush_fill_t: 0..FLUSH_DEPTH;
  input_index_t: 0..INPUT_DEPTH-1;
  input_fill_t: 0..INPUT_DEPTH;
  merge_count_t: 0..MERGE_LIMIT;
  cause_t: enum { EVICT, TIMEOUT, FENCE };

  copy_t: record
    sector: sector_t;
    op: op_t;
    first: number_t;
    count: number_t;
    pre: boolean;
  end;

  flush_t: record
    valid: boolean;
    data: copy_t;
    cause: cause_t;
    pending: boolean;
  end;

  way_t: record
    valid: boolean;
    data: copy_t;
  end;

  slice_fence_t: enum { S_IDLE, S_SWEEP, S_COUNT, S_ACK };
  top_fence_t: enum { T_IDLE, T_WAIT, T_DRAIN, T_ACK };

var
  issued: array [sector_t] of number_t;
  delivered: array [sector_t] of number_t;
  requests: number_t;
  fences: fence_count_t;

  way: array [set_t] of way_t;
  flush_queue: array [flush_index_t] of flush_t;
  flush_fill: flush_fill_t;

  input_buffer: array [input_index_t] of flush_t;
  input_fill: input_fill_t;
  winner: array [egress_t] of flush_t;
  merge: array [egress_t] of flush_t;
  merges: array [egress_t] of merge_count_t;
  output: array [egress_t] of flush_t;

  env_fence_req: boolean;
  slice_fence_req: boolean;
  slice_fence_seen: boolean;
  slice_fence_ack: boolean;
  top_fence_seen: boolean;
  top_fence_ack: boolean;
  slice_fence: slice_fence_t;
  sweep_set: sweep_t;
  ack_count: flush_fill_t;
  top_fence: top_fence_t;

-- sector mapping

function set_of(s: sector_t): set_t;
begin
  if s = SECTORS - 1 then
    return 1;
  end;
  return 0;
end;

function egress_of(s: sector_t): egress_t;
begin
  return s % 2;
end;

-- slice flush queue

procedure push_flush(d: copy_t; c: cause_t);
begin
  assert flush_fill < FLUSH_DEPTH "flush queue overflow";
  flush_queue[flush_fill].valid := true;
  flush_queue[flush_fill].data := d;
  flush_queue[flush_fill].cause := c;
  flush_queue[flush_fill].pending := false;
  flush_fill := flush_fill + 1;
end;

procedure pop_flush();
begin
  for i: flush_index_t do
    if i < FLUSH_DEPTH - 1 then
      flush_queue[i] := flush_queue[i + 1];
    end;
  end;
  flush_fill := flush_fill - 1;
  undefine flush_queue[FLUSH_DEPTH - 1];
  flush_queue[FLUSH_DEPTH - 1].valid := false;
end;

procedure flush_way(w: set_t; c: cause_t);
begin
  push_flush(way[w].data, c);
  undefine way[w].data;
  way[w].valid := false;
end;

procedure new_copy(s: sector_t; o: op_t);
begin
  way[set_of(s)].valid := true;
  way[set_of(s)].data.sector := s;
  way[set_of(s)].data.op := o;
  way[set_of(s)].data.first := issued[s];
  way[set_of(s)].data.count := 1;
  way[set_of(s)].data.pre := false;
end;

-- top input buffer

procedure remove_input(k: input_index_t);
begin
  for i: input_index_t do
    if i >= k & i < INPUT_DEPTH - 1 then
      input_buffer[i] := input_buffer[i + 1];
    end;
  end;
  input_fill := input_fill - 1;
  undefine input_buffer[INPUT_DEPTH - 1];
  input_buffer[INPUT_DEPTH - 1].valid := false;
end;

function oldest_for(e: egress_t): input_fill_t;
begin
  for i: input_index_t do
    if input_buffer[i].valid & egress_of(input_buffer[i].data.sector) = e then
      return i;
    end;
  end;
  return INPUT_DEPTH;
end;

procedure clear_slot(var f: flush_t);
begin
  undefine f;
  f.valid := false;
end;

-- bookkeeping for the checks

function in_flight(s: sector_t): number_t;
var n: number_t;
begin
  n := 0;
  for w: set_t do
    if way[w].valid & way[w].data.sector = s then n := n + way[w].data.count; end;
  end;
  for i: flush_index_t do
    if flush_queue[i].valid & flush_queue[i].data.sector = s then n := n + flush_queue[i].data.count; end;
  end;
  for i: input_index_t do
    if input_buffer[i].valid & input_buffer[i].data.sector = s then n := n + input_buffer[i].data.count; end;
  end;
  for e: egress_t do
    if winner[e].valid & winner[e].data.sector = s then n := n + winner[e].data.count; end;
    if merge[e].valid & merge[e].data.sector = s then n := n + merge[e].data.count; end;
    if output[e].valid & output[e].data.sector = s then n := n + output[e].data.count; end;
  end;
  return n;
end;

function pre_fence_data_left(): boolean;
begin
  return exists w: set_t do way[w].valid & way[w].data.pre end
    | exists i: flush_index_t do flush_queue[i].valid & flush_queue[i].data.pre end
    | exists i: input_index_t do input_buffer[i].valid & input_buffer[i].data.pre end
    | exists e: egress_t do
        (winner[e].valid & winner[e].data.pre)
        | (merge[e].valid & merge[e].data.pre)
        | (output[e].valid & output[e].data.pre)
      end;
end;

function top_pending(): boolean;
begin
  return exists i: input_index_t do input_buffer[i].valid & input_buffer[i].pending end
    | exists e: egress_t do
        (winner[e].valid & winner[e].pending)
        | (merge[e].valid & merge[e].pending)
        | (output[e].valid & output[e].pending)
      end;
end;

procedure mark_pre_fence();
begin
  for w: set_t do
    if way[w].valid then way[w].data.pre := true; end;
  end;
  for i: flush_index_t do
    if flush_queue[i].valid then flush_queue[i].data.pre := true; end;
  end;
  for i: input_index_t do
    if input_buffer[i].valid then input_buffer[i].data.pre := true; end;
  end;
  for e: egress_t do
    if winner[e].valid then winner[e].data.pre := true; end;
    if merge[e].valid then merge[e].data.pre := true; end;
    if output[e].valid then output[e].data.pre := true; end;
  end;
end;

function flush_queue_count(): flush_fill_t;
var n: flush_fill_t;
begin
  n := 0;
  for i: flush_index_t do
    if flush_queue[i].valid & (COUNT_QUEUED_FLUSHES | flush_queue[i].cause = FENCE) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- SM side and slice

ruleset s: sector_t; o: op_t do
  rule "request accepted"
    requests < REQUESTS
    & (way[set_of(s)].valid
       & way[set_of(s)].data.sector = s
       & way[set_of(s)].data.op = o
       | flush_fill < FLUSH_DEPTH)
  ==>
  begin
    alias w: way[set_of(s)] do
      if w.valid & w.data.sector = s & w.data.op = o then
        -- combine
        assert w.data.first + w.data.count = issued[s] "combined request out of sequence";
        w.data.count := w.data.count + 1;
      else
        -- eviction or opcode conflict: the old copy leaves first
        if w.valid then
          flush_way(set_of(s), EVICT);
        end;
        new_copy(s, o);
      end;
    end;
    issued[s] := issued[s] + 1;
    requests := requests + 1;
  end;
end;

ruleset w: set_t do
  rule "idle timeout"
    way[w].valid & flush_fill < FLUSH_DEPTH
  ==>
  begin
    flush_way(w, TIMEOUT);
  end;
end;

rule "fence sweep step"
  slice_fence = S_SWEEP & sweep_set < SETS
  & (!way[sweep_set].valid | flush_fill < FLUSH_DEPTH)
==>
begin
  if way[sweep_set].valid then
    flush_way(sweep_set, FENCE);
  end;
  sweep_set := sweep_set + 1;
  if sweep_set = SETS then
    ack_count := flush_queue_count();
    slice_fence := S_COUNT;
    undefine sweep_set;
  end;
end;

rule "slice acknowledges fence"
  slice_fence = S_COUNT & ack_count = 0
==>
begin
  slice_fence_ack := true;
  slice_fence := S_ACK;
  undefine ack_count;
end;

rule "slice sees fence_req change"
  slice_fence_seen != slice_fence_req
==>
begin
  slice_fence_seen := slice_fence_req;
  switch slice_fence
  case S_IDLE:
    if !slice_fence_req then error "fence_req fell while the slice was idle"; end;
    mark_pre_fence();
    slice_fence := S_SWEEP;
    sweep_set := 0;
  case S_ACK:
    if slice_fence_req then error "fence_req rose while the slice acknowledged"; end;
    slice_fence_ack := false;
    slice_fence := S_IDLE;
  else
    error "fence_req changed during a sweep";
  end;
end;

rule "slice hands a flush to the top"
  flush_fill > 0 & input_fill < INPUT_DEPTH
==>
begin
  input_buffer[input_fill] := flush_queue[0];
  input_buffer[input_fill].pending := false;
  input_fill := input_fill + 1;
  if slice_fence = S_COUNT & ack_count > 0
     & (COUNT_QUEUED_FLUSHES | flush_queue[0].cause = FENCE) then
    ack_count := ack_count - 1;
  end;
  pop_flush();
end;

-- top

ruleset e: egress_t do
  rule "arbiter grants"
    !winner[e].valid & oldest_for(e) < INPUT_DEPTH
  ==>
  begin
    winner[e] := input_buffer[oldest_for(e)];
    remove_input(oldest_for(e));
  end;

  rule "merge stage takes the winner"
    winner[e].valid
    & (!merge[e].valid
       | merge[e].data.sector = winner[e].data.sector
         & merge[e].data.op = winner[e].data.op
         & merges[e] < MERGE_LIMIT)
  ==>
  begin
    if merge[e].valid then
      if merge[e].data.first + merge[e].data.count != winner[e].data.first then
        error "top merged two copies out of sequence";
      end;
      merge[e].data.count := merge[e].data.count + winner[e].data.count;
      merge[e].data.pre := merge[e].data.pre | winner[e].data.pre;
      merge[e].pending := merge[e].pending | winner[e].pending;
      merges[e] := merges[e] + 1;
    else
      merge[e] := winner[e];
      merges[e] := 0;
    end;
    clear_slot(winner[e]);
  end;

  rule "egress output register loads"
    merge[e].valid & !output[e].valid
  ==>
  begin
    output[e] := merge[e];
    clear_slot(merge[e]);
    merges[e] := 0;
  end;

  rule "L2 takes the egress transfer"
    output[e].valid
  ==>
  begin
    alias d: output[e].data do
      if egress_of(d.sector) != e then error "flush on the wrong egress"; end;
      if d.first != delivered[d.sector] then error "L2 got a contribution twice or out of order"; end;
      delivered[d.sector] := delivered[d.sector] + d.count;
    end;
    clear_slot(output[e]);
  end;
end;

rule "top forwards fence_req"
  slice_fence_req != env_fence_req
==>
begin
  slice_fence_req := env_fence_req;
  switch top_fence
  case T_IDLE:
    if !env_fence_req then error "fence_req fell while the top was idle"; end;
    top_fence := T_WAIT;
  case T_ACK:
    if env_fence_req then error "fence_req rose while the top acknowledged"; end;
  else
    error "fence_req changed before the top acknowledged";
  end;
end;

rule "top sees slice fence_ack change"
  top_fence_seen != slice_fence_ack
==>
begin
  top_fence_seen := slice_fence_ack;
  switch top_fence
  case T_WAIT:
    if !slice_fence_ack then error "slice fence_ack fell before it rose"; end;
    if TOP_PENDING_BITS then
      for i: input_index_t do
        if input_buffer[i].valid then input_buffer[i].pending := true; end;
      end;
      for e: egress_t do
        if winner[e].valid then winner[e].pending := true; end;
        if merge[e].valid then merge[e].pending := true; end;
        if output[e].valid then output[e].pending := true; end;
      end;
    end;
    top_fence := T_DRAIN;
  case T_ACK:
    if slice_fence_ack then error "slice fence_ack rose twice"; end;
    if slice_fence_req then error "slice dropped fence_ack while fence_req was high"; end;
    top_fence_ack := false;
    top_fence := T_IDLE;
  else
    error "slice fence_ack changed in an unexpected top state";
  end;
end;

rule "top acknowledges fence"
  top_fence = T_DRAIN & !top_pending()
==>
begin
  top_fence_ack := true;
  top_fence := T_ACK;
end;

-- GPU side of the fence handshake

rule "fence_req rises"
  !env_fence_req & !top_fence_ack & top_fence = T_IDLE & fences < FENCES
==>
begin
  env_fence_req := true;
  fences := fences + 1;
end;

rule "fence_req falls"
  env_fence_req & top_fence_ack
==>
begin
  env_fence_req := false;
end;

startstate
begin
  for s: sector_t do
    issued[s] := 0;
    delivered[s] := 0;
  end;
  requests := 0;
  fences := 0;
  for w: set_t do
    undefine way[w];
    way[w].valid := false;
  end;
  for i: flush_index_t do
    clear_slot(flush_queue[i]);
  end;
  flush_fill := 0;
  for i: input_index_t do
    clear_slot(input_buffer[i]);
  end;
  input_fill := 0;
  for e: egress_t do
    clear_slot(winner[e]);
    clear_slot(merge[e]);
    clear_slot(output[e]);
    merges[e] := 0;
  end;
  env_fence_req := false;
  slice_fence_req := false;
  slice_fence_seen := false;
  slice_fence_ack := false;
  top_fence_seen := false;
  top_fence_ack := false;
  slice_fence := S_IDLE;
  undefine sweep_set;
  undefine ack_count;
  top_fence := T_IDLE;
end;

-- checks

invariant "one live copy per sector in the slice"
  forall w1: set_t do forall w2: set_t do
    (w1 != w2 & way[w1].valid & way[w2].valid) -> way[w1].data.sector != way[w2].data.sector
  end end;

invariant "every contribution is in flight or at L2 exactly once"
  forall s: sector_t do issued[s] = delivered[s] + in_flight(s) end;

invariant "top fence_ack only after the covered data left the top"
  top_fence_ack -> !pre_fence_data_left();

invariant "slice fence_ack only after the covered data left the slice"
  slice_fence_ack ->
    !((exists w: set_t do way[w].valid & way[w].data.pre end)
      | (exists i: flush_index_t do flush_queue[i].valid & flush_queue[i].data.pre end));

liveness "everything drains and every fence completes"
  !DRAIN_CHECK | requests = REQUESTS & fences = FENCES
  & top_fence = T_IDLE & slice_fence = S_IDLE & !env_fence_req
  & forall s: sector_t do delivered[s] = issued[s] end;
