module rcn_allocator
  import rcn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [AGE_W-1:0]              tick,

  // stage M
  input  logic                          request_marked,
  input  logic [ADDR_W-1:0]             request_addr,
  input  logic [ADDR_W-1:0]             port_addr,
  input  logic                          head_load,
  input  logic                          head_from_skid,
  input  logic                          skid_from_port,
  input  logic [ADDR_W-1:0]             alloc_addr,
  input  logic                          skid_displaced,
  input  logic [2:0]                    request_opcode,
  input  logic                          miss_go,
  input  logic                          conflict_go,
  input  logic [HOT_ENTRIES-1:0]        alloc_entry,
  input  logic                          entry_free,
  output logic                          miss_permit,
  output logic                          conflict_permit,
  output logic                          flush_permit,
  output logic                          write_back_due,

  // hot table state
  input  logic [HOT_ENTRIES-1:0]        entry_holds,
  input  logic [HOT_ENTRIES-1:0]        entry_flushing,
  input  logic [HOT_ENTRIES*SET_W-1:0]  entry_set,
  input  logic [HOT_ENTRIES*2-1:0]      entry_way,
  input  logic                          timeout_pick,
  input  logic                          hot_flush_now,

  // displaced entries
  input  logic                          displace_valid,
  input  logic [ADDR_W-1:0]             displace_addr,
  input  logic [2:0]                    displace_opcode,
  input  logic [LANES-1:0]              displace_mask,
  input  logic [DATA_W-1:0]             displace_data,
  input  logic [1:0]                    displace_way,
  input  logic [AGE_W-1:0]              displace_age,

  // fills
  output logic                          fill_valid,
  output logic                          fill_forced,
  output logic [LANES-1:0]              fill_valid_lanes,
  output logic [LANES-1:0]              fill_forced_lanes,
  output logic [HOT_ENTRIES-1:0]        fill_entry,
  output logic [LANES-1:0]              fill_mask,
  output logic [DATA_W-1:0]             fill_data,
  output logic [HOT_ENTRIES-1:0]        fill_select_next,
  input  logic                          fill_take,

  // lookup results
  output logic                          lookup_valid,
  output logic [HOT_ENTRIES-1:0]        lookup_entry,
  output logic                          lookup_keep,
  output logic [1:0]                    lookup_way,
  output logic                          lookup_fill,
  output logic                          lookup_takeover,
  output logic [SET_W-1:0]              lookup_set,
  input  logic                          takeover_valid,
  input  logic [1:0]                    takeover_way,
  output logic                          finish_valid,
  output logic [HOT_ENTRIES-1:0]        finish_entry,
  output logic                          marked_in_flight,

  // fence sweep position
  input  logic                          fence_open,
  input  logic [SET_W:0]                fence_progress,

  // flushes from stage F
  output logic                          flush_valid,
  output logic [ADDR_W-1:0]             flush_addr,
  output logic [2:0]                    flush_opcode,
  output logic [LANES-1:0]              flush_mask,
  output logic [DATA_W-1:0]             flush_data,
  output logic [CAUSE_W-1:0]            flush_cause,
  input  logic [3:0]                    flush_queued,

  // sweeper
  input  logic                          sweep_read_want,
  input  logic                          sweep_bank_want,
  input  logic [SET_W-1:0]              sweep_set,
  input  logic [1:0]                    sweep_bank_way,
  input  logic                          sweep_claim,
  input  logic                          sweep_data_valid,
  input  logic                          sweep_write_valid,
  input  logic [SET_W-1:0]              sweep_write_set,
  input  logic [WAYS-1:0]               sweep_write_ways,
  input  logic                          sweep_eval_valid,
  input  logic [SET_W-1:0]              sweep_eval_set,
  input  logic                          sweep_eval_fence,
  input  logic                          sweep_busy,
  input  logic [SET_W-1:0]              sweep_busy_set,
  input  logic [WAYS-1:0]               sweep_pending,
  output logic [WAYS-1:0]               sweep_steal,
  output logic                          sweep_read_go,
  output logic                          sweep_bank_go,
  output logic [WAYS-1:0]               held_ways,
  output logic                          sweep_set_interlocked,
  output logic                          busy_set_flushing,
  output logic                          busy_set_held,
  output logic                          eval_set_held,
  output logic                          sweep_bank_room,

  // hot-entry invalidations
  input  logic                          invalidate_valid,
  input  logic [SET_W-1:0]              invalidate_set,
  input  logic [1:0]                    invalidate_way,
  output logic                          invalidate_grant,

  // macros
  output logic                          tag_read_enable,
  output logic [SET_W-1:0]              tag_read_set,
  input  logic [WAYS*WAY_ENTRY_W-1:0]   tag_ways,
  output logic                          tag_write_enable,
  output logic [SET_W-1:0]              tag_write_set,
  output logic [WAYS-1:0]               tag_write_ways,
  output logic [WAY_ENTRY_W-1:0]        tag_write_entry,
  output logic [WAYS-1:0]               bank_enable,
  output logic [WAYS-1:0]               bank_write,
  output logic [WAYS*SET_W-1:0]         bank_addr,
  output logic [DATA_W-1:0]             bank_write_data,
  input  logic [WAYS*DATA_W-1:0]        bank_read_data
);

  localparam int H = HOT_ENTRIES;
  localparam int FILL_DEPTH = HOT_ENTRIES;
  localparam int FLUSH_DEPTH = 4;
  localparam int FILL_WAIT = 32;
  localparam int CLAIM_WAIT = 32;

  typedef enum logic [1:0] {
    ACT_NONE,
    ACT_FILL,
    ACT_FLUSH_BANK,
    ACT_FLUSH_WB
  } action_t;

  // write-back slots
  logic [H-1:0]         wb_valid;
  logic [ADDR_W-1:0]    wb_addr [H];
  logic [2:0]           wb_opcode [H];
  logic [LANES-1:0]     wb_mask [H];
  logic [DATA_W-1:0]    wb_data [H];
  logic [1:0]           wb_way [H];
  logic [AGE_W-1:0]     wb_age [H];
  logic [H-1:0]         wb_push;
  logic [H-1:0]         wb_blocked;
  logic [H-1:0]         wb_pick;
  logic [H-1:0]         wb_ready;
  logic [H-1:0]         wb_leave;
  logic [H-1:0]         wb_stay;
  logic [H-1:0]         wb_watch;
  logic [H-1:0]         wb_watch_next;
  logic                 wb_watch_stays;
  logic [5:0]           wb_wait;
  logic                 wb_go;
  logic [H-1:0]         wb_done;
  logic [H-1:0]         wb_slot_clk;
  logic                 wb_full;
  logic [H-1:0]         wb_sector_hit;
  logic [H-1:0]         head_wb_equal;
  logic [H-1:0]         skid_wb_equal;
  logic [H-1:0]         port_wb_next;
  logic [H-1:0]         skid_wb_next;
  logic [ADDR_W-1:0]    wb_out_addr;
  logic [2:0]           wb_out_opcode;
  logic [LANES-1:0]     wb_out_mask;
  logic [DATA_W-1:0]    wb_out_data;
  logic [1:0]           wb_out_way;
  logic [SET_W-1:0]     wb_out_addr_set;
  logic [AGE_W-1:0]     wb_out_age;

  // fill queue
  logic [FILL_DEPTH-1:0] fq_valid;
  logic [DATA_W-1:0]     fq_data [FILL_DEPTH];
  logic [LANES-1:0]      fq_mask [FILL_DEPTH];
  logic [H-1:0]          fq_entry [FILL_DEPTH];
  logic [5:0]            fq_wait;
  logic                  fq_push;
  logic                  fq_pop;
  logic [FILL_DEPTH-1:0] fq_load;
  logic [FILL_DEPTH-1:0] fq_clk;
  logic [FILL_DEPTH-1:0] fq_take_new;
  logic [FILL_DEPTH-1:0] fq_valid_next;
  logic [H-1:0]          fq_head_next;

  // stage L
  logic                 l_valid;
  logic                 l_marked;
  logic [ADDR_W-1:0]    l_addr;
  logic [2:0]           l_opcode;
  logic [H-1:0]         l_entry;
  logic [SET_W-1:0]     l_set;
  logic [TAG_W-1:0]     way_tag [WAYS];
  logic [2:0]           way_opcode [WAYS];
  logic [LANES-1:0]     way_mask [WAYS];
  logic [AGE_W-1:0]     way_age [WAYS];
  logic [WAYS-1:0]      way_wrapped;
  logic [WAYS-1:0]      way_valid;
  logic [WAYS-1:0]      tag_hit;
  logic [WAYS-1:0]      way_invalid;
  logic [WAYS-1:0]      way_candidate;
  logic [WAYS-1:0]      sweep_held;
  logic [WAYS-1:0]      way_oldest;
  logic [H-1:0]         convert;
  logic [H-1:0]         convert_pick;
  logic                 l_hit;
  logic                 l_hit_same;
  logic                 l_unswept;
  logic [1:0]           hit_way;
  logic [1:0]           invalid_way;
  logic [1:0]           oldest_way;
  logic [1:0]           convert_way;
  logic [H-1:0]         convert_slot;
  logic [1:0]           chosen_way;
  action_t              l_action;
  logic [CAUSE_W-1:0]   l_cause;
  logic                 l_clk;

  // stage F
  logic                 f_valid;
  logic                 f_marked;
  logic                 f_self;
  action_t              f_action;
  logic [H-1:0]         f_entry;
  logic [H-1:0]         f_slot;
  logic [SET_W-1:0]     f_set;
  logic [ADDR_W-1:0]    f_addr;
  logic [2:0]           f_opcode;
  logic [LANES-1:0]     f_mask;
  logic [DATA_W-1:0]    f_data;
  logic                 l_bank_read;
  logic [CAUSE_W-1:0]   f_cause;

  // reservations
  logic [2:0]           flush_claims;
  logic                 flush_room;
  logic                 fill_room;
  logic                 port_busy;
  logic                 port_extra;

  logic [SET_W-1:0]     head_set;
  logic                 set_interlock;
  logic [H-1:0]         pending_invalidate;
  logic                 tag_port_sweep;

  assign head_set = request_addr[SET_W-1:0];

  // reservations: one per miss in L and F, and a flush from a hot entry or the sweeper in this cycle,
  // checked against the queues' valid bits, which fill from the bottom
  assign port_busy = hot_flush_now || sweep_data_valid;
  assign port_extra = (hot_flush_now && !(f_valid && f_self)) || sweep_data_valid;
  assign flush_claims = 3'(l_valid) + 3'(f_valid) + 3'(port_extra) + 3'(timeout_pick);
  assign flush_room = fits(8'(flush_queued), FLUSH_DEPTH, flush_claims);
  assign conflict_permit = flush_room && !port_busy;
  assign sweep_bank_room = fits(8'(flush_queued), FLUSH_DEPTH, flush_claims + 3'd1);
  assign flush_permit = fits(8'(flush_queued), FLUSH_DEPTH,
                             flush_claims + 3'(miss_go) + 3'(conflict_go) + 3'(sweep_bank_go));

  // a fill that merges in this cycle counts as free, and a miss always lets it merge
  assign fill_room = fits(8'(fq_valid >> 1), FILL_DEPTH, 3'(l_valid) + 3'(f_valid && f_action == ACT_FILL));

  // true when a queue with these valid bits, filled from the bottom, takes one more entry beyond the claims
  function automatic logic fits(input logic [7:0] queued, input int depth, input logic [2:0] claims);
    fits = int'(claims) < depth;
    for (int i = 0; i < depth; i++) begin
      if (queued[i] && (i + int'(claims) >= depth - 1)) begin
        fits = 1'b0;
      end
    end
  endfunction

  // set interlocks of a miss
  for (genvar k = 0; k < H; k++) begin : g_pending
    assign pending_invalidate[k] = entry_flushing[k] && entry_holds[k]
                                && (entry_set[k*SET_W +: SET_W] == head_set);
  end

  // the write-back sector compare is made a cycle ahead, like the hot-entry compare
  for (genvar j = 0; j < H; j++) begin : g_sector
    assign port_wb_next[j] = wb_push[j] ? (alloc_addr == port_addr) : (wb_addr[j] == port_addr);
    assign skid_wb_next[j] = wb_push[j] ? skid_displaced : skid_wb_equal[j];
    assign wb_sector_hit[j] = wb_valid[j] && head_wb_equal[j];
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_wb_equal <= head_from_skid ? skid_wb_next : port_wb_next;
    end
    if (skid_from_port) begin
      skid_wb_equal <= port_wb_next;
    end
  end

  assign set_interlock = (|pending_invalidate)
                      || (sweep_eval_valid && sweep_eval_fence && sweep_eval_set == head_set)
                      || (sweep_busy && sweep_busy_set == head_set);
  assign miss_permit = flush_room && fill_room && (entry_free || !wb_full) && !set_interlock && !(|wb_sector_hit);


  // interlocks seen by the sweeper
  always_comb begin
    sweep_set_interlocked = (l_valid && l_set == sweep_set) || (f_valid && f_set == sweep_set);
    busy_set_flushing = 1'b0;
    busy_set_held = 1'b0;
    eval_set_held = 1'b0;
    for (int j = 0; j < H; j++) begin
      if (wb_valid[j] && wb_addr[j][SET_W-1:0] == sweep_set) begin
        sweep_set_interlocked = 1'b1;
      end
    end
    for (int k = 0; k < H; k++) begin
      if (entry_holds[k] && entry_set[k*SET_W +: SET_W] == sweep_set) begin
        if (entry_flushing[k]) begin
          sweep_set_interlocked = 1'b1;
        end
      end
      if (entry_holds[k] && entry_set[k*SET_W +: SET_W] == sweep_eval_set) begin
        eval_set_held = 1'b1;
      end
      if (entry_holds[k] && entry_set[k*SET_W +: SET_W] == sweep_busy_set) begin
        busy_set_held = 1'b1;
        if (entry_flushing[k]) begin
          busy_set_flushing = 1'b1;
        end
      end
    end
  end

  // held ways of the set under lookup
  assign l_set = l_addr[SET_W-1:0];
  assign lookup_set = l_valid ? l_set : sweep_eval_set;

  always_comb begin
    held_ways = '0;
    for (int k = 0; k < H; k++) begin
      if (entry_holds[k] && entry_set[k*SET_W +: SET_W] == lookup_set) begin
        held_ways[entry_way[k*2 +: 2]] = 1'b1;
      end
    end
    for (int j = 0; j < H; j++) begin
      if (wb_valid[j] && wb_addr[j][SET_W-1:0] == lookup_set) begin
        held_ways[wb_way[j]] = 1'b1;
      end
    end
  end

  // A miss may read a set in the cycle in which the timeout sweep evaluates it. The ways that the sweep then
  // chose are left out of this miss's victim choice, and a tag hit takes its way back from the sweep.
  assign sweep_held = (sweep_busy && sweep_busy_set == l_set) ? sweep_pending : '0;
  assign sweep_steal = (l_valid && l_hit) ? (sweep_held & (WAYS'(1) << hit_way)) : '0;

  // stage L: tag compare and way choice
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign {way_tag[w], way_opcode[w], way_mask[w], way_age[w]} = tag_ways[w*WAY_ENTRY_W +: WAY_ENTRY_W];
    assign way_valid[w] = |way_mask[w];
    assign way_wrapped[w] = way_age[w] > tick;
    assign tag_hit[w] = way_valid[w] && !held_ways[w] && (way_tag[w] == l_addr[ADDR_W-1:SET_W]);
    assign way_invalid[w] = !way_valid[w] && !held_ways[w];
    assign way_candidate[w] = way_valid[w] && !held_ways[w] && !sweep_held[w];
  end

  // Ages are ordered by the ticks elapsed since them, modulo 256. An age above the tick counter has
  // wrapped and is older than every age that has not, so two compares in parallel replace the subtraction
  // from the tick counter behind the tag macro.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_oldest[w] = way_candidate[w];
      for (int v = 0; v < WAYS; v++) begin
        if (v < w && way_candidate[v]
            && ((way_wrapped[v] != way_wrapped[w]) ? way_wrapped[v] : (way_age[v] <= way_age[w]))) begin
          way_oldest[w] = 1'b0;
        end
        if (v > w && way_candidate[v]
            && ((way_wrapped[v] != way_wrapped[w]) ? way_wrapped[v] : (way_age[v] < way_age[w]))) begin
          way_oldest[w] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    hit_way = '0;
    invalid_way = '0;
    oldest_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (tag_hit[w]) begin
        hit_way = 2'(w);
      end
      if (way_invalid[w]) begin
        invalid_way = 2'(w);
      end
      if (way_oldest[w]) begin
        oldest_way = 2'(w);
      end
    end
  end

  // a queued write-back of the set can give up its way, its data is flushed instead
  for (genvar j = 0; j < H; j++) begin : g_convert
    assign convert[j] = wb_valid[j] && (wb_addr[j][SET_W-1:0] == l_set)
                     && !(f_valid && f_action == ACT_FLUSH_WB && f_slot[j]);
  end

  always_comb begin
    convert_pick = '0;
    for (int j = H - 1; j >= 0; j--) begin
      if (convert[j]) begin
        convert_pick = '0;
        convert_pick[j] = 1'b1;
      end
    end
    if (|(wb_watch & convert)) begin
      convert_pick = wb_watch;
    end
  end

  always_comb begin
    convert_way = '0;
    for (int j = 0; j < H; j++) begin
      if (convert_pick[j]) begin
        convert_way = convert_way | wb_way[j];
      end
    end
  end

  assign l_hit = |tag_hit;
  assign l_hit_same = way_opcode[hit_way] == l_opcode;
  assign l_unswept = fence_open && ({1'b0, l_set} >= fence_progress);

  always_comb begin
    lookup_keep = 1'b1;
    lookup_takeover = 1'b0;
    chosen_way = hit_way;
    convert_slot = '0;
    l_action = ACT_NONE;
    l_cause = CAUSE_EVICT;
    if (l_hit) begin
      if (l_hit_same && !l_unswept) begin
        l_action = ACT_FILL;
      end else begin
        l_action = ACT_FLUSH_BANK;
        l_cause = l_hit_same ? CAUSE_FENCE : CAUSE_EVICT;
      end
    end else if (|way_invalid) begin
      chosen_way = invalid_way;
    end else if (|way_candidate) begin
      chosen_way = oldest_way;
      l_action = ACT_FLUSH_BANK;
    end else if (|convert) begin
      chosen_way = convert_way;
      convert_slot = convert_pick;
      l_action = ACT_FLUSH_WB;
    end else if (takeover_valid) begin
      chosen_way = takeover_way;
      lookup_takeover = 1'b1;
    end else begin
      lookup_keep = 1'b0;
    end
  end

  assign lookup_valid = l_valid;
  assign lookup_entry = l_entry;
  assign lookup_way = chosen_way;
  assign lookup_fill = l_action == ACT_FILL;

  // pipeline registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
      l_marked <= 1'b0;
      f_valid <= 1'b0;
      f_marked <= 1'b0;
      f_action <= ACT_NONE;
      f_self <= 1'b0;
    end else begin
      l_valid <= miss_go;
      l_marked <= miss_go && request_marked;
      f_valid <= l_valid;
      f_marked <= l_marked;
      f_action <= l_valid ? l_action : ACT_NONE;
      f_self <= l_valid && (!lookup_keep || lookup_takeover);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_go) begin
      l_addr <= request_addr;
      l_opcode <= request_opcode;
      l_entry <= alloc_entry;
    end
    if (l_valid) begin
      f_entry <= l_entry;
      f_slot <= convert_slot;
      f_set <= l_set;
      f_cause <= l_cause;
    end
  end

  // The bank of the chosen way alone is read in stage L, once the way is known, and its data is taken
  // from the macro in stage F, so the miss reads one bank instead of four and no 256-bit way select
  // follows the tag compare.
  assign l_bank_read = l_valid && (l_action == ACT_FILL || l_action == ACT_FLUSH_BANK);

  // the way's tag fields are clocked only for a lookup
  rcn_clock_gate u_l_gate (
    .clk         (clk),
    .enable      (l_valid),
    .test_enable (scan_en),
    .gated_clk   (l_clk)
  );

  always_ff @(posedge l_clk) begin
    f_addr <= {way_tag[chosen_way], l_set};
    f_opcode <= way_opcode[chosen_way];
    f_mask <= way_mask[chosen_way];
  end

  // the way select of the bank data is registered once per lane, each copy beside its lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_f_lane
    logic [1:0] way_q;

    (* keep *) always_ff @(posedge l_clk) begin
      way_q <= chosen_way;
    end

    assign f_data[lane*LANE_W +: LANE_W] = bank_read_data[way_q*DATA_W + lane*LANE_W +: LANE_W];
  end

  // stage F
  assign finish_valid = f_valid;
  assign finish_entry = f_entry;
  assign marked_in_flight = l_marked || f_marked;

  always_comb begin
    wb_out_addr = '0;
    wb_out_opcode = '0;
    wb_out_mask = '0;
    wb_out_data = '0;
    for (int j = 0; j < H; j++) begin
      if (f_slot[j]) begin
        wb_out_addr = wb_out_addr | wb_addr[j];
        wb_out_opcode = wb_out_opcode | wb_opcode[j];
        wb_out_mask = wb_out_mask | wb_mask[j];
        wb_out_data = wb_out_data | wb_data[j];
      end
    end
  end

  assign flush_valid = f_valid && (f_action == ACT_FLUSH_BANK || f_action == ACT_FLUSH_WB);
  assign flush_addr = (f_action == ACT_FLUSH_WB) ? wb_out_addr : f_addr;
  assign flush_opcode = (f_action == ACT_FLUSH_WB) ? wb_out_opcode : f_opcode;
  assign flush_mask = (f_action == ACT_FLUSH_WB) ? wb_out_mask : f_mask;
  assign flush_data = (f_action == ACT_FLUSH_WB) ? wb_out_data : f_data;
  assign flush_cause = f_cause;

  // fill queue, head first
  assign fq_push = f_valid && f_action == ACT_FILL;
  assign fq_pop = fill_take;

  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_fill
    if (i == 0) begin : g_first
      assign fq_take_new[i] = fq_push && (fq_pop ? !fq_valid[1] : !fq_valid[0]);
    end else if (i < FILL_DEPTH - 1) begin : g_middle
      assign fq_take_new[i] = fq_push && (fq_pop ? (!fq_valid[i+1] && fq_valid[i]) : (!fq_valid[i] && fq_valid[i-1]));
    end else begin : g_top
      assign fq_take_new[i] = fq_push && (fq_pop ? fq_valid[i] : (!fq_valid[i] && fq_valid[i-1]));
    end
    if (i < FILL_DEPTH - 1) begin : g_inner
      assign fq_load[i] = fq_take_new[i] || (fq_pop && fq_valid[i+1]);
    end else begin : g_last
      assign fq_load[i] = fq_take_new[i];
    end

    rcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (fq_load[i]),
      .test_enable (scan_en),
      .gated_clk   (fq_clk[i])
    );

    logic [DATA_W-1:0] data_q;
    logic [LANES-1:0]  mask_q;
    logic [H-1:0]      entry_q;

    if (i < FILL_DEPTH - 1) begin : g_inner_data
      always_ff @(posedge fq_clk[i]) begin
        if (fq_take_new[i]) begin
          data_q <= f_data;
          mask_q <= f_mask;
          entry_q <= f_entry;
        end else begin
          data_q <= fq_data[i+1];
          mask_q <= fq_mask[i+1];
          entry_q <= fq_entry[i+1];
        end
      end
    end else begin : g_last_data
      always_ff @(posedge fq_clk[i]) begin
        data_q <= f_data;
        mask_q <= f_mask;
        entry_q <= f_entry;
      end
    end

    assign fq_data[i] = data_q;
    assign fq_mask[i] = mask_q;
    assign fq_entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_valid <= '0;
      fq_wait <= '0;
      fill_forced <= 1'b0;
    end else begin
      fq_valid <= fq_valid_next;
      if (fq_pop || !fq_valid[0]) begin
        fq_wait <= '0;
        fill_forced <= 1'b0;
      end else if (fq_wait != 6'(FILL_WAIT)) begin
        fq_wait <= fq_wait + 6'd1;
        fill_forced <= fq_wait == 6'(FILL_WAIT - 1);
      end
    end
  end

  assign fq_valid_next = fq_take_new | (fq_pop ? {1'b0, fq_valid[FILL_DEPTH-1:1]} : fq_valid);

  // the head's entry after this cycle, for the registered write select of the hot entries
  always_comb begin
    if (!fq_load[0]) begin
      fq_head_next = fq_entry[0];
    end else if (fq_take_new[0]) begin
      fq_head_next = f_entry;
    end else begin
      fq_head_next = fq_entry[1];
    end
  end

  assign fill_select_next = fq_valid_next[0] ? fq_head_next : '0;

  // copies of the head's valid and forced bits, one for each lane ALU
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fill_copy
    logic valid_q;
    logic forced_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        forced_q <= 1'b0;
      end else begin
        valid_q <= fq_valid_next[0];
        if (fq_pop || !fq_valid[0]) begin
          forced_q <= 1'b0;
        end else if (fq_wait != 6'(FILL_WAIT)) begin
          forced_q <= fq_wait == 6'(FILL_WAIT - 1);
        end
      end
    end

    assign fill_valid_lanes[lane] = valid_q;
    assign fill_forced_lanes[lane] = forced_q;
  end

  assign fill_valid = fq_valid[0];
  assign fill_entry = fq_entry[0];
  assign fill_mask = fq_mask[0];
  assign fill_data = fq_data[0];

  // write-back slots
  assign wb_full = &wb_valid;

  always_comb begin
    wb_push = '0;
    for (int j = H - 1; j >= 0; j--) begin
      if (!wb_valid[j] && displace_valid) begin
        wb_push = '0;
        wb_push[j] = 1'b1;
      end
    end
  end

  for (genvar j = 0; j < H; j++) begin : g_wb
    assign wb_blocked[j] = (l_valid && wb_addr[j][SET_W-1:0] == l_set)
                        || (f_valid && f_action == ACT_FLUSH_WB && f_slot[j])
                        || (sweep_busy && wb_addr[j][SET_W-1:0] == sweep_busy_set)
                        || (sweep_claim && sweep_bank_want && wb_way[j] == sweep_bank_way);

    rcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (wb_push[j]),
      .test_enable (scan_en),
      .gated_clk   (wb_slot_clk[j])
    );

    logic [ADDR_W-1:0] addr_q;
    logic [2:0]        opcode_q;
    logic [LANES-1:0]  mask_q;
    logic [DATA_W-1:0] data_q;
    logic [1:0]        way_q;
    logic [AGE_W-1:0]  age_q;

    always_ff @(posedge wb_slot_clk[j]) begin
      addr_q <= displace_addr;
      opcode_q <= displace_opcode;
      mask_q <= displace_mask;
      data_q <= displace_data;
      way_q <= displace_way;
      age_q <= displace_age;
    end

    assign wb_addr[j] = addr_q;
    assign wb_opcode[j] = opcode_q;
    assign wb_mask[j] = mask_q;
    assign wb_data[j] = data_q;
    assign wb_way[j] = way_q;
    assign wb_age[j] = age_q;
  end

  // the watched slot first, else the lowest ready one
  assign wb_ready = wb_valid & ~wb_blocked;

  always_comb begin
    wb_pick = '0;
    for (int j = H - 1; j >= 0; j--) begin
      if (wb_ready[j]) begin
        wb_pick = '0;
        wb_pick[j] = 1'b1;
      end
    end
    if (|(wb_watch & wb_ready)) begin
      wb_pick = wb_watch;
    end
  end

  always_comb begin
    wb_out_way = '0;
    wb_out_age = '0;
    bank_write_data = '0;
    tag_write_entry = '0;
    for (int j = 0; j < H; j++) begin
      if (wb_pick[j]) begin
        wb_out_way = wb_out_way | wb_way[j];
        wb_out_age = wb_out_age | wb_age[j];
        bank_write_data = bank_write_data | wb_data[j];
        tag_write_entry = tag_write_entry | {wb_addr[j][ADDR_W-1:SET_W], wb_opcode[j], wb_mask[j], wb_age[j]};
      end
    end
    if (tag_port_sweep || invalidate_valid) begin
      tag_write_entry = '0;
    end
  end

  // tag write port: sweeper, then invalidations, then write-backs
  assign tag_port_sweep = sweep_write_valid;
  assign invalidate_grant = invalidate_valid && !tag_port_sweep;
  assign wb_go = (|wb_pick) && !miss_go && !l_valid && !tag_port_sweep && !invalidate_valid;
  assign wb_done = wb_go ? wb_pick : '0;

  // Slots leave in turn. One slot at a time is watched, and goes first when it can be written back or taken over
  // by a miss to its set. Once it has left, the next valid slot above it is watched. After the watched slot has
  // waited 32 cycles, stage M is held until it leaves, because misses in every other cycle leave no cycle for a
  // write-back. The watch and its count read only registered state, a cycle behind, to keep them off stage M's
  // decision paths.
  assign wb_leave = wb_done | ((f_valid && f_action == ACT_FLUSH_WB) ? f_slot : '0);
  assign wb_stay = wb_valid & ~wb_leave;
  assign wb_watch_stays = |(wb_watch & wb_valid);
  assign write_back_due = wb_watch_stays && (wb_wait >= 6'(CLAIM_WAIT - 1));

  always_comb begin
    wb_watch_next = '0;
    for (int j = H - 1; j >= 0; j--) begin
      if (wb_valid[j]) begin
        wb_watch_next = '0;
        wb_watch_next[j] = 1'b1;
      end
    end
    for (int j = H - 1; j >= 0; j--) begin
      for (int i = 0; i < j; i++) begin
        if (wb_valid[j] && wb_watch[i]) begin
          wb_watch_next = '0;
          wb_watch_next[j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_watch <= '0;
      wb_wait <= '0;
    end else if (!wb_watch_stays) begin
      wb_watch <= wb_watch_next;
      wb_wait <= '0;
    end else if (wb_wait != 6'(CLAIM_WAIT)) begin
      wb_wait <= wb_wait + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= '0;
    end else begin
      wb_valid <= wb_stay | wb_push;
    end
  end

  always_comb begin
    if (tag_port_sweep) begin
      tag_write_enable = 1'b1;
      tag_write_set = sweep_write_set;
      tag_write_ways = sweep_write_ways;
    end else if (invalidate_valid) begin
      tag_write_enable = 1'b1;
      tag_write_set = invalidate_set;
      tag_write_ways = 4'b0001 << invalidate_way;
    end else begin
      tag_write_enable = wb_go;
      tag_write_set = wb_out_addr_set;
      tag_write_ways = 4'b0001 << wb_out_way;
    end
  end

  always_comb begin
    wb_out_addr_set = '0;
    for (int j = 0; j < H; j++) begin
      if (wb_pick[j]) begin
        wb_out_addr_set = wb_out_addr_set | wb_addr[j][SET_W-1:0];
      end
    end
  end

  // tag read port: a miss first, then the sweeper; banks: the lookup in L first, then write-backs, then the sweeper
  assign sweep_read_go = sweep_read_want && !miss_go;
  assign sweep_bank_go = sweep_bank_want && !miss_go && !l_valid && !timeout_pick
                      && !(wb_go && wb_out_way == sweep_bank_way);
  assign tag_read_enable = miss_go || sweep_read_go || sweep_bank_go;
  assign tag_read_set = miss_go ? head_set : sweep_set;

  for (genvar w = 0; w < WAYS; w++) begin : g_bank
    assign bank_enable[w] = (l_bank_read && chosen_way == 2'(w)) || (wb_go && wb_out_way == 2'(w))
                          || (sweep_bank_go && sweep_bank_way == 2'(w));
    assign bank_write[w] = wb_go && wb_out_way == 2'(w);
    assign bank_addr[w*SET_W +: SET_W] = l_valid ? l_set
                                       : (wb_go && wb_out_way == 2'(w)) ? wb_out_addr_set : sweep_set;
  end

endmodule
