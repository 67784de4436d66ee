-- The slice pipeline cycle by cycle: one rule is one clock cycle, and its
-- parameters are the inputs of that cycle. Every sector maps to one set.
-- A copy of a sector carries the run of request numbers merged into it
-- (first and count), its true opcode, and the flag pre for data accepted
-- before a fence. Bank data is undefined whenever the bank copy is stale.

const
  SECTORS: 3;
  WAYS: 2;
  REQUESTS: 4;
  FENCES: 1;
  FLUSH_DEPTH: 3;
  FILL_DEPTH: 2;
  WRITE_BACK_DEPTH: 2;
  FILL_WAIT: 2;
  DRAIN_CHECK: true;

  -- rules under test, false only in the mutant runs
  WRITE_BACK_OPCODE: true;
  FORWARD_WHOLE_WORD: true;
  STALL_NO_DISPLACEABLE: true;
  CANCEL_OWN_WRITE_BACK: true;
  QUEUED_WRITES_WAIT: true;

  -- false: a queued write-back does not make a miss to its set wait
  WRITE_BACK_STALLS_MISS: true;
  SWEEP_WAITS_INVALIDATION: true;
  COUNT_QUEUED_FLUSHES: true;

type
  sector_t: scalarset(SECTORS);
  way_t: 0..WAYS-1;
  hot_t: 0..1;
  op_t: 0..1;
  number_t: 0..REQUESTS;
  skid_index_t: 0..1;
  skid_fill_t: 0..2;
  flush_index_t: 0..FLUSH_DEPTH-1;
  flush_fill_t: 0..FLUSH_DEPTH;
  fill_index_t: 0..FILL_DEPTH-1;
  fill_fill_t: 0..FILL_DEPTH;
  write_back_index_t: 0..WRITE_BACK_DEPTH-1;
  write_back_fill_t: 0..WRITE_BACK_DEPTH;
  wait_t: 0..FILL_WAIT;
  fence_count_t: 0..FENCES;
  cause_t: enum { EVICT, TIMEOUT, FENCE };
  hot_state_t: enum { FREE, LIVE, FLUSHING };
  sweeper_t: enum { SW_IDLE, SW_READ, SW_FLUSH };
  fence_t: enum { F_IDLE, F_WAIT, F_SWEEP, F_COUNT, F_ACK };
  fill_action_t: enum { NONE, FILL, FLUSH };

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

  tag_t: record
    valid: boolean;
    sector: sector_t;
    op: op_t;
  end;

  word_t: array [way_t] of tag_t;

  hot_entry_t: record
    state: hot_state_t;
    sector: sector_t;
    op: op_t;
    data: copy_t;
    way_known: boolean;
    way: way_t;
    fill_pending: boolean;
  end;

  lookup_t: record
    valid: boolean;
    sector: sector_t;
    op: op_t;
    entry: hot_t;
    pre: boolean;
    word: word_t;
  end;

  update_t: record
    valid: boolean;
    sector: sector_t;
    op: op_t;
    entry: hot_t;
    pre: boolean;
    way: way_t;
    word: word_t;
    action: fill_action_t;
    flush_sector: sector_t;
    flush_op: op_t;
    flush_cause: cause_t;
    data: copy_t;
  end;

  flush_t: record
    sector: sector_t;
    op: op_t;
    cause: cause_t;
    data: copy_t;
  end;

  fill_entry_t: record
    entry: hot_t;
    data: copy_t;
  end;

  write_back_t: record
    sector: sector_t;
    way: way_t;
    data: copy_t;
  end;

var
  issued: array [sector_t] of number_t;
  delivered: array [sector_t] of number_t;
  requests: number_t;
  fences: fence_count_t;

  skid: array [skid_index_t] of request_t;
  skid_fill: skid_fill_t;
  ingress_ready: boolean;

  hot: array [hot_t] of hot_entry_t;
  least_recent: hot_t;
  tags: array [way_t] of tag_t;
  bank: array [way_t] of copy_t;
  invalidate: array [way_t] of boolean;

  lookup: lookup_t;
  update: update_t;

  flush_queue: array [flush_index_t] of flush_t;
  flush_fill: flush_fill_t;
  fill_queue: array [fill_index_t] of fill_entry_t;
  fill_fill: fill_fill_t;
  fill_waited: wait_t;
  write_back: array [write_back_index_t] of write_back_t;
  write_back_fill: write_back_fill_t;

  sweeper: sweeper_t;
  sweep_fence: boolean;
  sweep_select: array [way_t] of boolean;

  fence_req: boolean;
  fence_seen: boolean;
  fence_ack: boolean;
  fence: fence_t;
  swept: boolean;
  ack_count: flush_fill_t;

