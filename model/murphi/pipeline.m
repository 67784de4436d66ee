-- The slice pipeline cycle by cycle: one rule is one clock cycle, and its
-- parameters are the inputs of that cycle. A copy of a sector carries the run
-- of request numbers merged into it (first and count), its true opcode, and
-- the flag pre for data accepted before a fence. A bank copy is undefined
-- whenever it is stale.

const
  SETS: 2;
  WAYS: 1;
  TAGS: 2;
  HOT: 2;
  REQUESTS: 3;
  OPCODES: 2;
  FENCES: 1;
  FLUSH_DEPTH: 4;
  FILL_WAIT: 2;
  CLAIM_WAIT: 2;
  DRAIN_CHECK: true;

  -- rules under test, false only in the mutant runs
  HELD_WAYS_NEVER_HIT: true;
  INVALIDATION_STALLS_MISS: true;
  SWEEP_BUSY_STALLS_MISS: true;
  SWEEP_STEAL: true;
  SWEEP_CHOICE_NOT_VICTIM: true;
  SWEEP_READ_INTERLOCK: true;
  WRITE_BACK_WAITS_MISS: true;
  TAKEOVER_SKIPS_DISPLACED: true;
  FENCE_WAITS_HOT_ENTRIES: true;
  COUNT_QUEUED_FLUSHES: true;
  BANK_READ_WAITS_PICK: true;
  -- a fence sweep's wait at an interlocked set counts toward the claim on stage M (rcn_sweeper read_blocked);
  -- it bounds the fence under a stream that keeps missing on the set, which no finite run here can show
  FENCE_CLAIMS_INTERLOCKED: true;

  -- kept for latency, the checks pass without them
  PICK_DROPPED_ON_WRITE: true;
  UNSWEPT_HIT_FLUSHES: true;
  FENCE_EVALUATION_STALLS_MISS: true;

type
  set_t: 0..SETS-1;
  progress_t: 0..SETS;
  tag_t: scalarset(TAGS);
  way_t: 0..WAYS-1;
  hot_t: 0..HOT-1;
  op_t: 0..OPCODES-1;
  number_t: 0..REQUESTS;
  skid_index_t: 0..1;
  skid_fill_t: 0..2;
  flush_index_t: 0..FLUSH_DEPTH-1;
  flush_fill_t: 0..FLUSH_DEPTH;
  claim_count_t: 0..FLUSH_DEPTH + 4;
  fill_index_t: 0..HOT-1;
  fill_fill_t: 0..HOT;
  fill_wait_t: 0..FILL_WAIT;
  claim_wait_t: 0..CLAIM_WAIT;
  fence_count_t: 0..FENCES;
  expiry_t: 0..3;
  cause_t: enum { EVICT, TIMEOUT, FENCE };
  action_t: enum { NONE, FILL, FLUSH_BANK, FLUSH_WB };
  fence_t: enum { F_IDLE, F_DRAIN, F_SWEEP, F_COUNT, F_ACK };

  sector_t: record
    set: set_t;
    tag: tag_t;
  end;

  copy_t: record
    op: op_t;
    first: number_t;
    count: number_t;
    pre: boolean;
  end;

  request_t: record
    sector: sector_t;
    op: op_t;
    number: number_t;
    pre: boolean;
  end;

  tag_entry_t: record
    valid: boolean;
    tag: tag_t;
    op: op_t;
  end;

  word_t: array [way_t] of tag_entry_t;

  hot_entry_t: record
    valid: boolean;
    flushing: boolean;
    lookup: boolean;
    way_known: boolean;
    fill_pending: boolean;
    marked: boolean;
    pick: boolean;
    flush_now: boolean;
    sector: sector_t;
    op: op_t;
    data: copy_t;
    way: way_t;
  end;

  lookup_t: record
    valid: boolean;
    marked: boolean;
    sector: sector_t;
    op: op_t;
    entry: hot_t;
  end;

  finish_t: record
    valid: boolean;
    marked: boolean;
    self: boolean;
    action: action_t;
    entry: hot_t;
    slot: hot_t;
    set: set_t;
    way: way_t;
    flush_sector: sector_t;
    flush_op: op_t;
    cause: cause_t;
  end;

  write_back_t: record
    valid: boolean;
    sector: sector_t;
    op: op_t;
    data: copy_t;
    way: way_t;
  end;

  fill_t: record
    entry: hot_t;
    data: copy_t;
  end;

  flush_t: record
    sector: sector_t;
    op: op_t;
    cause: cause_t;
    data: copy_t;
  end;

var
  issued: array [set_t] of array [tag_t] of number_t;
  delivered: array [set_t] of array [tag_t] of number_t;
  requests: number_t;
  fences: fence_count_t;

  skid: array [skid_index_t] of request_t;
  skid_fill: skid_fill_t;
  ingress_ready: boolean;

  hot: array [hot_t] of hot_entry_t;
  older: array [hot_t] of array [hot_t] of boolean;
  flush_now_cause: cause_t;
  flush_now_release: boolean;

  tags: array [set_t] of word_t;
  bank: array [set_t] of array [way_t] of copy_t;
  tag_out: word_t;
  bank_out: array [way_t] of copy_t;

  l: lookup_t;
  f: finish_t;
  write_back: array [hot_t] of write_back_t;
  fill_queue: array [fill_index_t] of fill_t;
  fill_fill: fill_fill_t;
  fill_waited: fill_wait_t;
  fill_forced: boolean;
  flush_queue: array [flush_index_t] of flush_t;
  flush_fill: flush_fill_t;

  read_set: set_t;
  fence_mode: boolean;
  fence_reads_done: boolean;
  fence_progress: progress_t;
  eval_valid: boolean;
  eval_set: set_t;
  eval_fence: boolean;
  busy: boolean;
  busy_set: set_t;
  busy_fence: boolean;
  pending: array [way_t] of boolean;
  data_valid: boolean;
  data_way: way_t;
  claim_waited: claim_wait_t;
  claim: boolean;

  fence_req: boolean;
  request_seen: boolean;
  fence: fence_t;
  remaining: flush_fill_t;
  fence_ack: boolean;

