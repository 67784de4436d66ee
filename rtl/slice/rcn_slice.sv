module rcn_slice
  import rcn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [34:0]  ingress_addr,
  input  logic [3:0]   ingress_opcode,
  input  logic [7:0]   ingress_mask,
  input  logic [255:0] ingress_data,

  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [34:0]  egress_addr,
  output logic [3:0]   egress_opcode,
  output logic [7:0]   egress_mask,
  output logic [255:0] egress_data,
  output logic [1:0]   egress_cause,

  input  logic         fence_req,
  output logic         fence_ack,

  input  logic [5:0]   cfg_timeout,
  output logic         stat_accept,
  output logic         stat_combine
);

  localparam int H = HOT_ENTRIES;

  // port registers
  logic                       rst_q;
  logic                       fence_req_q;
  logic [TIMEOUT_W-1:0]       timeout_q;

  // tick counter
  logic [3:0]                 prescale;
  logic [AGE_W-1:0]           tick;

  // stage M
  logic                       request_valid;
  logic [LANES-1:0]           request_valid_lanes;
  logic                       request_marked;
  logic [ADDR_W-1:0]          request_addr;
  logic [OPCODE_W-1:0]        request_opcode;
  logic [LANES-1:0]           request_mask;
  logic [DATA_W-1:0]          request_data;
  logic                       request_take;
  logic                       marked_held;
  logic [ADDR_W-1:0]          skid_addr;
  logic [2:0]                 skid_opcode;
  logic                       conflict_go;
  logic                       head_load;
  logic                       head_from_skid;
  logic                       skid_from_port;
  logic [ADDR_W-1:0]          alloc_addr;
  logic                       skid_displaced;
  logic                       merge_go;
  logic                       miss_go;
  logic                       miss_permit;
  logic                       conflict_permit;
  logic                       flush_permit;
  logic                       write_back_due;
  logic [H-1:0]               alloc_entry;
  logic                       entry_free;

  // hot table state
  logic [H-1:0]               entry_holds;
  logic [H-1:0]               entry_flushing;
  logic [H*SET_W-1:0]         entry_set;
  logic [H*2-1:0]             entry_way;
  logic                       pick_valid;
  logic                       flush_now_valid;

  // displaced entries
  logic                       displace_valid;
  logic [ADDR_W-1:0]          displace_addr;
  logic [2:0]                 displace_opcode;
  logic [LANES-1:0]           displace_mask;
  logic [DATA_W-1:0]          displace_data;
  logic [1:0]                 displace_way;
  logic [AGE_W-1:0]           displace_age;

  // fills and lookups
  logic                       fill_valid;
  logic                       fill_forced;
  logic [LANES-1:0]           fill_valid_lanes;
  logic [LANES-1:0]           fill_forced_lanes;
  logic [H-1:0]               fill_entry;
  logic [LANES-1:0]           fill_mask;
  logic [DATA_W-1:0]          fill_data;
  logic [H-1:0]               fill_select_next;
  logic                       fill_take;
  logic                       lookup_valid;
  logic [H-1:0]               lookup_entry;
  logic                       lookup_keep;
  logic [1:0]                 lookup_way;
  logic                       lookup_fill;
  logic                       lookup_takeover;
  logic [SET_W-1:0]           lookup_set;
  logic                       takeover_valid;
  logic [1:0]                 takeover_way;
  logic                       finish_valid;
  logic [H-1:0]               finish_entry;
  logic                       marked_in_flight;

  // hot-entry flushes and invalidations
  logic                       hot_flush_valid;
  logic [ADDR_W-1:0]          hot_flush_addr;
  logic [2:0]                 hot_flush_opcode;
  logic [LANES-1:0]           hot_flush_mask;
  logic [DATA_W-1:0]          hot_flush_data;
  logic [CAUSE_W-1:0]         hot_flush_cause;
  logic                       invalidate_valid;
  logic [SET_W-1:0]           invalidate_set;
  logic [1:0]                 invalidate_way;
  logic                       invalidate_grant;

  // stage F flushes
  logic                       f_flush_valid;
  logic [ADDR_W-1:0]          f_flush_addr;
  logic [2:0]                 f_flush_opcode;
  logic [LANES-1:0]           f_flush_mask;
  logic [DATA_W-1:0]          f_flush_data;
  logic [CAUSE_W-1:0]         f_flush_cause;

  // sweeper
  logic                       clearing;
  logic                       sweep_read_want;
  logic                       sweep_bank_want;
  logic [SET_W-1:0]           sweep_set;
  logic [1:0]                 sweep_bank_way;
  logic                       sweep_claim;
  logic [LANES-1:0]           sweep_claim_lanes;
  logic                       sweep_eval_valid;
  logic [SET_W-1:0]           sweep_eval_set;
  logic                       sweep_busy;
  logic                       sweep_eval_fence;
  logic [WAYS-1:0]            sweep_pending;
  logic [WAYS-1:0]            sweep_steal;
  logic [SET_W-1:0]           sweep_busy_set;
  logic                       sweep_read_go;
  logic                       sweep_bank_go;
  logic                       sweep_bank_room;
  logic [WAYS-1:0]            held_ways;
  logic                       sweep_set_interlocked;
  logic                       eval_set_held;
  logic                       busy_set_flushing;
  logic                       busy_set_held;
  logic                       mark_valid;
  logic [SET_W-1:0]           mark_set;
  logic                       sweep_write_valid;
  logic [SET_W-1:0]           sweep_write_set;
  logic [WAYS-1:0]            sweep_write_ways;
  logic                       sweep_flush_valid;
  logic [ADDR_W-1:0]          sweep_flush_addr;
  logic [2:0]                 sweep_flush_opcode;
  logic [LANES-1:0]           sweep_flush_mask;
  logic [DATA_W-1:0]          sweep_flush_data;
  logic [CAUSE_W-1:0]         sweep_flush_cause;

  // fence
  logic                       fence_take;
  logic                       sweep_request;
  logic                       fence_started;
  logic                       fence_done;
  logic                       fence_open;
  logic [SET_W:0]             fence_progress;

  // flush queue
  logic                       second_valid;
  logic [3:0]                 flush_queued;
  logic [2:0]                 flush_occupancy;
  logic                       handover;
  logic [2:0]                 egress_operation;

  // macros
  logic                       tag_read_enable;
  logic [SET_W-1:0]           tag_read_set;
  logic [WAYS*WAY_ENTRY_W-1:0] tag_ways;
  logic                       tag_write_enable;
  logic [SET_W-1:0]           tag_write_set;
  logic [WAYS-1:0]            tag_write_ways;
  logic [WAY_ENTRY_W-1:0]     tag_write_entry;
  logic [WAYS-1:0]            bank_enable;
  logic [WAYS-1:0]            bank_write;
  logic [WAYS*SET_W-1:0]      bank_addr;
  logic [DATA_W-1:0]          bank_write_data;
  logic [WAYS*DATA_W-1:0]     bank_read_data;

  // port registers
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    timeout_q <= cfg_timeout;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fence_req_q <= 1'b0;
      stat_combine <= 1'b0;
    end else begin
      fence_req_q <= fence_req;
      stat_combine <= merge_go;
    end
  end

  // tick counter
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      prescale <= '0;
      tick <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      if (prescale == 4'(TICK_CYCLES - 1)) begin
        tick <= tick + AGE_W'(1);
      end
    end
  end

  rcn_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .open           (!clearing),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_addr   (ingress_addr),
    .ingress_opcode (ingress_opcode),
    .ingress_mask   (ingress_mask),
    .ingress_data   (ingress_data),
    .fence_take     (fence_take),
    .request_take   (request_take),
    .request_valid  (request_valid),
    .request_valid_lanes (request_valid_lanes),
    .request_marked (request_marked),
    .request_addr   (request_addr),
    .request_opcode (request_opcode),
    .request_mask   (request_mask),
    .request_data   (request_data),
    .marked_held    (marked_held),
    .skid_addr      (skid_addr),
    .skid_opcode    (skid_opcode),
    .head_load      (head_load),
    .head_from_skid (head_from_skid),
    .skid_from_port (skid_from_port),
    .stat_accept    (stat_accept)
  );

  rcn_hot_table u_hot_table (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .tick             (tick),
    .timeout          (timeout_q),
    .request_valid    (request_valid),
    .request_valid_lanes (request_valid_lanes),
    .request_addr     (request_addr),
    .request_opcode   (request_opcode),
    .request_mask     (request_mask),
    .request_data     (request_data),
    .port_addr        (ingress_addr),
    .skid_addr        (skid_addr),
    .port_opcode      (ingress_opcode[2:0]),
    .skid_opcode      (skid_opcode),
    .head_load        (head_load),
    .head_from_skid   (head_from_skid),
    .skid_from_port   (skid_from_port),
    .alloc_addr       (alloc_addr),
    .skid_displaced   (skid_displaced),
    .miss_permit      (miss_permit),
    .conflict_permit  (conflict_permit),
    .hold             (sweep_claim),
    .hold_lanes       (sweep_claim_lanes),
    .write_back_due   (write_back_due),
    .request_take     (request_take),
    .merge_go         (merge_go),
    .miss_go          (miss_go),
    .conflict_go      (conflict_go),
    .alloc_entry      (alloc_entry),
    .entry_free       (entry_free),
    .displace_valid   (displace_valid),
    .displace_addr    (displace_addr),
    .displace_opcode  (displace_opcode),
    .displace_mask    (displace_mask),
    .displace_data    (displace_data),
    .displace_way     (displace_way),
    .displace_age     (displace_age),
    .fill_valid       (fill_valid),
    .fill_forced      (fill_forced),
    .fill_valid_lanes (fill_valid_lanes),
    .fill_forced_lanes (fill_forced_lanes),
    .fill_entry       (fill_entry),
    .fill_mask        (fill_mask),
    .fill_data        (fill_data),
    .fill_select_next (fill_select_next),
    .fill_take        (fill_take),
    .lookup_valid     (lookup_valid),
    .lookup_entry     (lookup_entry),
    .lookup_keep      (lookup_keep),
    .lookup_way       (lookup_way),
    .lookup_fill      (lookup_fill),
    .lookup_takeover  (lookup_takeover),
    .lookup_set       (lookup_set),
    .takeover_valid   (takeover_valid),
    .takeover_way     (takeover_way),
    .finish_valid     (finish_valid),
    .finish_entry     (finish_entry),
    .mark_valid       (mark_valid),
    .mark_set         (mark_set),
    .flush_permit     (flush_permit),
    .invalidate_valid (invalidate_valid),
    .invalidate_set   (invalidate_set),
    .invalidate_way   (invalidate_way),
    .invalidate_grant (invalidate_grant),
    .flush_valid      (hot_flush_valid),
    .flush_now_valid  (flush_now_valid),
    .pick_valid       (pick_valid),
    .flush_addr       (hot_flush_addr),
    .flush_opcode     (hot_flush_opcode),
    .flush_mask       (hot_flush_mask),
    .flush_data       (hot_flush_data),
    .flush_cause      (hot_flush_cause),
    .entry_holds      (entry_holds),
    .entry_flushing   (entry_flushing),
    .entry_set        (entry_set),
    .entry_way        (entry_way)
  );

  rcn_allocator u_allocator (
    .clk                   (clk),
    .rst_n                 (rst_q),
    .scan_en               (scan_en),
    .tick                  (tick),
    .request_marked        (request_marked),
    .request_addr          (request_addr),
    .port_addr             (ingress_addr),
    .head_load             (head_load),
    .head_from_skid        (head_from_skid),
    .skid_from_port        (skid_from_port),
    .alloc_addr            (alloc_addr),
    .skid_displaced        (skid_displaced),
    .request_opcode        (request_opcode[2:0]),
    .miss_go               (miss_go),
    .conflict_go           (conflict_go),
    .alloc_entry           (alloc_entry),
    .entry_free            (entry_free),
    .miss_permit           (miss_permit),
    .conflict_permit       (conflict_permit),
    .flush_permit          (flush_permit),
    .write_back_due        (write_back_due),
    .entry_holds           (entry_holds),
    .entry_flushing        (entry_flushing),
    .entry_set             (entry_set),
    .entry_way             (entry_way),
    .timeout_pick          (pick_valid),
    .hot_flush_now         (flush_now_valid),
    .displace_valid        (displace_valid),
    .displace_addr         (displace_addr),
    .displace_opcode       (displace_opcode),
    .displace_mask         (displace_mask),
    .displace_data         (displace_data),
    .displace_way          (displace_way),
    .displace_age          (displace_age),
    .fill_valid            (fill_valid),
    .fill_forced           (fill_forced),
    .fill_valid_lanes      (fill_valid_lanes),
    .fill_forced_lanes     (fill_forced_lanes),
    .fill_entry            (fill_entry),
    .fill_mask             (fill_mask),
    .fill_data             (fill_data),
    .fill_select_next      (fill_select_next),
    .fill_take             (fill_take),
    .lookup_valid          (lookup_valid),
    .lookup_entry          (lookup_entry),
    .lookup_keep           (lookup_keep),
    .lookup_way            (lookup_way),
    .lookup_fill           (lookup_fill),
    .lookup_takeover       (lookup_takeover),
    .lookup_set            (lookup_set),
    .takeover_valid        (takeover_valid),
    .takeover_way          (takeover_way),
    .finish_valid          (finish_valid),
    .finish_entry          (finish_entry),
    .marked_in_flight      (marked_in_flight),
    .fence_open            (fence_open),
    .fence_progress        (fence_progress),
    .flush_valid           (f_flush_valid),
    .flush_addr            (f_flush_addr),
    .flush_opcode          (f_flush_opcode),
    .flush_mask            (f_flush_mask),
    .flush_data            (f_flush_data),
    .flush_cause           (f_flush_cause),
    .flush_queued          (flush_queued),
    .sweep_read_want       (sweep_read_want),
    .sweep_bank_want       (sweep_bank_want),
    .sweep_set             (sweep_set),
    .sweep_bank_way        (sweep_bank_way),
    .sweep_claim           (sweep_claim),
    .sweep_data_valid      (sweep_flush_valid),
    .sweep_write_valid     (sweep_write_valid),
    .sweep_write_set       (sweep_write_set),
    .sweep_write_ways      (sweep_write_ways),
    .sweep_eval_valid      (sweep_eval_valid),
    .sweep_eval_set        (sweep_eval_set),
    .sweep_eval_fence      (sweep_eval_fence),
    .sweep_busy            (sweep_busy),
    .sweep_pending         (sweep_pending),
    .sweep_steal           (sweep_steal),
    .sweep_busy_set        (sweep_busy_set),
    .sweep_read_go         (sweep_read_go),
    .sweep_bank_go         (sweep_bank_go),
    .held_ways             (held_ways),
    .sweep_set_interlocked (sweep_set_interlocked),
    .busy_set_flushing     (busy_set_flushing),
    .busy_set_held         (busy_set_held),
    .eval_set_held         (eval_set_held),
    .sweep_bank_room       (sweep_bank_room),
    .invalidate_valid      (invalidate_valid),
    .invalidate_set        (invalidate_set),
    .invalidate_way        (invalidate_way),
    .invalidate_grant      (invalidate_grant),
    .tag_read_enable       (tag_read_enable),
    .tag_read_set          (tag_read_set),
    .tag_ways              (tag_ways),
    .tag_write_enable      (tag_write_enable),
    .tag_write_set         (tag_write_set),
    .tag_write_ways        (tag_write_ways),
    .tag_write_entry       (tag_write_entry),
    .bank_enable           (bank_enable),
    .bank_write            (bank_write),
    .bank_addr             (bank_addr),
    .bank_write_data       (bank_write_data),
    .bank_read_data        (bank_read_data)
  );

  rcn_sweeper u_sweeper (
    .clk               (clk),
    .rst_n             (rst_q),
    .tick              (tick),
    .timeout           (timeout_q),
    .clearing          (clearing),
    .fence_start       (sweep_request),
    .fence_started     (fence_started),
    .fence_done        (fence_done),
    .fence_progress    (fence_progress),
    .read_want         (sweep_read_want),
    .bank_want         (sweep_bank_want),
    .access_set        (sweep_set),
    .bank_way          (sweep_bank_way),
    .claim             (sweep_claim),
    .claim_lanes       (sweep_claim_lanes),
    .eval_valid        (sweep_eval_valid),
    .eval_fence        (sweep_eval_fence),
    .eval_set          (sweep_eval_set),
    .busy              (sweep_busy),
    .busy_set          (sweep_busy_set),
    .pending           (sweep_pending),
    .steal             (sweep_steal),
    .read_go           (sweep_read_go),
    .bank_go           (sweep_bank_go),
    .bank_room         (sweep_bank_room),
    .held_ways         (held_ways),
    .set_interlocked   (sweep_set_interlocked),
    .eval_set_held     (eval_set_held),
    .busy_set_flushing (busy_set_flushing),
    .busy_set_held     (busy_set_held),
    .tag_ways          (tag_ways),
    .bank_read_data    (bank_read_data),
    .mark_valid        (mark_valid),
    .mark_set          (mark_set),
    .write_valid       (sweep_write_valid),
    .write_set         (sweep_write_set),
    .write_ways        (sweep_write_ways),
    .flush_valid       (sweep_flush_valid),
    .flush_addr        (sweep_flush_addr),
    .flush_opcode      (sweep_flush_opcode),
    .flush_mask        (sweep_flush_mask),
    .flush_data        (sweep_flush_data),
    .flush_cause       (sweep_flush_cause)
  );

  rcn_fence u_fence (
    .clk              (clk),
    .rst_n            (rst_q),
    .open             (!clearing),
    .fence_req        (fence_req_q),
    .fence_ack        (fence_ack),
    .fence_take       (fence_take),
    .marked_held      (marked_held),
    .marked_in_flight (marked_in_flight),
    .sweep_request    (sweep_request),
    .sweep_started    (fence_started),
    .sweep_done       (fence_done),
    .fence_open       (fence_open),
    .occupancy        (flush_occupancy),
    .handover         (handover)
  );

  // hot-entry and sweeper flushes share the second write port, never in one cycle
  assign second_valid = hot_flush_valid || sweep_flush_valid;

  rcn_flush_queue u_flush_queue (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .first_valid   (f_flush_valid),
    .first_addr    (f_flush_addr),
    .first_opcode  (f_flush_opcode),
    .first_mask    (f_flush_mask),
    .first_data    (f_flush_data),
    .first_cause   (f_flush_cause),
    .second_valid  (second_valid),
    .second_addr   (sweep_flush_valid ? sweep_flush_addr : hot_flush_addr),
    .second_opcode (sweep_flush_valid ? sweep_flush_opcode : hot_flush_opcode),
    .second_mask   (sweep_flush_valid ? sweep_flush_mask : hot_flush_mask),
    .second_data   (sweep_flush_valid ? sweep_flush_data : hot_flush_data),
    .second_cause  (sweep_flush_valid ? sweep_flush_cause : hot_flush_cause),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_addr   (egress_addr),
    .egress_opcode (egress_operation),
    .egress_mask   (egress_mask),
    .egress_data   (egress_data),
    .egress_cause  (egress_cause),
    .queued        (flush_queued),
    .occupancy     (flush_occupancy),
    .handover      (handover)
  );

  assign egress_opcode = {1'b0, egress_operation};

  rcn_tag_store u_tag_store (
    .clk          (clk),
    .read_enable  (tag_read_enable),
    .read_set     (tag_read_set),
    .read_ways    (tag_ways),
    .write_enable (tag_write_enable),
    .write_set    (tag_write_set),
    .write_ways   (tag_write_ways),
    .write_entry  (tag_write_entry)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_bank
    rcn_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable[w]),
      .write      (bank_write[w]),
      .addr       (bank_addr[w*SET_W +: SET_W]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[w*DATA_W +: DATA_W])
    );
  end

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