-- queues

procedure push_flush(s: sector_t; o: op_t; c: cause_t; d: copy_t);
begin
  if flush_fill = FLUSH_DEPTH then error "flush queue overflow"; end;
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
  if fill_fill = FILL_DEPTH then error "fill queue overflow"; end;
  fill_queue[fill_fill].entry := e;
  fill_queue[fill_fill].data := d;
  fill_fill := fill_fill + 1;
end;

procedure pop_fill();
begin
  for i: fill_index_t do
    if i < FILL_DEPTH - 1 then fill_queue[i] := fill_queue[i + 1]; end;
  end;
  undefine fill_queue[FILL_DEPTH - 1];
  fill_fill := fill_fill - 1;
end;

procedure push_write_back(s: sector_t; w: way_t; d: copy_t);
begin
  if write_back_fill = WRITE_BACK_DEPTH then error "write-back queue overflow"; end;
  write_back[write_back_fill].sector := s;
  write_back[write_back_fill].way := w;
  write_back[write_back_fill].data := d;
  write_back_fill := write_back_fill + 1;
end;

procedure remove_write_back(k: write_back_index_t);
begin
  for i: write_back_index_t do
    if i >= k & i < WRITE_BACK_DEPTH - 1 then write_back[i] := write_back[i + 1]; end;
  end;
  undefine write_back[WRITE_BACK_DEPTH - 1];
  write_back_fill := write_back_fill - 1;
end;

procedure pop_skid();
begin
  skid[0] := skid[1];
  undefine skid[1];
  skid_fill := skid_fill - 1;
end;

procedure free_entry(e: hot_t);
begin
  undefine hot[e];
  hot[e].state := FREE;
end;

-- merges

function joined(older: copy_t; newer: copy_t): copy_t;
var d: copy_t;
begin
  if older.op != newer.op then error "merge of two opcodes"; end;
  if older.first + older.count != newer.first then error "merge of non-adjacent contributions"; end;
  d := older;
  d.count := older.count + newer.count;
  d.pre := older.pre | newer.pre;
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

-- pipeline conditions

-- entries still reserved by the misses in stages L and F
function flush_reserved(): flush_fill_t;
var n: flush_fill_t;
begin
  n := 0;
  if lookup.valid then n := n + 1; end;
  if update.valid & update.action = FLUSH then n := n + 1; end;
  return n;
end;

function fill_reserved(): fill_fill_t;
var n: fill_fill_t;
begin
  n := 0;
  if lookup.valid then n := n + 1; end;
  if update.valid & update.action = FILL then n := n + 1; end;
  return n;
end;

function in_lookup_or_update(e: hot_t): boolean;
begin
  return (lookup.valid & lookup.entry = e) | (update.valid & update.entry = e);
end;

function hot_match(s: sector_t; st: hot_state_t): boolean;
begin
  return exists e: hot_t do hot[e].state = st & hot[e].sector = s end;
end;

function hot_index(s: sector_t): hot_t;
begin
  for e: hot_t do
    if hot[e].state = LIVE & hot[e].sector = s then return e; end;
  end;
  error "no live hot entry";
end;

function in_write_back(s: sector_t): boolean;
begin
  return exists i: write_back_index_t do i < write_back_fill & write_back[i].sector = s end;
end;

function invalidation_pending(): boolean;
begin
  return exists w: way_t do invalidate[w] end;
end;

function displaceable(e: hot_t): boolean;
begin
  return hot[e].state = LIVE & !hot[e].fill_pending & !(lookup.valid & lookup.entry = e);
end;

function held(w: way_t): boolean;
begin
  return invalidate[w]
    | (exists e: hot_t do hot[e].state != FREE & hot[e].way_known & hot[e].way = w end)
    | (exists i: write_back_index_t do i < write_back_fill & write_back[i].way = w end);
end;