-- sectors and copies

function same(a: sector_t; b: sector_t): boolean;
begin
  return a.set = b.set & a.tag = b.tag;
end;

function joined(older_copy: copy_t; newer_copy: copy_t): copy_t;
var d: copy_t;
begin
  if older_copy.op != newer_copy.op then error "merge of two opcodes"; end;
  if older_copy.first + older_copy.count != newer_copy.first then error "merge of non-adjacent contributions"; end;
  d := older_copy;
  d.count := older_copy.count + newer_copy.count;
  d.pre := older_copy.pre | newer_copy.pre;
  return d;
end;

function request_copy(r: request_t): copy_t;
var d: copy_t;
begin
  d.op := r.op;
  d.first := r.number;
  d.count := 1;
  d.pre := r.pre;
  return d;
end;

function bit(mask: expiry_t; w: way_t): boolean;
begin
  if w = 0 then return mask % 2 = 1; end;
  return mask / 2 = 1;
end;

-- queues

procedure push_flush(s: sector_t; o: op_t; c: cause_t; d: copy_t);
begin
  if flush_fill = FLUSH_DEPTH then error "flush queue overflow"; end;
  if isundefined(d.count) then error "flush of a stale copy"; end;
  flush_queue[flush_fill].sector := s;
  flush_queue[flush_fill].op := o;
  flush_queue[flush_fill].cause := c;
  flush_queue[flush_fill].data := d;
  flush_fill := flush_fill + 1;
end;

procedure pop_flush();
begin
  for i: flush_index_t do
    if i < FLUSH_DEPTH - 1 then flush_queue[i] := flush_queue[i + 1]; end;
  end;
  undefine flush_queue[FLUSH_DEPTH - 1];
  flush_fill := flush_fill - 1;
end;

procedure push_fill(e: hot_t; d: copy_t);
begin
  if fill_fill = HOT then error "fill queue overflow"; end;
  if isundefined(d.count) then error "fill from a stale copy"; end;
  fill_queue[fill_fill].entry := e;
  fill_queue[fill_fill].data := d;
  fill_fill := fill_fill + 1;
end;

procedure pop_fill();
begin
  for i: fill_index_t do
    if i < HOT - 1 then fill_queue[i] := fill_queue[i + 1]; end;
  end;
  undefine fill_queue[HOT - 1];
  fill_fill := fill_fill - 1;
end;

procedure free_write_back(j: hot_t);
begin
  undefine write_back[j];
  write_back[j].valid := false;
end;

procedure pop_skid();
begin
  skid[0] := skid[1];
  undefine skid[1];
  skid_fill := skid_fill - 1;
end;

-- hot table status

function holds(k: hot_t): boolean;
begin
  return (hot[k].valid | hot[k].flushing) & hot[k].way_known;
end;

function entry_flushing(k: hot_t): boolean;
begin
  return hot[k].flushing | hot[k].flush_now;
end;

function held(s: set_t; w: way_t): boolean;
begin
  return (exists k: hot_t do holds(k) & hot[k].sector.set = s & hot[k].way = w end)
    | (exists j: hot_t do write_back[j].valid & write_back[j].sector.set = s & write_back[j].way = w end);
end;

function set_held(s: set_t): boolean;
begin
  return exists k: hot_t do holds(k) & hot[k].sector.set = s end;
end;

function set_flushing(s: set_t): boolean;
begin
  return exists k: hot_t do holds(k) & entry_flushing(k) & hot[k].sector.set = s end;
end;

function pick_valid(): boolean;
begin
  return exists k: hot_t do hot[k].pick & hot[k].valid & !hot[k].flush_now end;
end;

function any_flush_now(): boolean;
begin
  return exists k: hot_t do hot[k].flush_now end;
end;

function any_flushing(): boolean;
begin
  return exists k: hot_t do hot[k].flushing end;
end;

function any_pending(): boolean;
begin
  return exists w: way_t do pending[w] end;
end;

-- sweeper status

function sweep_interlocked(s: set_t): boolean;
begin
  return (l.valid & l.sector.set = s) | (f.valid & f.set = s)
    | (exists j: hot_t do write_back[j].valid & write_back[j].sector.set = s end)
    | set_flushing(s);
end;

function fence_start(): boolean;
begin
  return fence = F_DRAIN
    & !(exists i: skid_index_t do i < skid_fill & skid[i].pre end)
    & !(l.valid & l.marked) & !(f.valid & f.marked);
end;

function read_want(): boolean;
begin
  return !busy & (!SWEEP_READ_INTERLOCK | !sweep_interlocked(read_set))
    & !(fence_start() & !fence_mode) & !(fence_mode & fence_reads_done);
end;

function bank_pending(): boolean;
begin
  return busy & any_pending() & !data_valid & !set_flushing(busy_set);
end;

function marks_pending(): boolean;
begin
  return busy & busy_fence & !any_pending() & !data_valid & set_held(busy_set);
end;

-- fence data

