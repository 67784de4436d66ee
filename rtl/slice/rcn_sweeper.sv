module rcn_sweeper
  import rcn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [AGE_W-1:0]            tick,
  input  logic [TIMEOUT_W-1:0]        timeout,
  output logic                        clearing,

  input  logic                        fence_start,
  output logic                        fence_started,
  output logic                        fence_done,
  output logic [SET_W:0]              fence_progress,

  output logic                        read_want,
  output logic                        bank_want,
  output logic [SET_W-1:0]            access_set,
  output logic [1:0]                  bank_way,
  output logic                        claim,
  output logic [LANES-1:0]            claim_lanes,
  output logic                        eval_valid,
  output logic                        eval_fence,
  output logic [SET_W-1:0]            eval_set,
  output logic                        busy,
  output logic [SET_W-1:0]            busy_set,
  output logic [WAYS-1:0]             pending,
  input  logic [WAYS-1:0]             steal,
  input  logic                        read_go,
  input  logic                        bank_go,
  input  logic                        bank_room,
  input  logic [WAYS-1:0]             held_ways,
  input  logic                        set_interlocked,
  input  logic                        eval_set_held,
  input  logic                        busy_set_flushing,
  input  logic                        busy_set_held,
  input  logic [WAYS*WAY_ENTRY_W-1:0] tag_ways,
  input  logic [WAYS*DATA_W-1:0]      bank_read_data,

  output logic                        mark_valid,
  output logic [SET_W-1:0]            mark_set,

  output logic                        write_valid,
  output logic [SET_W-1:0]            write_set,
  output logic [WAYS-1:0]             write_ways,

  output logic                        flush_valid,
  output logic [ADDR_W-1:0]           flush_addr,
  output logic [2:0]                  flush_opcode,
  output logic [LANES-1:0]            flush_mask,
  output logic [DATA_W-1:0]           flush_data,
  output logic [CAUSE_W-1:0]          flush_cause
);

  localparam int CLAIM_WAIT = 32;
  localparam int INTERLOCK_BUDGET = 512;
  localparam logic [SET_W-1:0] LAST_SET = SET_W'(SETS - 1);

  logic [SET_W-1:0]   clear_set;
  logic [SET_W-1:0]   read_set;
  logic               fence_mode;
  logic               fence_reads_done;
  logic               busy_fence;
  logic               data_valid;
  logic [1:0]         data_way;
  logic [5:0]         wait_count;
  logic [9:0]         interlock_wait;
  logic               interlock_spent;
  logic               read_held;

  logic [TAG_W-1:0]   way_tag [WAYS];
  logic [2:0]         way_opcode [WAYS];
  logic [LANES-1:0]   way_mask [WAYS];
  logic [AGE_W-1:0]   way_age [WAYS];
  logic [WAYS-1:0]    eligible;
  logic               eval_live;
  logic               eval_work;
  logic               busy_done;
  logic               fence_accept;
  logic               bank_pending;
  logic               marks_pending;
  logic               read_blocked;
  logic               wants;
  logic               granted;

  // way fields
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign {way_tag[w], way_opcode[w], way_mask[w], way_age[w]} = tag_ways[w*WAY_ENTRY_W +: WAY_ENTRY_W];
    assign eligible[w] = (|way_mask[w]) && !held_ways[w]
                      && (eval_fence || (tick - way_age[w]) > AGE_W'(timeout));
  end

  // evaluation of the set read in the previous cycle
  assign eval_live = eval_valid && !busy;
  assign eval_work = (|eligible) || (eval_fence && eval_set_held);
  assign mark_valid = eval_live && eval_fence;
  assign mark_set = eval_set;

  // flushes of a busy set, one way at a time
  always_comb begin
    bank_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (pending[w]) begin
        bank_way = 2'(w);
      end
    end
  end

  assign bank_pending = busy && (|pending) && !data_valid && !busy_set_flushing;
  assign bank_want = bank_pending && bank_room;
  assign marks_pending = busy && busy_fence && !(|pending) && !data_valid && busy_set_held;
  assign busy_done = busy && !(|pending) && !data_valid && !(busy_fence && busy_set_held);
  assign fence_accept = fence_start && !fence_mode && !busy && !eval_valid && !clearing;
  assign read_want = !clearing && !busy && !set_interlocked && !(fence_start && !fence_mode)
                  && !(fence_mode && fence_reads_done);
  assign access_set = busy ? busy_set : read_set;

  // After 32 cycles without its access, stage M holds its request. A wait for flush-queue room, or for the
  // fence flushes of hot entries, counts too, because misses would otherwise take every entry that the
  // egress frees. In a fence sweep, a wait at a set that a miss has interlocked counts as well: a stream
  // that keeps missing on that set would otherwise hold the sweep, and the fence, without end.
  assign read_blocked = fence_mode && !fence_reads_done && !clearing && !busy && set_interlocked;
  assign wants = read_want || read_blocked || (read_held && interlock_spent) || bank_pending || marks_pending;
  assign granted = read_go || bank_go;

  // A timeout sweep may wait at interlocked sets for 512 cycles in each pass over the 64 sets, which covers the
  // streams that keep one set interlocked for a few hundred cycles. Once that is spent, it claims stage M at
  // once at an interlocked set, so that a stream that keeps missing on the set cannot stop the sweep.
  assign read_held = !fence_mode && !fence_start && !clearing && !busy && set_interlocked;
  assign interlock_spent = interlock_wait == 10'(INTERLOCK_BUDGET);

  always_ff @(posedge clk) begin
    if (!rst_n || fence_accept || (read_go && read_set == LAST_SET)) begin
      interlock_wait <= '0;
    end else if (read_held && !interlock_spent) begin
      interlock_wait <= interlock_wait + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
      read_set <= '0;
      fence_mode <= 1'b0;
      fence_reads_done <= 1'b0;
      fence_progress <= '0;
      eval_valid <= 1'b0;
      eval_set <= '0;
      eval_fence <= 1'b0;
      busy <= 1'b0;
      busy_set <= '0;
      busy_fence <= 1'b0;
      pending <= '0;
      data_valid <= 1'b0;
      data_way <= '0;
      wait_count <= '0;
      claim <= 1'b0;
    end else begin
      if (clearing) begin
        clear_set <= clear_set + SET_W'(1);
        if (clear_set == LAST_SET) begin
          clearing <= 1'b0;
        end
      end

      if (!wants || granted) begin
        wait_count <= '0;
        claim <= 1'b0;
      end else if (read_held) begin
        wait_count <= 6'(CLAIM_WAIT);
        claim <= 1'b1;
      end else if (wait_count != 6'(CLAIM_WAIT)) begin
        wait_count <= wait_count + 6'd1;
        claim <= wait_count == 6'(CLAIM_WAIT - 1);
      end

      eval_valid <= read_go;
      eval_fence <= fence_mode;
      if (read_go) begin
        eval_set <= read_set;
        read_set <= read_set + SET_W'(1);
        if (fence_mode && read_set == LAST_SET) begin
          fence_reads_done <= 1'b1;
        end
      end

      if (eval_live) begin
        if (eval_work) begin
          busy <= 1'b1;
          busy_set <= eval_set;
          busy_fence <= eval_fence;
          pending <= eligible;
          read_set <= eval_set + SET_W'(1);
          fence_reads_done <= eval_fence && (eval_set == LAST_SET);
        end else if (eval_fence) begin
          fence_progress <= {1'b0, eval_set} + 7'd1;
        end
      end

      if (bank_go) begin
        pending[bank_way] <= 1'b0;
      end
      if (|steal) begin
        pending <= pending & ~steal & ~(bank_go ? WAYS'(1) << bank_way : '0);
      end
      data_valid <= bank_go;
      if (bank_go) begin
        data_way <= bank_way;
      end

      if (busy_done) begin
        busy <= 1'b0;
        if (busy_fence) begin
          fence_progress <= {1'b0, busy_set} + 7'd1;
        end
      end

      if (fence_accept) begin
        fence_mode <= 1'b1;
        fence_reads_done <= 1'b0;
        fence_progress <= '0;
        read_set <= '0;
      end else if (fence_done) begin
        fence_mode <= 1'b0;
        fence_reads_done <= 1'b0;
        fence_progress <= '0;
      end
    end
  end

  // copies of the claim, one for each lane ALU
  for (genvar lane = 0; lane < LANES; lane++) begin : g_claim_copy
    logic claim_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        claim_q <= 1'b0;
      end else if (!wants || granted) begin
        claim_q <= 1'b0;
      end else if (read_held) begin
        claim_q <= 1'b1;
      end else if (wait_count != 6'(CLAIM_WAIT)) begin
        claim_q <= wait_count == 6'(CLAIM_WAIT - 1);
      end
    end

    assign claim_lanes[lane] = claim_q;
  end

  assign fence_started = fence_accept;
  assign fence_done = fence_mode && ((eval_live && eval_fence && !eval_work && eval_set == LAST_SET)
                                  || (busy_done && busy_fence && busy_set == LAST_SET));

  // tag writes: the clear after reset and the invalidation of each flushed way
  assign write_valid = clearing || data_valid;
  assign write_set = clearing ? clear_set : busy_set;
  assign write_ways = clearing ? '1 : WAYS'(1) << data_way;

  // flush of the way read in the previous cycle
  assign flush_valid = data_valid;
  assign flush_addr = {way_tag[data_way], busy_set};
  assign flush_opcode = way_opcode[data_way];
  assign flush_mask = way_mask[data_way];
  assign flush_data = bank_read_data[data_way*DATA_W +: DATA_W];
  assign flush_cause = busy_fence ? CAUSE_FENCE : CAUSE_TIMEOUT;

endmodule