function sweeper_wants_slot(): boolean;
begin
  return sweeper = SW_IDLE & fence = F_SWEEP & !swept;
end;

function fill_forced(): boolean;
begin
  return fill_fill > 0 & fill_waited = FILL_WAIT;
end;

-- sweeper may start on the set
function set_free_for_sweep(): boolean;
begin
  return !lookup.valid & !update.valid & write_back_fill = 0
    & (!SWEEP_WAITS_INVALIDATION | !invalidation_pending())
    & !(exists e: hot_t do hot[e].state = LIVE & hot[e].fill_pending end);
end;

function pre_data_in_slice(): boolean;
begin
  return (exists i: skid_index_t do i < skid_fill & skid[i].pre end)
    | (lookup.valid & lookup.pre)
    | (update.valid & (update.pre | (update.action != NONE & update.data.pre)))
    | (exists e: hot_t do hot[e].state = LIVE & hot[e].data.pre end)
    | (exists w: way_t do !isundefined(bank[w].pre) & bank[w].pre end)
    | (exists i: flush_index_t do i < flush_fill & flush_queue[i].data.pre end)
    | (exists i: fill_index_t do i < fill_fill & fill_queue[i].data.pre end)
    | (exists i: write_back_index_t do i < write_back_fill & write_back[i].data.pre end);
end;

procedure mark_pre_fence();
begin
  for i: skid_index_t do
    if i < skid_fill then skid[i].pre := true; end;
  end;
  if lookup.valid then lookup.pre := true; end;
  if update.valid then
    update.pre := true;
    if update.action != NONE then update.data.pre := true; end;
  end;
  for e: hot_t do
    if hot[e].state = LIVE then hot[e].data.pre := true; end;
  end;
  for w: way_t do
    if !isundefined(bank[w].pre) then bank[w].pre := true; end;
  end;
  for i: flush_index_t do
    if i < flush_fill then flush_queue[i].data.pre := true; end;
  end;
  for i: fill_index_t do
    if i < fill_fill then fill_queue[i].data.pre := true; end;
  end;
  for i: write_back_index_t do
    if i < write_back_fill then write_back[i].data.pre := true; end;
  end;
end;

function in_slice(s: sector_t): number_t;
var n: number_t;
begin
  n := 0;
  for i: skid_index_t do
    if i < skid_fill & skid[i].sector = s then n := n + 1; end;
  end;
  for e: hot_t do
    if hot[e].state = LIVE & hot[e].sector = s then n := n + hot[e].data.count; end;
  end;
  for w: way_t do
    if tags[w].valid & tags[w].sector = s & !isundefined(bank[w].count) then n := n + bank[w].count; end;
  end;
  if update.valid & update.action != NONE & update.flush_sector = s then n := n + update.data.count; end;
  for i: flush_index_t do
    if i < flush_fill & flush_queue[i].sector = s then n := n + flush_queue[i].data.count; end;
  end;
  for i: fill_index_t do
    if i < fill_fill & hot[fill_queue[i].entry].sector = s then n := n + fill_queue[i].data.count; end;
  end;
  for i: write_back_index_t do
    if i < write_back_fill & write_back[i].sector = s then n := n + write_back[i].data.count; end;
  end;
  return n;
end;

-- input choices that change nothing are pruned

function skid_head_or(s: sector_t): sector_t;
begin
  -- an idle cycle is taken once, with any one sector value
  for k: sector_t do
    return k;
  end;
  return s;
end;

function timeout_candidate(): boolean;
begin
  return exists k: way_t do tags[k].valid & !held(k) end;
end;

function victim_choice(): boolean;
begin
  return lookup.valid
    & forall k: way_t do !isundefined(lookup.word[k].valid) & lookup.word[k].valid end;
end;

-- one clock cycle

ruleset arrival: boolean; arrival_sector: sector_t; arrival_op: op_t;
        egress_ready: boolean; event: 0..4; fence_toggle: boolean; victim_pick: way_t do