function pre_data_in_slice(): boolean;
begin
  return (exists i: skid_index_t do i < skid_fill & skid[i].pre end)
    | (exists k: hot_t do hot[k].valid & hot[k].data.pre end)
    | (exists s: set_t do exists w: way_t do !isundefined(bank[s][w].pre) & bank[s][w].pre end end)
    | (exists w: way_t do !isundefined(bank_out[w].pre) & bank_out[w].pre end)
    | (exists j: hot_t do write_back[j].valid & write_back[j].data.pre end)
    | (exists i: fill_index_t do i < fill_fill & fill_queue[i].data.pre end)
    | (exists i: flush_index_t do i < flush_fill & flush_queue[i].data.pre end);
end;

procedure mark_pre_fence();
begin
  for i: skid_index_t do
    if i < skid_fill then skid[i].pre := true; end;
  end;
  for k: hot_t do
    if hot[k].valid then hot[k].data.pre := true; end;
  end;
  for s: set_t do
    for w: way_t do
      if !isundefined(bank[s][w].pre) then bank[s][w].pre := true; end;
    end;
  end;
  for w: way_t do
    if !isundefined(bank_out[w].pre) then bank_out[w].pre := true; end;
  end;
  for j: hot_t do
    if write_back[j].valid then write_back[j].data.pre := true; end;
  end;
  for i: fill_index_t do
    if i < fill_fill then fill_queue[i].data.pre := true; end;
  end;
  for i: flush_index_t do
    if i < flush_fill then flush_queue[i].data.pre := true; end;
  end;
end;

function in_slice(s: sector_t): number_t;
var n: number_t;
begin
  n := 0;
  for i: skid_index_t do
    if i < skid_fill & same(skid[i].sector, s) then n := n + 1; end;
  end;
  for k: hot_t do
    if hot[k].valid & same(hot[k].sector, s) then n := n + hot[k].data.count; end;
  end;
  for w: way_t do
    if !isundefined(bank[s.set][w].count) & tags[s.set][w].valid & tags[s.set][w].tag = s.tag then
      n := n + bank[s.set][w].count;
    end;
  end;
  if f.valid & (f.action = FILL | f.action = FLUSH_BANK) & same(f.flush_sector, s) then
    n := n + bank_out[f.way].count;
  end;
  if data_valid & busy_set = s.set & tag_out[data_way].tag = s.tag then
    n := n + bank_out[data_way].count;
  end;
  for j: hot_t do
    if write_back[j].valid & same(write_back[j].sector, s) then n := n + write_back[j].data.count; end;
  end;
  for i: fill_index_t do
    if i < fill_fill & same(hot[fill_queue[i].entry].sector, s) then n := n + fill_queue[i].data.count; end;
  end;
  for i: flush_index_t do
    if i < flush_fill & same(flush_queue[i].sector, s) then n := n + flush_queue[i].data.count; end;
  end;
  return n;
end;

function in_slice_at(s: set_t; t: tag_t): number_t;
var sector: sector_t;
begin
  sector.set := s;
  sector.tag := t;
  return in_slice(sector);
end;

-- input choices that change nothing are taken once

function first_tag(t: tag_t): tag_t;
begin
  for k: tag_t do
    return k;
  end;
  return t;
end;

