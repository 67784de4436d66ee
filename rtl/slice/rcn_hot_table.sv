module rcn_hot_table
  import rcn_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [AGE_W-1:0]               tick,
  input  logic [TIMEOUT_W-1:0]           timeout,

  input  logic                           request_valid,
  input  logic [LANES-1:0]               request_valid_lanes,
  input  logic [ADDR_W-1:0]              request_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // the spare bit reaches stage M for change order 1
  input  logic [OPCODE_W-1:0]            request_opcode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]               request_mask,
  input  logic [DATA_W-1:0]              request_data,
  input  logic [ADDR_W-1:0]              port_addr,
  input  logic [ADDR_W-1:0]              skid_addr,
  input  logic [2:0]                     port_opcode,
  input  logic [2:0]                     skid_opcode,
  input  logic                           head_load,
  input  logic                           head_from_skid,
  input  logic                           skid_from_port,
  output logic [ADDR_W-1:0]              alloc_addr,
  output logic                           skid_displaced,
  input  logic                           miss_permit,
  input  logic                           conflict_permit,
  input  logic                           hold,
  input  logic [LANES-1:0]               hold_lanes,
  input  logic                           write_back_due,
  output logic                           request_take,
  output logic                           merge_go,
  output logic                           miss_go,
  output logic                           conflict_go,
  output logic [HOT_ENTRIES-1:0]         alloc_entry,
  output logic                           entry_free,

  output logic                           displace_valid,
  output logic [ADDR_W-1:0]              displace_addr,
  output logic [2:0]                     displace_opcode,
  output logic [LANES-1:0]               displace_mask,
  output logic [DATA_W-1:0]              displace_data,
  output logic [1:0]                     displace_way,
  output logic [AGE_W-1:0]               displace_age,

  input  logic                           fill_valid,
  input  logic                           fill_forced,
  input  logic [LANES-1:0]               fill_valid_lanes,
  input  logic [LANES-1:0]               fill_forced_lanes,
  input  logic [HOT_ENTRIES-1:0]         fill_entry,
  input  logic [LANES-1:0]               fill_mask,
  input  logic [DATA_W-1:0]              fill_data,
  input  logic [HOT_ENTRIES-1:0]         fill_select_next,
  output logic                           fill_take,

  input  logic                           lookup_valid,
  input  logic [HOT_ENTRIES-1:0]         lookup_entry,
  input  logic                           lookup_keep,
  input  logic [1:0]                     lookup_way,
  input  logic                           lookup_fill,
  input  logic                           lookup_takeover,
  input  logic [SET_W-1:0]               lookup_set,
  output logic                           takeover_valid,
  output logic [1:0]                     takeover_way,
  input  logic                           finish_valid,
  input  logic [HOT_ENTRIES-1:0]         finish_entry,

  input  logic                           mark_valid,
  input  logic [SET_W-1:0]               mark_set,
  input  logic                           flush_permit,

  output logic                           invalidate_valid,
  output logic [SET_W-1:0]               invalidate_set,
  output logic [1:0]                     invalidate_way,
  input  logic                           invalidate_grant,

  output logic                           flush_valid,
  output logic                           flush_now_valid,
  output logic                           pick_valid,
  output logic [ADDR_W-1:0]              flush_addr,
  output logic [2:0]                     flush_opcode,
  output logic [LANES-1:0]               flush_mask,
  output logic [DATA_W-1:0]              flush_data,
  output logic [CAUSE_W-1:0]             flush_cause,

  output logic [HOT_ENTRIES-1:0]         entry_holds,
  output logic [HOT_ENTRIES-1:0]         entry_flushing,
  output logic [HOT_ENTRIES*SET_W-1:0]   entry_set,
  output logic [HOT_ENTRIES*2-1:0]       entry_way
);

  localparam int H = HOT_ENTRIES;
  localparam int CLAIM_WAIT = 32;

  // entry state
  logic [H-1:0]        valid;
  logic [H-1:0]        flushing;
  logic [H-1:0]        lookup;
  logic [H-1:0]        way_known;
  logic [H-1:0]        fill_pending;
  logic [H-1:0]        marked;
  logic [H-1:0]        flush_now;
  logic [CAUSE_W-1:0]  flush_now_cause;
  logic                flush_now_release;
  logic [H-1:0]        pick;
  logic [ADDR_W-1:0]   addr [H];
  logic [2:0]          opcode [H];
  logic [LANES-1:0]    mask [H];
  logic [DATA_W-1:0]   data [H];
  logic [1:0]          way [H];
  logic [AGE_W-1:0]    last_tick [H];
  logic [H-1:0]        older [H];
  logic [H-1:0]        valid_next;
  logic [H-1:0]        flushing_next;

  // match vectors of the request in stage M, registered
  logic [H-1:0]        address_equal;
  logic [H-1:0]        live_equal;
  logic [H-1:0]        same_opcode;
  logic [H-1:0]        held_equal;
  logic [H-1:0]        skid_equal;
  logic                head_skid_equal;
  logic [H-1:0]        skid_next;
  logic                port_path;
  logic [H-1:0]        held_next;
  logic [H-1:0]        live_next;
  logic [H-1:0]        merge_next;
  logic [H-1:0]        skid_equal_next;
  logic [H-1:0]        kept_equal;
  logic [H-1:0]        live_keep;
  logic [H-1:0]        held_keep;
  logic [H-1:0]        merge_keep;
  logic [4:0][H-1:0]   match_other;
  logic [4:0][H-1:0]   match_sel_entry;
  logic [4:0][H-1:0]   match_sel_head;
  logic [4:0][H-1:0]   match_result;
  logic [H-1:0][ADDR_W-1:0] entry_addr;
  logic [H-1:0]        equal_next;
  logic [2:0]          opcode_next [H];
  logic [2:0]          request_opcode_next;
  logic [H-1:0]        same_next;
  logic [H-1:0]        merge_select [LANES];
  logic [H-1:0]        fill_select [LANES];

  // stage M
  logic [H-1:0]        match;
  logic [H-1:0]        blocked;
  logic                hit;
  logic                hit_same;
  logic                busy_target;
  logic                forced;
  logic [H-1:0]        free;
  logic [H-1:0]        movable;
  logic [H-1:0]        lru;
  logic [H-1:0]        first_free;
  logic                any_free;
  logic [H-1:0]        merge_entry;
  logic [H-1:0]        conflict_entry;
  logic [H-1:0]        alloc_go;
  logic [H-1:0]        fill_go;
  logic [H-1:0]        touch;
  logic [H-1:0]        outgoing;
  logic [H-1:0]        flush_pick;
  logic                held;
  logic                flush_claim;
  logic [LANES-1:0]    flush_claim_lanes;
  logic                pick_waiting;
  logic                pick_due;
  logic [5:0]          pick_wait;

  // lane ALUs
  logic [DATA_W-1:0]   merged_data;
  logic [LANES-1:0]    merged_mask;

  // flushes
  logic [H-1:0]        expired;
  logic [H-1:0]        wants_flush;
  logic [H-1:0]        new_pick;
  logic [H-1:0]        pick_live;
  logic                lookup_flush;
  logic [H-1:0]        flush_next;
  logic [CAUSE_W-1:0]  flush_next_cause;
  logic [H-1:0]        takeover_candidate;
  logic [H-1:0]        takeover_pick;
  logic [H-1:0]        invalidate_pick;
  logic [H-1:0]        mark_hit;
  logic [ADDR_W-1:0]   displace_out_addr;
  logic [2:0]          displace_out_opcode;
  logic [LANES-1:0]    displace_out_mask;
  logic [DATA_W-1:0]   displace_out_data;

  logic [H-1:0]        data_load;
  logic [H-1:0]        addr_load;
  logic [H-1:0]        data_clk;
  logic [H-1:0]        addr_clk;

  // The match of the next request is made a cycle ahead, for the request on the port, in the skid
  // entry or held in stage M, against the entries as they will be after this cycle's updates, so
  // stage M starts from registers.
  // A request that moves from the port into stage M is matched against each entry that stays, and against
  // the head's own address for the entry that a miss allocates now; the port's late address enters only
  // in rcn_port_match, after every select has been formed.
  assign head_skid_equal = request_addr == skid_addr;
  assign port_path = head_load && !head_from_skid;

  for (genvar k = 0; k < H; k++) begin : g_ahead
    assign skid_next[k] = alloc_go[k] ? head_skid_equal : skid_equal[k];
    assign opcode_next[k] = (alloc_go[k] || conflict_entry[k]) ? request_opcode[2:0] : opcode[k];
    assign same_next[k] = opcode_next[k] == request_opcode_next;
    assign entry_addr[k] = addr[k];
  end

  assign request_opcode_next = !head_load ? request_opcode[2:0] : (head_from_skid ? skid_opcode : port_opcode);

  // the match from the head or the skid entry, and the qualifiers of each registered vector
  assign kept_equal = !head_load ? address_equal : (head_from_skid ? skid_next : '0);
  assign live_keep = valid_next & ~flush_next;
  assign held_keep = flushing_next | flush_next;
  assign merge_keep = valid_next & ~flush_next & same_next;

  // 0: address_equal, 1: live_equal, 2: held_equal, 3: merge selects, 4: skid_equal
  assign match_other[0] = kept_equal;
  assign match_other[1] = kept_equal & live_keep;
  assign match_other[2] = kept_equal & held_keep;
  assign match_other[3] = kept_equal & merge_keep;
  assign match_other[4] = skid_from_port ? '0 : skid_equal;
  assign match_sel_entry[0] = port_path ? ~alloc_go : '0;
  assign match_sel_entry[1] = port_path ? ~alloc_go & live_keep : '0;
  assign match_sel_entry[2] = port_path ? ~alloc_go & held_keep : '0;
  assign match_sel_entry[3] = port_path ? ~alloc_go & merge_keep : '0;
  assign match_sel_entry[4] = skid_from_port ? ~alloc_go : '0;
  assign match_sel_head[0] = port_path ? alloc_go : '0;
  assign match_sel_head[1] = port_path ? alloc_go & live_keep : '0;
  assign match_sel_head[2] = port_path ? alloc_go & held_keep : '0;
  assign match_sel_head[3] = port_path ? alloc_go & merge_keep : '0;
  assign match_sel_head[4] = skid_from_port ? alloc_go : '0;

  rcn_port_match u_port_match (
    .port_addr  (port_addr),
    .entry_addr (entry_addr),
    .head_addr  (request_addr),
    .other      (match_other),
    .sel_entry  (match_sel_entry),
    .sel_head   (match_sel_head),
    .result     (match_result)
  );

  assign equal_next = match_result[0];
  assign live_next = match_result[1];
  assign held_next = match_result[2];
  assign merge_next = match_result[3];
  assign skid_equal_next = match_result[4];

  // address of the entry that a miss would displace, compared with the port in the allocator
  always_comb begin
    alloc_addr = '0;
    for (int k = 0; k < H; k++) begin
      alloc_addr = alloc_addr | (addr[k] & {ADDR_W{alloc_entry[k]}});
    end
  end
  assign skid_displaced = |(alloc_entry & skid_equal);

  always_ff @(posedge clk) begin
    address_equal <= equal_next;
    live_equal <= live_next;
    held_equal <= held_next;
    same_opcode <= same_next;
    skid_equal <= skid_equal_next;
  end

  // match
  assign match = request_valid ? live_equal : '0;
  assign blocked = request_valid ? held_equal : '0;
  assign hit = |match;
  assign hit_same = |(match & same_opcode);
  assign busy_target = |(match & (lookup | fill_pending | pick));
  assign forced = fill_valid && fill_forced;

  // allocation: a free entry, else the least recently used one that can move
  for (genvar k = 0; k < H; k++) begin : g_alloc
    assign free[k] = !valid[k] && !flushing[k];
    assign mark_hit[k] = mark_valid && way_known[k] && (addr[k][SET_W-1:0] == mark_set);
    assign movable[k] = valid[k] && !flush_now[k] && !lookup[k] && !fill_pending[k] && !marked[k]
                      && !mark_hit[k] && !pick[k];
    always_comb begin
      lru[k] = movable[k];
      for (int j = 0; j < H; j++) begin
        if (j != k && movable[j] && !older[k][j]) begin
          lru[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    first_free = '0;
    for (int k = H - 1; k >= 0; k--) begin
      if (free[k]) begin
        first_free = '0;
        first_free[k] = 1'b1;
      end
    end
  end

  assign any_free = |free;
  assign entry_free = any_free;
  assign alloc_entry = any_free ? first_free : lru;

  // stage M decision
  assign held = hold || flush_claim;
  assign merge_go = hit_same && !forced && !held;
  assign conflict_go = hit && !hit_same && !busy_target && conflict_permit && !forced && !held;
  assign miss_go = request_valid && !hit && !(|blocked) && miss_permit && (|alloc_entry) && !forced && !held;
  assign request_take = merge_go || conflict_go || miss_go;

  assign merge_entry = merge_go ? match : '0;
  assign conflict_entry = conflict_go ? match : '0;
  assign alloc_go = miss_go ? alloc_entry : '0;
  assign fill_take = fill_valid && (forced || !hit_same || held);
  assign fill_go = fill_take ? fill_entry : '0;
  assign touch = merge_entry | conflict_entry | alloc_go;

  // Lane ALUs, shared by merges and fills. Each lane repeats the fill decision from its own copies of the
  // registered write select and of the valid, forced and hold bits, so no select of the operands fans out across all lanes. Operand A is taken
  // from the entry that a merge or a fill writes, the only cases in which the result is used.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic              lane_hit;
    logic              lane_fill;
    logic [H-1:0]      lane_select;
    logic [LANE_W-1:0] value_a;
    logic              mask_a;
    logic [2:0]        opcode_a;
    logic [LANE_W-1:0] value_b;
    logic              mask_b;
    logic [2:0]        operation;

    assign lane_hit = request_valid_lanes[lane] && (|merge_select[lane]);
    assign lane_fill = fill_valid_lanes[lane]
                    && (fill_forced_lanes[lane] || !lane_hit || hold_lanes[lane] || flush_claim_lanes[lane]);
    assign lane_select = lane_fill ? fill_select[lane] : merge_select[lane];

    always_comb begin
      value_a = '0;
      mask_a = 1'b0;
      opcode_a = '0;
      for (int k = 0; k < H; k++) begin
        value_a = value_a | (data[k][lane*LANE_W +: LANE_W] & {LANE_W{lane_select[k]}});
        mask_a = mask_a | (mask[k][lane] & lane_select[k]);
        opcode_a = opcode_a | (opcode[k] & {3{lane_select[k]}});
      end
    end

    assign value_b = lane_fill ? fill_data[lane*LANE_W +: LANE_W] : request_data[lane*LANE_W +: LANE_W];
    assign mask_b = lane_fill ? fill_mask[lane] : request_mask[lane];
    assign operation = lane_fill ? opcode_a : request_opcode[2:0];

    rcn_lane_alu u_alu (
      .opcode  (operation),
      .value_a (value_a),
      .value_b (value_b),
      .mask_a  (mask_a),
      .mask_b  (mask_b),
      .result  (merged_data[lane*LANE_W +: LANE_W])
    );

    assign merged_mask[lane] = mask_a | mask_b;
  end

  // Timeout and fence flushes are picked into a register and flushed from the entry's flops in the
  // cycle after the next one, unless a lookup flushes an entry in that cycle, so the stage M decision
  // reaches only the pick's register. The pick needs an unreserved flush-queue entry after this cycle's claims.
  for (genvar k = 0; k < H; k++) begin : g_flush
    assign expired[k] = (tick - last_tick[k]) > AGE_W'(timeout);
    assign wants_flush[k] = valid[k] && !flush_now[k] && !lookup[k] && !fill_pending[k] && !pick[k]
                         && (expired[k] || marked[k]);
  end

  always_comb begin
    new_pick = '0;
    for (int k = H - 1; k >= 0; k--) begin
      if (wants_flush[k] && !touch[k] && flush_permit) begin
        new_pick = '0;
        new_pick[k] = 1'b1;
      end
    end
  end

  // After 32 cycles in which entries wait for their picks, stage M is held until none waits, because a conflict
  // in every cycle takes every flush-queue entry that the egress frees. A waiting write-back holds stage M through
  // the same claim. A new pick is seen a cycle later, through the pick register, to keep the count off stage M's
  // decision paths.
  assign pick_waiting = |wants_flush;
  assign pick_due = pick_waiting && (pick_wait >= 6'(CLAIM_WAIT - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || !pick_waiting) begin
      pick_wait <= '0;
    end else if (pick_wait != 6'(CLAIM_WAIT)) begin
      pick_wait <= pick_wait + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_claim <= 1'b0;
    end else begin
      flush_claim <= pick_due || write_back_due;
    end
  end

  // copies of the claim, one for each lane ALU
  for (genvar lane = 0; lane < LANES; lane++) begin : g_claim_copy
    logic claim_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        claim_q <= 1'b0;
      end else begin
        claim_q <= pick_due || write_back_due;
      end
    end

    assign flush_claim_lanes[lane] = claim_q;
  end

  // a pick is dropped when stage M writes its entry before the flush, so a flush never carries data
  // that is younger than the timeout
  assign pick_live = pick & valid & ~flush_now & ~touch;
  assign pick_valid = |(pick & valid & ~flush_now);

  // when every way of the set is held, the lookup takes over the least recently used entry of the set,
  // leaving out the entry that stage M displaces in the same cycle
  for (genvar k = 0; k < H; k++) begin : g_takeover
    assign takeover_candidate[k] = valid[k] && way_known[k] && !flush_now[k] && !lookup[k] && !fill_pending[k]
                                && !alloc_go[k] && (addr[k][SET_W-1:0] == lookup_set);
    always_comb begin
      takeover_pick[k] = takeover_candidate[k];
      for (int j = 0; j < H; j++) begin
        if (j != k && takeover_candidate[j] && !older[k][j]) begin
          takeover_pick[k] = 1'b0;
        end
      end
    end
  end

  assign takeover_valid = |takeover_candidate;

  always_comb begin
    takeover_way = '0;
    for (int k = 0; k < H; k++) begin
      if (takeover_pick[k]) begin
        takeover_way = takeover_way | way[k];
      end
    end
  end

  // a lookup flushes the entry that it takes over, or its own entry when it found no way at all,
  // ahead of the pick, and either entry leaves without an invalidation
  assign lookup_flush = lookup_valid && (lookup_takeover || !lookup_keep);

  always_comb begin
    if (lookup_flush) begin
      flush_next = lookup_takeover ? takeover_pick : lookup_entry;
      flush_next_cause = CAUSE_EVICT;
    end else begin
      flush_next = pick_live;
      flush_next_cause = |(pick_live & marked) ? CAUSE_FENCE : CAUSE_TIMEOUT;
    end
  end

  always_comb begin
    invalidate_pick = '0;
    for (int k = H - 1; k >= 0; k--) begin
      if (flushing[k]) begin
        invalidate_pick = '0;
        invalidate_pick[k] = 1'b1;
      end
    end
  end

  // entry state
  assign valid_next = (valid & ~flush_now) | alloc_go;
  assign flushing_next = (flushing & ~(invalidate_grant ? invalidate_pick : '0))
                       | (flush_now & way_known & {H{!flush_now_release}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      flushing <= '0;
      lookup <= '0;
      way_known <= '0;
      fill_pending <= '0;
      marked <= '0;
      flush_now <= '0;
      flush_now_cause <= CAUSE_EVICT;
      flush_now_release <= 1'b0;
      pick <= '0;
      for (int k = 0; k < H; k++) begin
        older[k] <= '0;
      end
    end else begin
      valid <= valid_next;
      flushing <= flushing_next;
      flush_now <= flush_next;
      flush_now_cause <= flush_next_cause;
      flush_now_release <= lookup_flush;
      if (!(|pick_live) || !lookup_flush) begin
        pick <= new_pick;
      end
      for (int k = 0; k < H; k++) begin
        if (alloc_go[k]) begin
          lookup[k] <= 1'b1;
          way_known[k] <= 1'b0;
          fill_pending[k] <= 1'b0;
          marked[k] <= 1'b0;
        end else begin
          if (flush_now[k]) begin
            marked[k] <= 1'b0;
          end else if (valid[k] && mark_hit[k]) begin
            marked[k] <= 1'b1;
          end
          if (lookup_valid && lookup_entry[k]) begin
            way_known[k] <= lookup_keep;
            fill_pending[k] <= lookup_fill;
          end else if (fill_go[k]) begin
            fill_pending[k] <= 1'b0;
          end
          if (finish_valid && finish_entry[k]) begin
            lookup[k] <= 1'b0;
          end
        end
        if (touch[k]) begin
          for (int j = 0; j < H; j++) begin
            older[k][j] <= 1'b0;
            if (j != k) begin
              older[j][k] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Entry contents are clocked only when written, so the late decisions of stage M drive only the clock
  // gates. The choice between the lane ALUs and the request is registered a cycle ahead, once per lane, so
  // that each copy drives one lane of every entry. Whenever an entry is written, a merge into it or its fill
  // selects the ALUs, and a miss or a conflict never coincides with a fill of that entry.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [H-1:0] merge_q;
    logic [H-1:0] fill_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        merge_q <= '0;
        fill_q <= '0;
      end else begin
        merge_q <= merge_next;
        fill_q <= fill_select_next;
      end
    end

    assign merge_select[lane] = merge_q;
    assign fill_select[lane] = fill_q;
  end

  for (genvar k = 0; k < H; k++) begin : g_entry
    assign data_load[k] = alloc_go[k] || conflict_entry[k] || merge_entry[k] || fill_go[k];
    assign addr_load[k] = alloc_go[k] || conflict_entry[k];

    rcn_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load[k]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[k])
    );

    rcn_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (addr_load[k]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk[k])
    );

    logic [DATA_W-1:0] data_q;
    logic [LANES-1:0]  mask_q;
    logic [ADDR_W-1:0] addr_q;
    logic [2:0]        opcode_q;

    always_ff @(posedge data_clk[k]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (merge_select[lane][k] || fill_select[lane][k]) begin
          data_q[lane*LANE_W +: LANE_W] <= merged_data[lane*LANE_W +: LANE_W];
          mask_q[lane] <= merged_mask[lane];
        end else begin
          data_q[lane*LANE_W +: LANE_W] <= request_data[lane*LANE_W +: LANE_W];
          mask_q[lane] <= request_mask[lane];
        end
      end
    end

    always_ff @(posedge addr_clk[k]) begin
      addr_q <= request_addr;
      opcode_q <= request_opcode[2:0];
    end

    assign data[k] = data_q;
    assign mask[k] = mask_q;
    assign addr[k] = addr_q;
    assign opcode[k] = opcode_q;

    always_ff @(posedge clk) begin
      if (touch[k]) begin
        last_tick[k] <= tick;
      end
      if (lookup_valid && lookup_entry[k]) begin
        way[k] <= lookup_way;
      end
    end
  end

  // A hit reads its own entry out for a conflict, a miss the entry it displaces, both chosen from
  // registers. The second read port serves the flush of this cycle, which is a picked entry or else a
  // conflict, so its select leaves out the allocation choice.
  assign displace_valid = miss_go && !any_free;
  assign outgoing = hit ? match : alloc_entry;
  assign flush_pick = flush_now_valid ? flush_now : match;

  always_comb begin
    displace_out_addr = '0;
    displace_out_opcode = '0;
    displace_out_mask = '0;
    displace_out_data = '0;
    displace_way = '0;
    displace_age = '0;
    flush_addr = '0;
    flush_opcode = '0;
    flush_mask = '0;
    flush_data = '0;
    for (int k = 0; k < H; k++) begin
      if (outgoing[k]) begin
        displace_out_addr = displace_out_addr | addr[k];
        displace_out_opcode = displace_out_opcode | opcode[k];
        displace_out_mask = displace_out_mask | mask[k];
        displace_out_data = displace_out_data | data[k];
        displace_way = displace_way | way[k];
        displace_age = displace_age | last_tick[k];
      end
      if (flush_pick[k]) begin
        flush_addr = flush_addr | addr[k];
        flush_opcode = flush_opcode | opcode[k];
        flush_mask = flush_mask | mask[k];
        flush_data = flush_data | data[k];
      end
    end
  end

  assign displace_addr = displace_out_addr;
  assign displace_opcode = displace_out_opcode;
  assign displace_mask = displace_out_mask;
  assign displace_data = displace_out_data;

  assign flush_now_valid = |flush_now;
  assign flush_valid = flush_now_valid || conflict_go;
  assign flush_cause = flush_now_valid ? flush_now_cause : CAUSE_EVICT;

  assign invalidate_valid = |flushing;
  always_comb begin
    invalidate_set = '0;
    invalidate_way = '0;
    for (int k = 0; k < H; k++) begin
      if (invalidate_pick[k]) begin
        invalidate_set = invalidate_set | addr[k][SET_W-1:0];
        invalidate_way = invalidate_way | way[k];
      end
    end
  end

  // status for the held ways and interlocks
  for (genvar k = 0; k < H; k++) begin : g_status
    assign entry_holds[k] = (valid[k] || flushing[k]) && way_known[k];
    assign entry_set[k*SET_W +: SET_W] = addr[k][SET_W-1:0];
    assign entry_way[k*2 +: 2] = way[k];
  end

  assign entry_flushing = flushing | flush_now;

endmodule