rule "clock"
  (arrival & ingress_ready & requests < REQUESTS
   | !arrival & arrival_op = 0 & arrival_sector = skid_head_or(arrival_sector))
  & (!egress_ready | flush_fill > 0)
  & (event = 0
     | event <= 2 & hot[event - 1].state = LIVE & !hot[event - 1].fill_pending
       & !in_lookup_or_update(event - 1)
     | event = 3 & sweeper = SW_IDLE & !sweeper_wants_slot() & timeout_candidate()
     | event = 4 & skid_fill > 0 & sweeper_wants_slot())
  & (!fence_toggle | (fence_req = fence_ack & (fence_req | fences < FENCES)))
  & (victim_pick = 0 | victim_choice())
==>
var
  slot_taken: boolean;
  merged: boolean;
  bank_read: boolean;
  tag_write: boolean;
  stall: boolean;
  unreserved: flush_fill_t;
  request: request_t;
  e: hot_t;
  other: hot_t;
  found: boolean;
  displaced: boolean;
  old_lookup: lookup_t;
  old_update: update_t;
  next_lookup: lookup_t;
  next_update: update_t;
  word: word_t;
  candidate: boolean;
  chosen: way_t;
  hit: boolean;
  d: copy_t;
  w: way_t;
  queued: array [way_t] of boolean;
  quiet: boolean;