function victim_candidates(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  if l.valid then
    for w: way_t do
      if !isundefined(tag_out[w].valid) then
        if tag_out[w].valid & !held(l.sector.set, w) then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function expiry_useful(mask: expiry_t): boolean;
begin
  if mask = 0 then return true; end;
  if !(eval_valid & !busy & !eval_fence) then return false; end;
  for w: way_t do
    if bit(mask, w) then
      if isundefined(tag_out[w].valid) then return false; end;
      if !tag_out[w].valid | held(eval_set, w) then return false; end;
    end;
  end;
  return WAYS = 2 | mask < 2;
end;

function hot_expiry_useful(k: hot_t): boolean;
begin
  return hot[k].valid & !hot[k].flush_now & !hot[k].lookup & !hot[k].fill_pending & !hot[k].pick
    & !hot[k].marked;
end;

-- one clock cycle

ruleset arrival: boolean; arrival_set: set_t; arrival_tag: tag_t; arrival_op: op_t;
        egress_ready: boolean; hot_expiry: 0..HOT; sweep_expiry: expiry_t;
        fence_toggle: boolean; victim_pick: way_t do
rule "clock"
  (arrival & ingress_ready & requests < REQUESTS
   | !arrival & arrival_op = 0 & arrival_set = 0 & arrival_tag = first_tag(arrival_tag))
  & (!egress_ready | flush_fill > 0)
  & (hot_expiry = 0 | hot_expiry_useful(hot_expiry - 1))
  & expiry_useful(sweep_expiry)
  & (!fence_toggle | (fence_req = fence_ack & (fence_req | fences < FENCES)))
  & (victim_pick = 0 | victim_candidates() > victim_pick)
==>
var
  handover: boolean;
  port_extra: boolean;
  port_busy: boolean;
  claims: claim_count_t;
  flush_room: boolean;
  fill_room: boolean;
  eval_live: boolean;
  mark_valid: boolean;
  mark_hit: array [hot_t] of boolean;

  request: request_t;
  head_set: set_t;
  match: array [hot_t] of boolean;
  hit: boolean;
  hit_same: boolean;
  blocked: boolean;
  target: hot_t;
  busy_target: boolean;
  forced: boolean;
  set_interlock: boolean;
  wb_sector_hit: boolean;
  any_free: boolean;
  wb_full: boolean;
  movable: array [hot_t] of boolean;
  alloc_found: boolean;
  alloc: hot_t;
  miss_permit: boolean;
  merge_go: boolean;
  conflict_go: boolean;
  miss_go: boolean;
  fill_take: boolean;
  touch: array [hot_t] of boolean;

  lset: set_t;
  held_ways: array [way_t] of boolean;
  sweep_held: array [way_t] of boolean;
  tag_hit: array [way_t] of boolean;
  l_hit: boolean;
  hit_way: way_t;
  candidates: 0..WAYS;
  chosen: way_t;
  found: boolean;
  action: action_t;
  cause: cause_t;
  keep: boolean;
  takeover: boolean;
  takeover_entry: hot_t;
  convert_slot: hot_t;
  steal: array [way_t] of boolean;
  lookup_flush: boolean;
  candidate_entry: array [hot_t] of boolean;

  wb_blocked: array [hot_t] of boolean;
  wb_found: boolean;
  wb_pick: hot_t;
  wb_go: boolean;
  invalidate_valid: boolean;
  invalidate_grant: boolean;
  invalidate_entry: hot_t;

  want_read: boolean;
  read_go: boolean;
  want_bank: boolean;
  bank_room: boolean;
  bank_way: way_t;
  bank_go: boolean;
  want_marks: boolean;
  busy_done: boolean;
  eligible: array [way_t] of boolean;
  eval_work: boolean;
  fence_accept: boolean;
  fence_done: boolean;
  wants: boolean;
  granted: boolean;

  flush_permit: boolean;
  wants_flush: array [hot_t] of boolean;
  pick_found: boolean;
  new_pick: hot_t;
  pick_live: array [hot_t] of boolean;
  any_pick_live: boolean;
  picked_marked: boolean;

  tag_read: boolean;
  tag_read_set: set_t;
  tag_write: boolean;
  tag_write_set: set_t;
  bank_use: array [way_t] of boolean;
  second_port: boolean;

  next_tag_out: word_t;
  next_bank_out: array [way_t] of copy_t;
  next_l: lookup_t;
  next_f: finish_t;
  old_hot: array [hot_t] of hot_entry_t;
  d: copy_t;
  s: sector_t;
  j: hot_t;
  old_read_set: set_t;
  occupancy: flush_fill_t;
begin
  old_hot := hot;
  old_read_set := read_set;
  occupancy := flush_fill;
  action := NONE;

  -- reservations
  handover := egress_ready & flush_fill > 0;
  port_busy := any_flush_now() | data_valid;
  port_extra := any_flush_now() & !(f.valid & f.self) | data_valid;
  claims := 0;
  if l.valid then claims := claims + 1; end;
  if f.valid then claims := claims + 1; end;
  if port_extra then claims := claims + 1; end;
  if pick_valid() then claims := claims + 1; end;
  flush_room := flush_fill + claims < FLUSH_DEPTH;
  fill_room := (fill_fill > 0 ? fill_fill - 1 : 0)
               + (l.valid ? 1 : 0) + ((f.valid & f.action = FILL) ? 1 : 0) < HOT;

  -- fence marks of the set under evaluation
  eval_live := eval_valid & !busy;
  mark_valid := eval_live & eval_fence;
  for k: hot_t do
    mark_hit[k] := mark_valid & hot[k].way_known & hot[k].sector.set = eval_set;
  end;

  -- stage M
  merge_go := false;
  conflict_go := false;
  miss_go := false;
  hit := false;
  hit_same := false;
  forced := fill_fill > 0 & fill_forced;
  for k: hot_t do
    touch[k] := false;
    match[k] := false;
  end;
  if skid_fill > 0 then
    request := skid[0];
    head_set := request.sector.set;
    blocked := false;
    for k: hot_t do
      match[k] := hot[k].valid & !hot[k].flush_now & same(hot[k].sector, request.sector);
      if entry_flushing(k) & same(hot[k].sector, request.sector) then blocked := true; end;
      if match[k] then hit := true; target := k; end;
    end;
    if hit then
      hit_same := hot[target].op = request.op;
      busy_target := hot[target].lookup | hot[target].fill_pending | hot[target].pick;
    end;

    set_interlock := INVALIDATION_STALLS_MISS & set_flushing(head_set)
                     | FENCE_EVALUATION_STALLS_MISS & eval_valid & eval_fence & eval_set = head_set
                     | SWEEP_BUSY_STALLS_MISS & busy & busy_set = head_set;
    wb_sector_hit := exists i: hot_t do write_back[i].valid & same(write_back[i].sector, request.sector) end;
    any_free := exists k: hot_t do !hot[k].valid & !hot[k].flushing end;
    wb_full := forall i: hot_t do write_back[i].valid end;
    miss_permit := flush_room & fill_room & (any_free | !wb_full) & !set_interlock & !wb_sector_hit;

    -- a free entry, else the least recently used one that can move
    alloc_found := false;
    for k: hot_t do
      if !alloc_found & !hot[k].valid & !hot[k].flushing then alloc := k; alloc_found := true; end;
    end;
    if !alloc_found then
      for k: hot_t do
        movable[k] := hot[k].valid & !hot[k].flush_now & !hot[k].lookup & !hot[k].fill_pending
                      & !hot[k].marked & !mark_hit[k] & !hot[k].pick;
      end;
      for k: hot_t do
        if !alloc_found & movable[k]
           & forall i: hot_t do i = k | !movable[i] | older[k][i] end then
          alloc := k;
          alloc_found := true;
        end;
      end;
    end;

    merge_go := hit_same & !forced & !claim;
    conflict_go := hit & !hit_same & !busy_target & flush_room & !port_busy & !forced & !claim;
    miss_go := !hit & !blocked & miss_permit & alloc_found & !forced & !claim;
    if merge_go | conflict_go then touch[target] := true; end;
    if miss_go then touch[alloc] := true; end;
  end;
  fill_take := fill_fill > 0 & (forced | !hit_same | claim);

  -- stage L
  lookup_flush := false;
  takeover := false;
  keep := true;
  for w: way_t do
    steal[w] := false;
  end;
  undefine next_f;
  next_f.valid := false;
  if l.valid then
    lset := l.sector.set;
    for w: way_t do
      if isundefined(tag_out[w].valid) then error "tag read returned unknown data"; end;
      held_ways[w] := held(lset, w);
      sweep_held[w] := busy & busy_set = lset & pending[w];
    end;
    l_hit := false;
    for w: way_t do
      tag_hit[w] := tag_out[w].valid & (!HELD_WAYS_NEVER_HIT | !held_ways[w]) & tag_out[w].tag = l.sector.tag;
      if tag_hit[w] then
        if l_hit then error "two ways hit"; end;
        l_hit := true;
        hit_way := w;
      end;
    end;

    action := NONE;
    cause := EVICT;
    found := false;
    if l_hit then
      chosen := hit_way;
      found := true;
      if tag_out[hit_way].op = l.op
         & !(UNSWEPT_HIT_FLUSHES & (fence = F_DRAIN | fence = F_SWEEP) & lset >= fence_progress) then
        action := FILL;
      else
        action := FLUSH_BANK;
        cause := tag_out[hit_way].op = l.op ? FENCE : EVICT;
      end;
      if SWEEP_STEAL & sweep_held[hit_way] then steal[hit_way] := true; end;
    end;
    if !found then
      for w: way_t do
        if !found & !tag_out[w].valid & !held_ways[w] then chosen := w; found := true; end;
      end;
    end;
    if !found then
      -- the oldest way that is neither held nor chosen by the sweeper, age left to the victim_pick input
      candidates := 0;
      for w: way_t do
        if tag_out[w].valid & !held_ways[w] & (!SWEEP_CHOICE_NOT_VICTIM | !sweep_held[w]) then
          candidates := candidates + 1;
        end;
      end;
      if candidates > 0 then
        candidates := victim_pick % candidates;
        for w: way_t do
          if !found & tag_out[w].valid & !held_ways[w] & (!SWEEP_CHOICE_NOT_VICTIM | !sweep_held[w]) then
            if candidates = 0 then chosen := w; found := true; else candidates := candidates - 1; end;
          end;
        end;
      end;
      if found then action := FLUSH_BANK; end;
    end;
    if !found then
      for i: hot_t do
        if !found & write_back[i].valid & write_back[i].sector.set = lset
           & !(f.valid & f.action = FLUSH_WB & f.slot = i) then
          chosen := write_back[i].way;
          convert_slot := i;
          found := true;
          action := FLUSH_WB;
        end;
      end;
    end;
    if !found then
      for k: hot_t do
        candidate_entry[k] := hot[k].valid & hot[k].way_known & !hot[k].flush_now & !hot[k].lookup
                              & !hot[k].fill_pending & (!TAKEOVER_SKIPS_DISPLACED | !(miss_go & alloc = k))
                              & hot[k].sector.set = lset;
      end;
      for k: hot_t do
        if !found & candidate_entry[k]
           & forall i: hot_t do i = k | !candidate_entry[i] | older[k][i] end then
          chosen := hot[k].way;
          takeover_entry := k;
          found := true;
          takeover := true;
        end;
      end;
    end;
    if !found then
      keep := false;
    end;
    lookup_flush := takeover | !keep;

    next_f.valid := true;
    next_f.marked := l.marked;
    next_f.self := lookup_flush;
    next_f.action := action;
    next_f.entry := l.entry;
    next_f.set := lset;
    if action = FLUSH_WB then next_f.slot := convert_slot; end;
    if action = FILL | action = FLUSH_BANK then
      next_f.way := chosen;
      next_f.flush_sector.set := lset;
      next_f.flush_sector.tag := tag_out[chosen].tag;
      next_f.flush_op := tag_out[chosen].op;
      next_f.cause := cause;
    end;
  end;

  -- sweeper bank request, needed by the write-back choice
  bank_room := flush_fill + claims + 1 < FLUSH_DEPTH;
  want_bank := bank_pending() & bank_room;
  found := false;
  for w: way_t do
    if !found & pending[w] then bank_way := w; found := true; end;
  end;

  -- write-back drain, blocked for the lookup's set, the sweeper's set and a claimed bank
  invalidate_valid := any_flushing();
  wb_found := false;
  for i: hot_t do
    wb_blocked[i] := write_back[i].valid
                     & (l.valid & write_back[i].sector.set = l.sector.set
                        | f.valid & f.action = FLUSH_WB & f.slot = i
                        | busy & write_back[i].sector.set = busy_set
                        | claim & want_bank & write_back[i].way = bank_way);
    if !wb_found & write_back[i].valid & !wb_blocked[i] then wb_pick := i; wb_found := true; end;
  end;
  wb_go := wb_found & (!WRITE_BACK_WAITS_MISS | !miss_go) & !l.valid & !data_valid & !invalidate_valid;
  invalidate_grant := invalidate_valid & !data_valid;

  -- sweeper
  want_read := read_want();
  read_go := want_read & !miss_go;
  bank_go := want_bank & !miss_go & !l.valid & !(BANK_READ_WAITS_PICK & pick_valid())
             & !(wb_go & write_back[wb_pick].way = bank_way);
  want_marks := marks_pending();
  busy_done := busy & !any_pending() & !data_valid & !(FENCE_WAITS_HOT_ENTRIES & busy_fence & set_held(busy_set));
  eval_work := false;
  if eval_live then
    if !isundefined(l.valid) & l.valid then error "sweeper evaluation during a lookup"; end;
    for w: way_t do
      if isundefined(tag_out[w].valid) then error "sweeper read unknown tags"; end;
      eligible[w] := tag_out[w].valid & !held(eval_set, w) & (eval_fence | bit(sweep_expiry, w));
      if eligible[w] then eval_work := true; end;
    end;
    if eval_fence & set_held(eval_set) then eval_work := true; end;
  end;
  fence_accept := fence_start() & !fence_mode & !busy & !eval_valid;
  fence_done := fence_mode & (eval_live & eval_fence & !eval_work & eval_set = SETS - 1
                              | busy_done & busy_fence & busy_set = SETS - 1);
  wants := want_read | bank_pending() | want_marks
         | FENCE_CLAIMS_INTERLOCKED & fence_mode & !fence_reads_done & !busy & sweep_interlocked(read_set);
  granted := read_go | bank_go;

  -- timeout and fence picks of hot entries
  claims := claims + (miss_go ? 1 : 0) + (conflict_go ? 1 : 0) + (bank_go ? 1 : 0);
  flush_permit := flush_fill + claims < FLUSH_DEPTH;
  pick_found := false;
  for k: hot_t do
    wants_flush[k] := hot[k].valid & !hot[k].flush_now & !hot[k].lookup & !hot[k].fill_pending & !hot[k].pick
                      & (hot_expiry = k + 1 | hot[k].marked);
    if !pick_found & wants_flush[k] & !touch[k] & flush_permit then new_pick := k; pick_found := true; end;
  end;
  any_pick_live := false;
  picked_marked := false;
  for k: hot_t do
    pick_live[k] := hot[k].pick & hot[k].valid & !hot[k].flush_now & (!PICK_DROPPED_ON_WRITE | !touch[k]);
    if pick_live[k] then
      any_pick_live := true;
      picked_marked := hot[k].marked;
    end;
  end;

  -- port conflicts of the macros
  tag_read := miss_go | read_go | bank_go;
  if miss_go & (read_go | bank_go) | read_go & bank_go then error "two tag reads in one cycle"; end;
  if miss_go then tag_read_set := head_set;
  elsif read_go then tag_read_set := read_set;
  elsif bank_go then tag_read_set := busy_set;
  end;
  tag_write := data_valid | invalidate_grant | wb_go;
  if data_valid then tag_write_set := busy_set;
  elsif invalidate_grant then
    found := false;
    for k: hot_t do
      if !found & hot[k].flushing then invalidate_entry := k; found := true; end;
    end;
    tag_write_set := hot[invalidate_entry].sector.set;
  elsif wb_go then tag_write_set := write_back[wb_pick].sector.set;
  end;
  for w: way_t do
    bank_use[w] := false;
  end;
  if l.valid & (action = FILL | action = FLUSH_BANK) then bank_use[chosen] := true; end;
  if wb_go then
    if bank_use[write_back[wb_pick].way] then error "two accesses to one bank"; end;
    bank_use[write_back[wb_pick].way] := true;
  end;
  if bank_go then
    if bank_use[bank_way] then error "two accesses to one bank"; end;
  end;

  -- tag read, before this cycle's write
  undefine next_tag_out;
  if tag_read then
    if tag_write & tag_write_set = tag_read_set then
      for w: way_t do
        undefine next_tag_out[w];
      end;
    else
      next_tag_out := tags[tag_read_set];
    end;
  end;

  -- bank reads take the copy out of the bank
  undefine next_bank_out;
  if l.valid & (action = FILL | action = FLUSH_BANK) then
    if isundefined(bank[lset][chosen].count) then error "lookup reads a stale bank copy"; end;
    next_bank_out[chosen] := bank[lset][chosen];
    undefine bank[lset][chosen];
  end;
  if bank_go then
    if isundefined(bank[busy_set][bank_way].count) then error "sweeper reads a stale bank copy"; end;
    next_bank_out[bank_way] := bank[busy_set][bank_way];
    undefine bank[busy_set][bank_way];
  end;

  -- egress handshake
  if handover then
    alias h: flush_queue[0] do
      if h.op != h.data.op then error "flush carries the wrong opcode"; end;
      if h.data.first != delivered[h.sector.set][h.sector.tag] then
        error "contribution lost, repeated or out of order at egress";
      end;
      delivered[h.sector.set][h.sector.tag] := delivered[h.sector.set][h.sector.tag] + h.data.count;
    end;
    pop_flush();
  end;

  -- stage F, first flush port
  if f.valid then
    hot[f.entry].lookup := false;
    switch f.action
    case FILL:
      push_fill(f.entry, bank_out[f.way]);
    case FLUSH_BANK:
      push_flush(f.flush_sector, f.flush_op, f.cause, bank_out[f.way]);
    case FLUSH_WB:
      alias b: write_back[f.slot] do
        if !b.valid then error "write-back taken twice"; end;
        push_flush(b.sector, b.op, EVICT, b.data);
      end;
      free_write_back(f.slot);
    else
    end;
  end;

  -- second flush port: hot entry, conflict or sweeper
  second_port := false;
  for k: hot_t do
    if old_hot[k].flush_now then
      if second_port then error "two flushes on the second port"; end;
      second_port := true;
      push_flush(old_hot[k].sector, old_hot[k].op, flush_now_cause, old_hot[k].data);
      hot[k].valid := false;
      hot[k].flushing := old_hot[k].way_known & !flush_now_release;
      hot[k].marked := false;
      undefine hot[k].data;
    end;
  end;
  if conflict_go then
    if second_port then error "two flushes on the second port"; end;
    second_port := true;
    push_flush(hot[target].sector, hot[target].op, EVICT, hot[target].data);
    hot[target].op := request.op;
    hot[target].data := request_copy(request);
  end;
  if data_valid then
    if second_port then error "two flushes on the second port"; end;
    second_port := true;
    if isundefined(tag_out[data_way].valid) then error "sweeper flush from unknown tags"; end;
    if !tag_out[data_way].valid then error "sweeper flushes an invalid way"; end;
    s.set := busy_set;
    s.tag := tag_out[data_way].tag;
    push_flush(s, tag_out[data_way].op, busy_fence ? FENCE : TIMEOUT, bank_out[data_way]);
  end;

  -- stage M updates
  if merge_go then
    hot[target].data := joined(hot[target].data, request_copy(request));
  end;
  if miss_go then
    if !any_free then
      alias old: old_hot[alloc] do
        if !old.way_known then error "displaced entry has no way"; end;
        found := false;
        for i: hot_t do
          if !found & !write_back[i].valid then j := i; found := true; end;
        end;
        if !found then error "write-back slots overflow"; end;
        write_back[j].valid := true;
        write_back[j].sector := old.sector;
        write_back[j].op := old.op;
        write_back[j].data := old.data;
        write_back[j].way := old.way;
      end;
    end;
    undefine hot[alloc];
    hot[alloc].valid := true;
    hot[alloc].flushing := false;
    hot[alloc].lookup := true;
    hot[alloc].way_known := false;
    hot[alloc].fill_pending := false;
    hot[alloc].marked := false;
    hot[alloc].pick := false;
    hot[alloc].flush_now := false;
    hot[alloc].sector := request.sector;
    hot[alloc].op := request.op;
    hot[alloc].data := request_copy(request);
    next_l.valid := true;
    next_l.marked := request.pre;
    next_l.sector := request.sector;
    next_l.op := request.op;
    next_l.entry := alloc;
  else
    undefine next_l;
    next_l.valid := false;
  end;
  if merge_go | conflict_go | miss_go then pop_skid(); end;

  -- fill merge through the lane ALUs
  if fill_take then
    alias q: fill_queue[0] do
      if !hot[q.entry].valid | !hot[q.entry].fill_pending then error "fill for an entry that expects none"; end;
      hot[q.entry].data := joined(q.data, hot[q.entry].data);
      hot[q.entry].fill_pending := false;
    end;
    pop_fill();
  end;
  if fill_take | fill_fill = 0 then
    fill_waited := 0;
    fill_forced := false;
  elsif fill_waited != FILL_WAIT then
    fill_forced := fill_waited = FILL_WAIT - 1;
    fill_waited := fill_waited + 1;
  end;

  -- lookup results into the hot table
  if l.valid then
    if keep then hot[l.entry].way := chosen; else undefine hot[l.entry].way; end;
    hot[l.entry].way_known := keep;
    hot[l.entry].fill_pending := action = FILL;
  end;

  -- fence marks
  for k: hot_t do
    if !(miss_go & alloc = k) & !old_hot[k].flush_now & old_hot[k].valid & mark_hit[k] then
      hot[k].marked := true;
    end;
  end;

  -- flush choice for the next cycle
  for k: hot_t do
    hot[k].flush_now := false;
  end;
  if lookup_flush then
    if takeover then hot[takeover_entry].flush_now := true; else hot[l.entry].flush_now := true; end;
    flush_now_cause := EVICT;
  else
    for k: hot_t do
      if pick_live[k] then hot[k].flush_now := true; end;
    end;
    flush_now_cause := picked_marked ? FENCE : TIMEOUT;
  end;
  flush_now_release := lookup_flush;
  if !any_pick_live | !lookup_flush then
    for k: hot_t do
      hot[k].pick := pick_found & new_pick = k;
    end;
  end;

  -- LRU order
  for k: hot_t do
    if touch[k] then
      for i: hot_t do
        older[k][i] := false;
        if i != k then older[i][k] := true; end;
      end;
    end;
  end;

  -- tag write port: sweeper, then invalidations, then write-backs
  if data_valid then
    if !isundefined(bank[busy_set][data_way].count) then error "invalidation of a way with a live bank copy"; end;
    undefine tags[busy_set][data_way];
    tags[busy_set][data_way].valid := false;
  elsif invalidate_grant then
    alias e: hot[invalidate_entry] do
      if !isundefined(bank[e.sector.set][e.way].count) then error "invalidation of a way with a live bank copy"; end;
      undefine tags[e.sector.set][e.way];
      tags[e.sector.set][e.way].valid := false;
      e.flushing := false;
    end;
  elsif wb_go then
    alias b: write_back[wb_pick] do
      if !isundefined(bank[b.sector.set][b.way].count) then error "write-back overwrites a live bank copy"; end;
      bank[b.sector.set][b.way] := b.data;
      tags[b.sector.set][b.way].valid := true;
      tags[b.sector.set][b.way].tag := b.sector.tag;
      tags[b.sector.set][b.way].op := b.op;
    end;
    free_write_back(wb_pick);
  end;
  for k: hot_t do
    if !hot[k].valid & !hot[k].flushing & !hot[k].lookup then
      undefine hot[k];
      hot[k].valid := false;
      hot[k].flushing := false;
      hot[k].lookup := false;
      hot[k].way_known := false;
      hot[k].fill_pending := false;
      hot[k].marked := false;
      hot[k].pick := false;
      hot[k].flush_now := false;
    end;
  end;

  -- sweeper registers
  if !wants | granted then
    claim_waited := 0;
    claim := false;
  elsif claim_waited != CLAIM_WAIT then
    claim := claim_waited = CLAIM_WAIT - 1;
    claim_waited := claim_waited + 1;
  end;
  if eval_live then
    if eval_work then
      busy := true;
      busy_set := eval_set;
      busy_fence := eval_fence;
      for w: way_t do
        pending[w] := eligible[w];
      end;
    elsif eval_fence then
      fence_progress := eval_set + 1;
    end;
  end;
  if bank_go then
    pending[bank_way] := false;
  end;
  for w: way_t do
    if steal[w] then pending[w] := false; end;
  end;
  data_valid := bank_go;
  if bank_go then data_way := bank_way; else undefine data_way; end;
  if busy_done then
    busy := false;
    if busy_fence then fence_progress := busy_set + 1; end;
    undefine busy_set;
    undefine busy_fence;
  end;

  -- the next read follows the last set read, or the set after a busy one
  if read_go then
    if fence_mode & read_set = SETS - 1 then fence_reads_done := true; end;
  end;
  if eval_live & eval_work then
    read_set := (eval_set + 1) % SETS;
    fence_reads_done := eval_fence & eval_set = SETS - 1;
  elsif read_go then
    read_set := (read_set + 1) % SETS;
  end;
  eval_fence := fence_mode;
  if read_go then eval_set := old_read_set; else undefine eval_set; end;
  eval_valid := read_go;
  if fence_accept then
    fence_mode := true;
    fence_reads_done := false;
    fence_progress := 0;
    read_set := 0;
  elsif fence_done then
    fence_mode := false;
    fence_reads_done := false;
    fence_progress := 0;
  end;
  if !eval_valid then undefine eval_fence; end;
  tag_out := next_tag_out;
  bank_out := next_bank_out;
  l := next_l;
  f := next_f;

  -- fence
  if fence = F_IDLE & fence_req & !request_seen then
    mark_pre_fence();
    fence := F_DRAIN;
  elsif fence = F_DRAIN & fence_accept then
    fence := F_SWEEP;
  elsif fence = F_SWEEP & fence_done then
    fence := F_COUNT;
    remaining := COUNT_QUEUED_FLUSHES ? occupancy - (handover ? 1 : 0) : 0;
  elsif fence = F_COUNT then
    if remaining = 0 then
      fence := F_ACK;
      fence_ack := true;
    elsif handover then
      remaining := remaining - 1;
    end;
  elsif fence = F_ACK & !fence_req then
    fence := F_IDLE;
    fence_ack := false;
  end;
  request_seen := fence_req;
  if fence_toggle then
    fence_req := !fence_req;
    if fence_req then fences := fences + 1; end;
  end;

  -- ingress
  if arrival then
    skid[skid_fill].sector.set := arrival_set;
    skid[skid_fill].sector.tag := arrival_tag;
    skid[skid_fill].op := arrival_op;
    skid[skid_fill].number := issued[arrival_set][arrival_tag];
    skid[skid_fill].pre := false;
    skid_fill := skid_fill + 1;
    issued[arrival_set][arrival_tag] := issued[arrival_set][arrival_tag] + 1;
    requests := requests + 1;
  end;
  ingress_ready := skid_fill < 2;
end;
end;

startstate
begin
  for s: set_t do
    for t: tag_t do
      issued[s][t] := 0;
      delivered[s][t] := 0;
    end;
  end;
  requests := 0;
  fences := 0;
  undefine skid;
  skid_fill := 0;
  ingress_ready := true;
  undefine hot;
  for k: hot_t do
    hot[k].valid := false;
    hot[k].flushing := false;
    hot[k].lookup := false;
    hot[k].way_known := false;
    hot[k].fill_pending := false;
    hot[k].marked := false;
    hot[k].pick := false;
    hot[k].flush_now := false;
    for i: hot_t do
      older[k][i] := false;
    end;
  end;
  flush_now_cause := EVICT;
  flush_now_release := false;
  undefine tags;
  undefine bank;
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
    end;
  end;
  undefine tag_out;
  undefine bank_out;
  undefine l;
  l.valid := false;
  undefine f;
  f.valid := false;
  undefine write_back;
  for j: hot_t do
    write_back[j].valid := false;
  end;
  undefine fill_queue;
  fill_fill := 0;
  fill_waited := 0;
  fill_forced := false;
  undefine flush_queue;
  flush_fill := 0;
  read_set := 0;
  fence_mode := false;
  fence_reads_done := false;
  fence_progress := 0;
  eval_valid := false;
  undefine eval_set;
  undefine eval_fence;
  busy := false;
  undefine busy_set;
  undefine busy_fence;
  for w: way_t do
    pending[w] := false;
  end;
  data_valid := false;
  undefine data_way;
  claim_waited := 0;
  claim := false;
  fence_req := false;
  request_seen := false;
  fence := F_IDLE;
  remaining := 0;
  fence_ack := false;
end;

-- checks

invariant "one live hot entry per sector"
  forall e1: hot_t do forall e2: hot_t do
    (e1 != e2 & hot[e1].valid & hot[e2].valid) -> !same(hot[e1].sector, hot[e2].sector)
  end end;

invariant "a live bank copy sits under its own valid tag"
  forall s: set_t do forall w: way_t do
    !isundefined(bank[s][w].count) -> tags[s][w].valid
  end end;

invariant "one live bank copy per sector"
  forall s: set_t do forall w1: way_t do forall w2: way_t do
    (w1 != w2 & !isundefined(bank[s][w1].count) & !isundefined(bank[s][w2].count))
    -> tags[s][w1].tag != tags[s][w2].tag
  end end end;

invariant "every contribution is in the slice or at egress exactly once"
  forall s: set_t do forall t: tag_t do
    issued[s][t] = delivered[s][t] + in_slice_at(s, t)
  end end;

invariant "fence_ack only after the covered data left the slice"
  fence_ack -> !pre_data_in_slice();

liveness "everything drains and the fence completes"
  !DRAIN_CHECK | requests = REQUESTS & fences = FENCES & fence = F_IDLE & !fence_req
  & forall s: set_t do forall t: tag_t do delivered[s][t] = issued[s][t] end end;