begin
  queued := invalidate;
  slot_taken := false;
  merged := false;
  bank_read := false;
  tag_write := false;
  old_lookup := lookup;
  old_update := update;
  undefine next_lookup;
  next_lookup.valid := false;
  undefine next_update;
  next_update.valid := false;
  unreserved := FLUSH_DEPTH - flush_fill - flush_reserved();

  -- egress handshake
  if egress_ready then
    alias f: flush_queue[0] do
      if f.op != f.data.op then error "flush carries the wrong opcode"; end;
      if f.data.first != delivered[f.sector] then error "contribution lost, repeated or out of order at egress"; end;
      delivered[f.sector] := delivered[f.sector] + f.data.count;
    end;
    if fence = F_COUNT & ack_count > 0 & (COUNT_QUEUED_FLUSHES | flush_queue[0].cause = FENCE) then
      ack_count := ack_count - 1;
    end;
    pop_flush();
  end;

  -- stage M
  if skid_fill > 0 then
    request := skid[0];
    stall := false;
    if fill_forced() then
      stall := true;
    elsif hot_match(request.sector, FLUSHING) | in_write_back(request.sector) then
      stall := true;
    elsif hot_match(request.sector, LIVE) then
      e := hot_index(request.sector);
      if hot[e].op = request.op then
        hot[e].data := joined(hot[e].data, request_copy(request));
        merged := true;
      elsif unreserved = 0 | hot[e].fill_pending | in_lookup_or_update(e) then
        stall := true;
      else
        -- opcode conflict: old copy leaves first, the request takes the entry
        push_flush(hot[e].sector, hot[e].op, EVICT, hot[e].data);
        unreserved := unreserved - 1;
        hot[e].op := request.op;
        hot[e].data := request_copy(request);
      end;
      if !stall then least_recent := 1 - e; end;
    else
      -- miss
      found := false;
      if event = 4 then
        stall := true;
      elsif write_back_fill = WRITE_BACK_DEPTH
            | fill_fill + fill_reserved() >= FILL_DEPTH
            | unreserved = 0
            | WRITE_BACK_STALLS_MISS & write_back_fill > 0 | invalidation_pending()
            | sweeper != SW_IDLE then
        stall := true;
      else
        for k: hot_t do
          if !found & hot[k].state = FREE then e := k; found := true; end;
        end;
        if !found & displaceable(least_recent) then e := least_recent; found := true; end;
        if !found & displaceable(1 - least_recent) then e := 1 - least_recent; found := true; end;
        if !found then
          if STALL_NO_DISPLACEABLE then
            stall := true;
          else
            error "miss finds no hot entry to displace";
          end;
        end;
      end;
      if !stall then
        displaced := hot[e].state = LIVE;
        if displaced then
          if !hot[e].way_known then error "displaced entry has no way"; end;
          push_write_back(hot[e].sector, hot[e].way, hot[e].data);
        end;
        undefine hot[e];
        hot[e].state := LIVE;
        hot[e].sector := request.sector;
        hot[e].op := request.op;
        hot[e].data := request_copy(request);
        hot[e].way_known := false;
        hot[e].fill_pending := false;
        least_recent := 1 - e;
        slot_taken := true;
        unreserved := unreserved - 1;
        bank_read := true;
        next_lookup.valid := true;
        next_lookup.sector := request.sector;
        next_lookup.op := request.op;
        next_lookup.entry := e;
        next_lookup.pre := request.pre;
        next_lookup.word := tags;
      end;
    end;
    if !stall then pop_skid(); end;
  end;

  -- fill merge in a cycle without a merge in stage M
  if fill_fill > 0 then
    if !merged then
      alias f: fill_queue[0] do
        if hot[f.entry].state != LIVE | !hot[f.entry].fill_pending then error "fill for an entry that expects none"; end;
        hot[f.entry].data := joined(f.data, hot[f.entry].data);
        hot[f.entry].fill_pending := false;
      end;
      pop_fill();
      fill_waited := 0;
    elsif fill_waited < FILL_WAIT then
      fill_waited := fill_waited + 1;
    end;
  end;

  -- stage L
  if old_lookup.valid then
    alias l: old_lookup do
      word := l.word;
      for k: way_t do
        if isundefined(word[k].valid) then error "tag read returned unknown data"; end;
      end;
      hit := false;
      for k: way_t do
        if word[k].valid & word[k].sector = l.sector then
          if hit then error "two ways hold one sector"; end;
          hit := true;
          chosen := k;
        end;
      end;
      next_update.valid := true;
      next_update.sector := l.sector;
      next_update.op := l.op;
      next_update.entry := l.entry;
      next_update.pre := l.pre;
      next_update.action := NONE;
      if hit then
        next_update.flush_sector := l.sector;
        if held(chosen) then error "tag hit on a held way"; end;
        if isundefined(bank[chosen].count) then error "tag hit on a stale bank copy"; end;
        next_update.data := bank[chosen];
        undefine bank[chosen];
        if word[chosen].op = l.op & !(fence != F_IDLE & fence != F_ACK & !swept) then
          next_update.action := FILL;
          hot[l.entry].fill_pending := true;
        else
          next_update.action := FLUSH;
          next_update.flush_sector := l.sector;
          next_update.flush_op := word[chosen].op;
          if word[chosen].op = l.op then
            next_update.flush_cause := FENCE;
          else
            next_update.flush_cause := EVICT;
          end;
        end;
      else
        -- victim: an invalid way, else a valid way that is not held
        candidate := false;
        for k: way_t do
          if !candidate & !word[k].valid & !held(k) then chosen := k; candidate := true; end;
        end;
        if !candidate then
          for k: way_t do
            if !candidate & !held((victim_pick + k) % WAYS) then
              chosen := (victim_pick + k) % WAYS;
              candidate := true;
            end;
          end;
          if candidate then
            if isundefined(bank[chosen].count) then error "victim way has a stale bank copy"; end;
            next_update.action := FLUSH;
            next_update.flush_sector := word[chosen].sector;
            next_update.flush_op := word[chosen].op;
            next_update.flush_cause := EVICT;
            next_update.data := bank[chosen];
            undefine bank[chosen];
          end;
        end;
        if !candidate & CANCEL_OWN_WRITE_BACK then
          -- the entry that this miss displaced still holds a way of the set
          for i: write_back_index_t do
            if !candidate & i < write_back_fill then
              chosen := write_back[i].way;
              candidate := true;
              push_flush(write_back[i].sector, write_back[i].data.op, EVICT, write_back[i].data);
              remove_write_back(i);
            end;
          end;
        end;
        if !candidate then
          -- every way held by hot entries: flush the least recently used one
          other := 1 - l.entry;
          if hot[other].state = LIVE & hot[other].way_known & !hot[other].fill_pending
             & !(update.valid & update.entry = other) then
            chosen := hot[other].way;
            candidate := true;
            push_flush(hot[other].sector, hot[other].op, EVICT, hot[other].data);
            hot[other].state := FLUSHING;
            undefine hot[other].data;
          end;
        end;
        if !candidate then error "miss finds no victim way"; end;
      end;
      hot[l.entry].way_known := true;
      hot[l.entry].way := chosen;
      next_update.way := chosen;
      next_update.word := word;
      next_update.word[chosen].valid := true;
      next_update.word[chosen].sector := l.sector;
      next_update.word[chosen].op := l.op;
    end;
  end;

  -- stage F
  if old_update.valid then
    alias u: old_update do
      tags[u.way].valid := true;
      tags[u.way].sector := u.sector;
      tags[u.way].op := u.op;
      tag_write := true;
      for k: hot_t do
        if hot[k].state = FLUSHING & hot[k].way = u.way then free_entry(k); end;
      end;
      switch u.action
      case FILL:
        push_fill(u.entry, u.data);
      case FLUSH:
        push_flush(u.flush_sector, u.flush_op, u.flush_cause, u.data);
      else
      end;
    end;
  end;

  -- sweeper
  switch sweeper
  case SW_IDLE:
    if (event = 3 | sweeper_wants_slot()) & !slot_taken then
      if set_free_for_sweep() then
        sweeper := SW_READ;
        sweep_fence := event != 3;
      end;
    end;
  case SW_READ:
    for k: way_t do
      if sweep_fence then
        sweep_select[k] := tags[k].valid;
      else
        sweep_select[k] := tags[k].valid & !held(k);
      end;
    end;
    sweeper := SW_FLUSH;
  case SW_FLUSH:
    candidate := false;
    for k: way_t do
      if !candidate & sweep_select[k] then w := k; candidate := true; end;
    end;
    if !candidate then
      sweeper := SW_IDLE;
      if sweep_fence then swept := true; end;
      undefine sweep_select;
      undefine sweep_fence;
    elsif unreserved > 0 then
      found := false;
      for k: hot_t do
        if hot[k].state != FREE & hot[k].way_known & hot[k].way = w then found := true; e := k; end;
      end;
      if found then
        if hot[e].state = LIVE & !hot[e].fill_pending then
          push_flush(hot[e].sector, hot[e].op, FENCE, hot[e].data);
          unreserved := unreserved - 1;
          hot[e].state := FLUSHING;
          undefine hot[e].data;
          invalidate[w] := true;
          sweep_select[w] := false;
        elsif hot[e].state = FLUSHING then
          sweep_select[w] := false;
        end;
      elsif held(w) then
        error "sweeper met a way held by a write-back";
      else
        if isundefined(bank[w].count) then error "sweeper flushes a stale bank copy"; end;
        if sweep_fence then
          push_flush(tags[w].sector, tags[w].op, FENCE, bank[w]);
        else
          push_flush(tags[w].sector, tags[w].op, TIMEOUT, bank[w]);
        end;
        unreserved := unreserved - 1;
        undefine bank[w];
        bank_read := true;
        invalidate[w] := true;
        sweep_select[w] := false;
      end;
    end;
  end;

  -- hot-entry idle timeout
  if (event = 1 | event = 2) & unreserved > 0 then
    e := event - 1;
    if hot[e].state = LIVE & hot[e].way_known then
      push_flush(hot[e].sector, hot[e].op, TIMEOUT, hot[e].data);
      unreserved := unreserved - 1;
      hot[e].state := FLUSHING;
      undefine hot[e].data;
      invalidate[hot[e].way] := true;
    end;
  end;

  -- queued tag writes keep out of the forwarding chain of a same-set miss
  quiet := !QUEUED_WRITES_WAIT | !(old_lookup.valid | old_update.valid | sweeper != SW_IDLE);

  -- write-back in a cycle without a bank read or stage-F tag write
  if write_back_fill > 0 & !bank_read & !tag_write & quiet then
    alias b: write_back[0] do
      if !isundefined(bank[b.way].count) then error "write-back overwrites a live bank copy"; end;
      if !tags[b.way].valid | tags[b.way].sector != b.sector then error "write-back to a way with another tag"; end;
      bank[b.way] := b.data;
      if WRITE_BACK_OPCODE then tags[b.way].op := b.data.op; end;
    end;
    remove_write_back(0);
    tag_write := true;
  end;

  -- invalidation when the tag write port is free
  if !tag_write & quiet then
    found := false;
    for k: way_t do
      if !found & queued[k] then w := k; found := true; end;
    end;
    if found then
      if !isundefined(bank[w].count) then error "invalidation of a way with a live bank copy"; end;
      undefine tags[w];
      tags[w].valid := false;
      invalidate[w] := false;
      tag_write := true;
      for k: hot_t do
        if hot[k].state = FLUSHING & hot[k].way = w then free_entry(k); end;
      end;
    end;
  end;

  -- forwarding into the next lookup
  if next_lookup.valid then
    if old_update.valid | tag_write then
      -- the macro read of a set being written is unknown
      for k: way_t do
        undefine next_lookup.word[k];
      end;
    end;
    if FORWARD_WHOLE_WORD then
      if old_lookup.valid then
        next_lookup.word := next_update.word;
      elsif old_update.valid then
        next_lookup.word := old_update.word;
      end;
    else
      if old_update.valid then
        next_lookup.word[old_update.way] := old_update.word[old_update.way];
      end;
      if old_lookup.valid then
        next_lookup.word[next_update.way] := next_update.word[next_update.way];
      end;
    end;
  end;
  lookup := next_lookup;
  update := next_update;

  -- fence
  if fence_seen != fence_req then
    switch fence
    case F_IDLE:
      if !fence_req then error "fence_req fell while idle"; end;
      mark_pre_fence();
      fence := F_WAIT;
    case F_ACK:
      if fence_req then error "fence_req rose during acknowledge"; end;
      fence_ack := false;
      fence := F_IDLE;
    else
      error "fence_req changed during a fence";
    end;
    fence_seen := fence_req;
  elsif fence = F_WAIT then
    if !(exists i: skid_index_t do i < skid_fill & skid[i].pre end)
       & !(lookup.valid & lookup.pre) & !(update.valid & update.pre) then
      fence := F_SWEEP;
      swept := false;
    end;
  elsif fence = F_SWEEP & swept then
    ack_count := 0;
    for i: flush_index_t do
      if i < flush_fill & (COUNT_QUEUED_FLUSHES | flush_queue[i].cause = FENCE) then
        ack_count := ack_count + 1;
      end;
    end;
    fence := F_COUNT;
  elsif fence = F_COUNT & ack_count = 0 then
    fence_ack := true;
    fence := F_ACK;
    undefine ack_count;
    swept := false;
  end;
  if fence_toggle then
    fence_req := !fence_req;
    if fence_req then fences := fences + 1; end;
  end;

  -- ingress
  if arrival then
    skid[skid_fill].sector := arrival_sector;
    skid[skid_fill].op := arrival_op;
    skid[skid_fill].number := issued[arrival_sector];
    skid[skid_fill].pre := false;
    skid_fill := skid_fill + 1;
    issued[arrival_sector] := issued[arrival_sector] + 1;
    requests := requests + 1;
  end;
  ingress_ready := skid_fill < 2;
end;
end;

startstate
begin
  for s: sector_t do
    issued[s] := 0;
    delivered[s] := 0;
  end;
  requests := 0;
  fences := 0;
  undefine skid;
  skid_fill := 0;
  ingress_ready := true;
  for e: hot_t do
    free_entry(e);
  end;
  least_recent := 0;
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
    undefine bank[w];
    invalidate[w] := false;
  end;
  undefine lookup;
  lookup.valid := false;
  undefine update;
  update.valid := false;
  undefine flush_queue;
  flush_fill := 0;
  undefine fill_queue;
  fill_fill := 0;
  fill_waited := 0;
  undefine write_back;
  write_back_fill := 0;
  sweeper := SW_IDLE;
  undefine sweep_fence;
  undefine sweep_select;
  fence_req := false;
  fence_seen := false;
  fence_ack := false;
  fence := F_IDLE;
  swept := false;
  undefine ack_count;
end;

-- checks

invariant "one valid way per sector"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & tags[w1].valid & tags[w2].valid) -> tags[w1].sector != tags[w2].sector
  end end;

invariant "one live hot entry per sector"
  forall e1: hot_t do forall e2: hot_t do
    (e1 != e2 & hot[e1].state = LIVE & hot[e2].state = LIVE) -> hot[e1].sector != hot[e2].sector
  end end;

invariant "every contribution is in the slice or at egress exactly once"
  forall s: sector_t do issued[s] = delivered[s] + in_slice(s) end;

invariant "fence_ack only after the covered data left the slice"
  fence_ack -> !pre_data_in_slice();

liveness "everything drains and the fence completes"
  !DRAIN_CHECK | requests = REQUESTS & fences = FENCES & fence = F_IDLE & !fence_req
  & forall s: sector_t do delivered[s] = issued[s] end;
