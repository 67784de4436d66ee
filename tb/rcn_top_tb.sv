`timescale 1ns/1ps

module rcn_top_tb;
  import rcn_tb_pkg::*;

  localparam longint RUN_LIMIT = 60000;
  localparam int ERROR_LIMIT = 25;
  localparam int FENCE_LIMIT = 3000;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  real period_ns = 1.111;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // reg_clk starts off the clk grid so that the two drift through every phase
  initial begin
    #3.7;
    forever begin
      reg_clk = 1'b1;
      #5.0 reg_clk = 1'b0;
      #5.0;
    end
  end

  // ports
  logic [7:0]  in_valid = '0;
  logic [7:0]  in_ready;
  flit_t       in_flit [SLICES];
  logic [1:0]  out_valid;
  logic [1:0]  out_ready = '0;
  flit_t       out_flit [2];
  logic [7:0]  fence_req = '0;
  logic [7:0]  fence_ack;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [35:0] scan_out;

  initial begin
    for (int s = 0; s < slice_count; s++) begin
      in_flit[s] = '0;
    end
  end

  rcn_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .scan_in         (36'd0),
    .scan_out        (scan_out),
    .ingress0_valid  (in_valid[0]),
    .ingress0_ready  (in_ready[0]),
    .ingress0_addr   (in_flit[0].addr),
    .ingress0_opcode (in_flit[0].opcode),
    .ingress0_mask   (in_flit[0].mask),
    .ingress0_data   (in_flit[0].data),
    .ingress1_valid  (in_valid[1]),
    .ingress1_ready  (in_ready[1]),
    .ingress1_addr   (in_flit[1].addr),
    .ingress1_opcode (in_flit[1].opcode),
    .ingress1_mask   (in_flit[1].mask),
    .ingress1_data   (in_flit[1].data),
    .ingress2_valid  (in_valid[2]),
    .ingress2_ready  (in_ready[2]),
    .ingress2_addr   (in_flit[2].addr),
    .ingress2_opcode (in_flit[2].opcode),
    .ingress2_mask   (in_flit[2].mask),
    .ingress2_data   (in_flit[2].data),
    .ingress3_valid  (in_valid[3]),
    .ingress3_ready  (in_ready[3]),
    .ingress3_addr   (in_flit[3].addr),
    .ingress3_opcode (in_flit[3].opcode),
    .ingress3_mask   (in_flit[3].mask),
    .ingress3_data   (in_flit[3].data),
    .ingress4_valid  (in_valid[4]),
    .ingress4_ready  (in_ready[4]),
    .ingress4_addr   (in_flit[4].addr),
    .ingress4_opcode (in_flit[4].opcode),
    .ingress4_mask   (in_flit[4].mask),
    .ingress4_data   (in_flit[4].data),
    .ingress5_valid  (in_valid[5]),
    .ingress5_ready  (in_ready[5]),
    .ingress5_addr   (in_flit[5].addr),
    .ingress5_opcode (in_flit[5].opcode),
    .ingress5_mask   (in_flit[5].mask),
    .ingress5_data   (in_flit[5].data),
    .ingress6_valid  (in_valid[6]),
    .ingress6_ready  (in_ready[6]),
    .ingress6_addr   (in_flit[6].addr),
    .ingress6_opcode (in_flit[6].opcode),
    .ingress6_mask   (in_flit[6].mask),
    .ingress6_data   (in_flit[6].data),
    .ingress7_valid  (in_valid[7]),
    .ingress7_ready  (in_ready[7]),
    .ingress7_addr   (in_flit[7].addr),
    .ingress7_opcode (in_flit[7].opcode),
    .ingress7_mask   (in_flit[7].mask),
    .ingress7_data   (in_flit[7].data),
    .egress0_valid   (out_valid[0]),
    .egress0_ready   (out_ready[0]),
    .egress0_addr    (out_flit[0].addr),
    .egress0_opcode  (out_flit[0].opcode),
    .egress0_mask    (out_flit[0].mask),
    .egress0_data    (out_flit[0].data),
    .egress1_valid   (out_valid[1]),
    .egress1_ready   (out_ready[1]),
    .egress1_addr    (out_flit[1].addr),
    .egress1_opcode  (out_flit[1].opcode),
    .egress1_mask    (out_flit[1].mask),
    .egress1_data    (out_flit[1].data),
    .fence_req       (fence_req),
    .fence_ack       (fence_ack),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  int slice_count = SLICES;

  // error reporting
  int errors = 0;
  int error_limit = ERROR_LIMIT;
  longint cycle = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, errors);
      $finish;
    end
  endfunction

  // ingress queues and generators
  request_queues queues = new();
  int       gap_left [SLICES];
  bit       head_open [SLICES];
  int       generator [SLICES];
  longint   gen_index [SLICES];
  longint   gen_sectors [SLICES];
  longint   accepted [SLICES];
  longint   dropped_count [SLICES];
  longint   stall_cycles [SLICES];
  longint   first_stall [SLICES];
  longint   last_stall [SLICES];
  longint   stall_accepts [SLICES];
  bit       measure_stalls = 1'b0;
  longint   window_start = -1;
  longint   window_end = -1;
  longint   window_accepted = 0;
  longint   window_offered = 0;

  // L2 and expected images, per sector
  logic [255:0] l2_image [longint];
  logic [255:0] expect_image [longint];
  logic [127:0] lane_pending [longint];
  longint       last_accept [longint];
  logic [7:0]   sector_slices [longint];
  int           onehot_next [longint];

  // one-hot contributions per slice and sector, and the part a running fence covers
  logic [255:0] slice_bits [longint];
  logic [255:0] fence_cover [longint];
  longint       fence_rise [SLICES];
  longint       fence_acks [SLICES];

  // egress
  int       ready_mode [2];
  int       ready_pct [2];
  int       ready_period [2];
  bit       held [2];
  flit_t    held_flit [2];
  longint   transfers [2];
  longint   last_transfer [2];
  int       max_contributions = 0;

  // timeout probes
  bit           timeout_check = 1'b0;
  int           timeout_ticks = 8;
  longint       timeout_slack = 64;
  bit           probe_open [longint];
  longint       probe_min = 1 << 30;
  longint       probe_max = -1;
  longint       probe_count = 0;

  // fence handshakes
  logic [7:0] fence_start = '0;
  logic [7:0] fence_hold = '0;
  logic [7:0] fence_busy = '0;
  int         fence_state [SLICES];
  longint     fence_begin [SLICES];
  longint     fence_latency_max = 0;
  longint     fence_limit = FENCE_LIMIT;

  // combine and conflict prediction for directed runs without timeouts or displacement
  bit           combine_model = 1'b0;
  logic [2:0]   held_op [longint];
  longint       combine_expected [SLICES];
  longint       evict_expected [2];

  // first transfer after a watched request, and the last transfer of each sector
  bit           watch_armed = 1'b0;
  int           watch_slice;
  logic [34:0]  watch_addr;
  longint       watch_accept = -1;
  longint       watch_edge = -1;
  flit_t        watch_flit;
  longint       last_transfer_of [longint];
  logic [34:0]  accept_watch [SLICES];
  longint       accept_edge_of [SLICES];
  bit           log_edges = 1'b0;
  longint       edge_log [2][$];

  // acceptances and transfers of the sectors that a directed test follows
  bit           log_wanted [longint];
  longint       accept_log [longint][$];
  flit_t        transfer_log [longint][$];

  // random traffic
  longint       random_sector [SLICES][4];
  int           random_uses [SLICES][4];
  longint       random_next [SLICES];
  int           random_gap_pct = 30;
  bit           random_opcodes = 1'b0;

  // reset tracking in clk
  int       core_low_edges = 0;
  longint   release_edge = -1;
  bit       ready_seen [SLICES];
  bit       after_release = 1'b0;
  logic [7:0] fence_req_seen = '0;
  logic [7:0] fence_ack_seen = '0;

  function automatic longint key_of(logic [34:0] addr);
    return longint'({29'd0, addr});
  endfunction

  function automatic longint slice_key(int slice, logic [34:0] addr);
    return longint'({26'd0, slice[2:0], addr});
  endfunction

  function automatic logic [255:0] expect_of(logic [34:0] addr);
    longint key = key_of(addr);
    if (expect_image.exists(key)) begin
      return expect_image[key];
    end
    return start_sector(addr);
  endfunction

  function automatic logic [255:0] l2_of(logic [34:0] addr);
    longint key = key_of(addr);
    if (l2_image.exists(key)) begin
      return l2_image[key];
    end
    return start_sector(addr);
  endfunction

  function automatic logic [255:0] random_data();
    return flit_maker::random_data();
  endfunction

  // add request with one new bit per lane, so that L2 shows which contributions arrived
  function automatic flit_t tracked_flit(logic [34:0] addr, logic [7:0] mask);
    longint key = key_of(addr);
    logic [255:0] data;
    int bit_index;
    if (!onehot_next.exists(key)) begin
      onehot_next[key] = 0;
    end
    bit_index = onehot_next[key];
    onehot_next[key] = bit_index + 1;
    if (bit_index >= 32 || !addr[30]) begin
      fail($sformatf("bench: tracked sector %h out of bits", addr));
    end
    data = random_data();
    for (int lane = 0; lane < lane_count; lane++) begin
      if (mask[lane]) begin
        data[32*lane +: 32] = 32'd1 << bit_index;
      end
    end
    return make_flit(addr, 4'd0, mask, data);
  endfunction

  function automatic flit_t add_flit(logic [34:0] addr);
    return flit_maker::add(addr);
  endfunction

  function automatic void follow(logic [34:0] addr);
    log_wanted[key_of(addr)] = 1'b1;
  endfunction

  function automatic int transfers_of(logic [34:0] addr);
    longint key = key_of(addr);
    return transfer_log.exists(key) ? transfer_log[key].size() : 0;
  endfunction

  function automatic longint accepted_at(logic [34:0] addr, int which);
    longint key = key_of(addr);
    return (accept_log.exists(key) && accept_log[key].size() > which) ? accept_log[key][which] : -1;
  endfunction

  // scoreboard: accepted request
  function automatic void accept_request(int slice, flit_t flit);
    longint key;
    logic [127:0] pending;
    accepted[slice]++;
    if (watch_armed && slice == watch_slice && flit.addr == watch_addr && watch_accept < 0) begin
      watch_accept = cycle;
    end
    if (flit.addr == accept_watch[slice] && accept_edge_of[slice] < 0) begin
      accept_edge_of[slice] = cycle;
    end
    if (dropped(flit.opcode, flit.mask)) begin
      dropped_count[slice]++;
      return;
    end
    key = key_of(flit.addr);
    if (combine_model) begin
      longint skey = slice_key(slice, flit.addr);
      if (held_op.exists(skey) && held_op[skey] == flit.opcode[2:0]) begin
        combine_expected[slice]++;
      end else if (held_op.exists(skey)) begin
        evict_expected[egress_of(flit.addr)]++;
      end
      held_op[skey] = flit.opcode[2:0];
    end
    expect_image[key] = apply_sector(expect_of(flit.addr), flit.opcode[2:0], flit.mask, flit.data);

    // In Verilator a wide ?: reads both arms before its condition, and reading a missing key adds the key with the
    // array's default, which a random start fills. Wide reads of keys that may be missing therefore use an if.
    pending = '0;
    if (lane_pending.exists(key)) pending = lane_pending[key];
    for (int lane = 0; lane < lane_count; lane++) begin
      if (flit.mask[lane]) begin
        pending[16*lane +: 16] = pending[16*lane +: 16] + 16'd1;
      end
    end
    lane_pending[key] = pending;
    last_accept[key] = cycle;
    if (log_wanted.exists(key)) begin
      accept_log[key].push_back(cycle);
    end
    sector_slices[key] = (sector_slices.exists(key) ? sector_slices[key] : 8'd0) | (8'd1 << slice);
    if (timeout_check && flit.addr[34:31] == 4'd3) begin
      probe_open[key] = 1'b1;
    end
    if (flit.addr[30]) begin
      longint skey = slice_key(slice, flit.addr);
      logic [255:0] bits = '0;
      if (slice_bits.exists(skey)) bits = slice_bits[skey];
      for (int lane = 0; lane < lane_count; lane++) begin
        if (flit.mask[lane]) begin
          bits[32*lane +: 32] = bits[32*lane +: 32] | flit.data[32*lane +: 32];
        end
      end
      slice_bits[skey] = bits;
    end
  endfunction

  // scoreboard: egress transfer
  function automatic void egress_transfer(int port, flit_t flit);
    longint key = key_of(flit.addr);
    logic [127:0] pending;
    logic [31:0] seen;
    int count;
    transfers[port]++;
    last_transfer[port] = cycle;
    last_transfer_of[key] = cycle;
    if (log_edges) begin
      edge_log[port].push_back(cycle);
    end
    if (log_wanted.exists(key)) begin
      transfer_log[key].push_back(flit);
    end
    if (watch_armed && watch_accept >= 0 && watch_edge < 0 && cycle > watch_accept) begin
      watch_edge = cycle;
      watch_flit = flit;
    end
    if (flit.mask == 8'd0) begin
      fail($sformatf("egress%0d transfer of sector %h with an empty mask", port, flit.addr));
    end
    if (egress_of(flit.addr) != port[0]) begin
      fail($sformatf("sector %h on egress%0d, its hash selects egress%0d", flit.addr, port, egress_of(flit.addr)));
    end
    if (flit.opcode[3] || flit.opcode[2:0] > 3'd4) begin
      fail($sformatf("egress%0d sector %h with opcode %0d", port, flit.addr, flit.opcode));
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!flit.mask[lane] && flit.data[32*lane +: 32] != 32'd0) begin
        fail($sformatf("egress%0d sector %h lane %0d outside the mask is %h", port, flit.addr, lane,
                       flit.data[32*lane +: 32]));
      end
    end
    pending = '0;
    if (lane_pending.exists(key)) pending = lane_pending[key];
    for (int lane = 0; lane < lane_count; lane++) begin
      if (flit.mask[lane]) begin
        if (pending[16*lane +: 16] == 16'd0) begin
          fail($sformatf("egress%0d sector %h lane %0d sent with no contribution outstanding", port,
                         flit.addr, lane));
        end else begin
          pending[16*lane +: 16] = pending[16*lane +: 16] - 16'd1;
        end
      end
    end
    lane_pending[key] = pending;
    l2_image[key] = apply_sector(l2_of(flit.addr), flit.opcode[2:0], flit.mask, flit.data);

    // contributions in one transfer of a tracked sector
    if (flit.addr[30]) begin
      seen = '0;
      for (int lane = 0; lane < lane_count; lane++) begin
        seen = seen | flit.data[32*lane +: 32];
      end
      count = $countones(seen);
      if (count > max_contributions) begin
        max_contributions = count;
      end
    end

    // timeout bound, lower end
    if (timeout_check && probe_open.exists(key) && probe_open[key]) begin
      longint margin = cycle - last_accept[key] - 16 * timeout_ticks - 6;
      probe_open[key] = 1'b0;
      probe_count++;
      if (margin < 0) begin
        fail($sformatf("sector %h flushed %0d cycles after its last request, timeout %0d ticks allows %0d at the earliest",
                       flit.addr, cycle - last_accept[key], timeout_ticks, 16 * timeout_ticks + 6));
      end
      if (margin < probe_min) probe_min = margin;
      if (margin > probe_max) probe_max = margin;
    end
  endfunction

  // timeout bound, upper end: 16(T+1) + sweep 2112 + 3 to the egress register, 4 through the top, slack for waits
  function automatic void check_late_probes();
    longint limit = 16 * (timeout_ticks + 1) + 2112 + 3 + 1 + 4 + timeout_slack;
    foreach (probe_open[key]) begin
      if (probe_open[key] && cycle - last_accept[key] > limit) begin
        fail($sformatf("sector %h not flushed %0d cycles after its last request (timeout %0d ticks)",
                       key[34:0], cycle - last_accept[key], timeout_ticks));
        probe_open[key] = 1'b0;
      end
    end
  endfunction

  // fence coverage: every request accepted before the fence rose has reached L2
  function automatic void fence_snapshot(int slice);
    fence_rise[slice] = cycle;
    foreach (slice_bits[skey]) begin
      if (int'(skey[37:35]) == slice) begin
        fence_cover[skey] = slice_bits[skey];
      end
    end
  endfunction

  function automatic void fence_check(int slice);
    longint key;
    logic [255:0] have;
    longint done [$];
    fence_acks[slice]++;
    foreach (fence_cover[skey]) begin
      if (int'(skey[37:35]) == slice) begin
        have = l2_of(skey[34:0]);
        if ((have & fence_cover[skey]) != fence_cover[skey]) begin
          fail($sformatf("fence_ack[%0d] rose before sector %h reached L2 (missing %h)", slice, skey[34:0],
                         fence_cover[skey] & ~have));
        end
        done.push_back(skey);
      end
    end
    foreach (done[i]) fence_cover.delete(done[i]);
    foreach (sector_slices[k]) begin
      key = k;
      if (sector_slices[key] == (8'd1 << slice) && last_accept[key] < fence_rise[slice] && !key[30]) begin
        if (l2_of(key[34:0]) != expect_of(key[34:0])) begin
          fail($sformatf("fence_ack[%0d] rose before all of sector %h reached L2", slice, key[34:0]));
        end
      end
    end
  endfunction

  // after a core reset the block holds nothing, so L2 is the new reference
  function automatic void resync();
    foreach (expect_image[key]) begin
      expect_image[key] = l2_of(key[34:0]);
    end
    lane_pending.delete();
    sector_slices.delete();
    slice_bits.delete();
    fence_cover.delete();
    probe_open.delete();
    for (int s = 0; s < slice_count; s++) begin
      accepted[s] = 0;
      dropped_count[s] = 0;
    end
    transfers[0] = 0;
    transfers[1] = 0;
  endfunction

  // workload: four streams per slice, a new sector every fourth request in the last position of each round, so
  // that the least recently used hot entry is always the stream that retires. Sectors walk 32 sets, so a miss evicts
  // the way written four laps earlier, and their hash alternates (opposite between slices N and N+4).
  function automatic flit_t workload_flit(int slice);
    longint index = gen_index[slice];
    longint sector = index / 4 + index % 4;
    logic [34:0] addr;
    logic [3:0] opcode;
    logic [7:0] mask;
    gen_index[slice] = index + 1;
    if (index % 4 == 3) begin
      gen_sectors[slice]++;
    end
    addr = sector_addr(1, 1'b0, slice, int'(sector), int'(sector % 32), bit'((sector + slice / 4) % 2));
    opcode = (sector % 4 == 3) ? 4'(1 + (sector / 4) % 4) : 4'd0;
    mask = (index % 8 == 5) ? 8'($urandom_range(1, 255)) : 8'hff;
    return make_flit(addr, opcode, mask, random_data());
  endfunction

  // random traffic: four live sectors per slice, each retired after six uses. A third are one-hot sectors that a
  // fence can check, one request in eight goes to a sector shared by every slice (add only, so order is free).
  function automatic item_t random_item(int slice);
    int slot = $urandom_range(0, 3);
    longint index;
    logic [34:0] addr;
    logic [7:0] mask = 8'($urandom_range(1, 255));
    flit_t flit;
    int gap = ($urandom_range(0, 99) < random_gap_pct) ? $urandom_range(1, 3) : 0;
    if ($urandom_range(0, 7) == 0) begin
      int shared = $urandom_range(0, 7);
      addr = sector_addr(6, 1'b0, 0, shared + 16 * int'(random_next[0] / 64), 40 + shared, bit'(shared % 2));
      return {make_flit(addr, 4'd0, mask, random_data()), 16'(gap)};
    end
    if (random_uses[slice][slot] >= 6 || random_uses[slice][slot] == 0) begin
      random_sector[slice][slot] = random_next[slice];
      random_next[slice]++;
      random_uses[slice][slot] = 0;
    end
    random_uses[slice][slot]++;
    index = random_sector[slice][slot];
    if (index % 3 == 0) begin
      addr = sector_addr(4, 1'b1, slice, int'(index), int'(index % 16), bit'((index / 3 + slice) % 2));
      flit = tracked_flit(addr, mask);
    end else begin
      addr = sector_addr(2, 1'b0, slice, int'(index), int'(index % 16), bit'((index + slice) % 2));
      flit = make_flit(addr, random_opcodes ? 4'($urandom_range(0, 4)) : 4'd0, mask, random_data());
    end
    return {flit, 16'(gap)};
  endfunction

  // clk edge: handshakes, checks and drivers
  always @(posedge clk) begin
    logic [7:0] accepted_now;
    bit all_seen;
    cycle = cycle + 1;
    if (cycle > RUN_LIMIT) begin
      fail("watchdog: run limit reached");
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end

    // core reset outputs
    if (!rst_n) begin
      core_low_edges++;
      after_release = 1'b0;
      if (core_low_edges >= 5 && in_ready != 8'd0) begin
        fail($sformatf("ingress_ready %b high during core reset", in_ready));
      end
      if (core_low_edges >= 4 && out_valid != 2'd0) begin
        fail($sformatf("egress valid %b high during core reset", out_valid));
      end
      if (core_low_edges >= 4 && fence_ack != 8'd0) begin
        fail($sformatf("fence_ack %b high during core reset", fence_ack));
      end
    end else begin
      if (core_low_edges > 0) begin
        release_edge = cycle;
        after_release = 1'b1;
        for (int s = 0; s < slice_count; s++) begin
          ready_seen[s] = 1'b0;
        end
        resync();
        for (int s = 0; s < slice_count; s++) begin
          if (fence_req[s]) begin
            fence_rise[s] = cycle;
          end
        end
      end
      core_low_edges = 0;
      if (after_release) begin
        for (int s = 0; s < slice_count; s++) begin
          if (in_ready[s]) begin
            ready_seen[s] = 1'b1;
          end else if (!ready_seen[s] && cycle - release_edge > 80) begin
            fail($sformatf("ingress%0d_ready still low %0d cycles after the core reset", s, cycle - release_edge));
            ready_seen[s] = 1'b1;
          end
        end
        if (in_ready == 8'd0 && (out_valid != 2'd0 || fence_ack != 8'd0)) begin
          fail("egress valid or fence_ack high before the tag stores are cleared");
        end
        all_seen = 1'b1;
        for (int s = 0; s < slice_count; s++) begin
          all_seen &= ready_seen[s];
        end
        if (all_seen) after_release = 1'b0;
      end
    end

    // fence monitor, before this edge's transfers
    for (int s = 0; s < slice_count; s++) begin
      if (fence_req[s] && !fence_req_seen[s] && rst_n) begin
        fence_snapshot(s);
      end
      // a core reset may start from any state, and the reset checks above rule while it is low
      if (fence_ack[s] && !fence_ack_seen[s] && rst_n) begin
        if (!fence_req[s]) begin
          fail($sformatf("fence_ack[%0d] rose without fence_req", s));
        end
        fence_check(s);
      end
      if (!fence_ack[s] && fence_ack_seen[s] && fence_req[s] && rst_n) begin
        fail($sformatf("fence_ack[%0d] fell while fence_req was high", s));
      end
    end
    fence_req_seen = fence_req;
    fence_ack_seen = fence_ack;

    // egress
    for (int e = 0; e < 2; e++) begin
      if (held[e]) begin
        if (!out_valid[e]) begin
          fail($sformatf("egress%0d valid withdrawn before the transfer", e));
        end else if (out_flit[e] !== held_flit[e]) begin
          fail($sformatf("egress%0d payload changed while waiting for ready (sector %h)", e, held_flit[e].addr));
        end
      end
      held[e] = 1'b0;
      if (out_valid[e] && out_ready[e] && rst_n) begin
        egress_transfer(e, out_flit[e]);
      end else if (out_valid[e] && rst_n) begin
        held[e] = 1'b1;
        held_flit[e] = out_flit[e];
      end
    end
    for (int e = 0; e < 2; e++) begin
      case (ready_mode[e])
        0: out_ready[e] <= 1'b1;
        1: out_ready[e] <= 1'b0;
        2: out_ready[e] <= ($urandom_range(0, 99) < ready_pct[e]);
        default: out_ready[e] <= (cycle % ready_period[e] == 0);
      endcase
    end
    if (timeout_check && cycle % 32 == 0) begin
      check_late_probes();
    end

    // ingress
    accepted_now = in_valid & in_ready;
    for (int s = 0; s < slice_count; s++) begin
      if (accepted_now[s]) begin
        if (rst_n && core_low_edges == 0) begin
          accept_request(s, in_flit[s]);
        end
        queues.pop(s);
        head_open[s] = 1'b0;
      end
      if (measure_stalls && in_valid[s] && !in_ready[s]) begin
        stall_cycles[s]++;
        last_stall[s] = cycle;
        if (first_stall[s] < 0) begin
          first_stall[s] = cycle;
          stall_accepts[s] = accepted[s];
        end
      end
      if (cycle >= window_start && cycle < window_end) begin
        window_offered += longint'(in_valid[s]);
        window_accepted += longint'(accepted_now[s]);
      end
      if (generator[s] == 1 && queues.size(s) == 0) begin
        queues.push(s, workload_flit(s), 0);
      end
      if (generator[s] == 2 && queues.size(s) == 0) begin
        queues.push_item(s, random_item(s));
      end
      if (queues.size(s) == 0) begin
        in_valid[s] <= 1'b0;
      end else begin
        if (!head_open[s]) begin
          head_open[s] = 1'b1;
          gap_left[s] = int'(queues.head(s).gap);
        end
        if (gap_left[s] > 0) begin
          gap_left[s]--;
          in_valid[s] <= 1'b0;
        end else begin
          in_valid[s] <= 1'b1;
          in_flit[s] <= queues.head(s).flit;
        end
      end
    end

    // fence handshakes
    for (int s = 0; s < slice_count; s++) begin
      case (fence_state[s])
        0: begin
          if (fence_start[s]) begin
            fence_start[s] = 1'b0;
            fence_req[s] <= 1'b1;
            fence_state[s] = 1;
            fence_begin[s] = cycle;
          end
        end
        1: begin
          if (fence_ack[s] && !fence_hold[s]) begin
            fence_req[s] <= 1'b0;
            fence_state[s] = 2;
            if (cycle - fence_begin[s] > fence_latency_max) begin
              fence_latency_max = cycle - fence_begin[s];
            end
            if (cycle - fence_begin[s] > 500) begin
              $display("fence on slice %0d took %0d cycles", s, cycle - fence_begin[s]);
            end
          end else if (!fence_ack[s] && cycle - fence_begin[s] > fence_limit && ready_mode[0] != 1
                       && ready_mode[1] != 1 && rst_n) begin
            fail($sformatf("fence on slice %0d not acknowledged after %0d cycles", s, fence_limit));
            fence_begin[s] = cycle;
          end
        end
        default: begin
          if (!fence_ack[s]) begin
            fence_state[s] = 0;
            fence_busy[s] = 1'b0;
          end
        end
      endcase
    end
  end

  // reg_clk edge: register port checks
  int reg_core_low = 0;
  int reg_low = 0;
  logic reg_ack_seen = 1'b0;
  logic reg_req_seen = 1'b0;
  realtime reg_ack_rise = 0;
  realtime rst_fall_time = 0;
  always @(negedge rst_n) rst_fall_time = $realtime;

  always @(posedge reg_clk) begin
    reg_core_low = rst_n ? 0 : reg_core_low + 1;
    reg_low = reg_rst_n ? 0 : reg_low + 1;
    // the core's reset state reaches this side through a two-flop synchronizer, so an acknowledge already on its
    // way may still show in the first three edges
    if (reg_ack && (reg_core_low >= 4 || reg_low >= 2)) begin
      $display("reg_ack at %0t: reg_req %b, core reset low for %0d reg_clk edges, register reset for %0d, ack rose at %0t, rst_n fell at %0t",
               $realtime, reg_req, reg_core_low, reg_low, reg_ack_rise, rst_fall_time);
      fail($sformatf("reg_ack high %0d reg_clk edges into a %s reset", (reg_low >= 2) ? reg_low : reg_core_low,
                     (reg_low >= 2) ? "register" : "core"));
    end
    if (reg_low >= 2 && reg_rdata != 32'd0) begin
      fail($sformatf("reg_rdata %h not cleared by the register reset", reg_rdata));
    end
    if (reg_ack && !reg_ack_seen && !reg_req_seen && reg_low == 0 && reg_core_low == 0) begin
      fail("reg_ack rose without reg_req");
    end
    if (reg_ack && !reg_ack_seen) reg_ack_rise = $realtime;
    reg_ack_seen = reg_ack;
    reg_req_seen = reg_req;
  end

  // program steps run on the falling edge, half a cycle from the design's edges
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic void push(int slice, flit_t flit, int gap = 0);
    queues.push(slice, flit, gap);
  endfunction

  task automatic wait_ingress_empty(int limit = 20000);
    int waited = 0;
    while (waited < limit) begin
      bit empty = 1'b1;
      for (int s = 0; s < slice_count; s++) begin
        if (queues.size(s) != 0 || generator[s] != 0) empty = 1'b0;
      end
      if (empty) break;
      tick();
      waited++;
    end
    if (waited >= limit) fail("ingress queues did not empty");
  endtask

  task automatic withdraw_all();
    for (int s = 0; s < slice_count; s++) begin
      queues.clear(s);
      generator[s] = 0;
    end
    tick();
  endtask

  task automatic wait_egress_quiet(int quiet, int limit = 20000);
    int idle = 0;
    int waited = 0;
    while (idle < quiet && waited < limit) begin
      tick();
      waited++;
      idle = (out_valid == 2'd0) ? idle + 1 : 0;
    end
    if (waited >= limit) fail("egress did not go quiet");
  endtask

  task automatic fence(logic [7:0] slices);
    int waited = 0;
    for (int s = 0; s < slice_count; s++) begin
      if (slices[s]) begin
        fence_busy[s] = 1'b1;
        fence_start[s] = 1'b1;
      end
    end
    while ((fence_busy & slices) != 8'd0 && waited < 4 * FENCE_LIMIT) begin
      tick();
      waited++;
    end
    if (waited >= 4 * FENCE_LIMIT) fail($sformatf("fence %b did not complete", slices));
  endtask

  // request inputs driven after each acknowledge, random unless a test fixes them
  bit          after_fixed = 1'b0;
  logic [40:0] after_value;

  // four-phase register access on the falling edge of reg_clk
  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            input bit timed = 1'b1);
    int waited;
    @(negedge reg_clk);
    waited = 0;
    while (reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack) fail("reg_ack stuck high before an access");
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", addr));
    end else if (timed && waited > 8) begin
      fail($sformatf("reg_ack rose %0d reg_clk cycles after reg_req (address 0x%02h)", waited, addr));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;

    // the other inputs are free once the acknowledge is seen, so the core must neither sample them again nor
    // act on a write that they show
    if (after_fixed) begin
      {reg_write, reg_addr, reg_wdata} = after_value;
    end else begin
      reg_write = 1'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;
    end
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack && reg_rdata !== rdata) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high (address 0x%02h)", rdata, reg_rdata,
                       addr));
      end
    end while (reg_ack && waited < 400);
    if (reg_ack) begin
      fail("reg_ack did not fall");
    end else if (timed && waited > 8) begin
      fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req fell", waited));
    end
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;
    reg_access(1'b0, addr, 32'd0, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, addr, rdata, value));
    end
  endtask

  task automatic set_timeout(int ticks);
    reg_write_word(8'h01, 32'(ticks));
    timeout_ticks = (ticks % 64 == 0) ? 1 : ticks % 64;
  endtask

  task automatic core_reset(real low_ns);
    @(negedge clk);
    #0.3 rst_n = 1'b0;
    #(low_ns) rst_n = 1'b1;
  endtask

  task automatic wait_ready_all();
    int waited = 0;
    while (in_ready != 8'hff && waited < 200) begin
      tick();
      waited++;
    end
    if (in_ready != 8'hff) fail("ingress_ready not high after reset");
  endtask

  // ACCEPT_Sn against the bench's count, and the transfer identity of the flush and merge counters
  task automatic check_counters(string what);
    logic [31:0] rdata;
    longint flushes [2];
    longint merges [2];
    for (int s = 0; s < slice_count; s++) begin
      reg_expect(8'h20 + 8'(s), 32'(accepted[s]), $sformatf("%s ACCEPT_S%0d", what, s));
    end
    for (int e = 0; e < 2; e++) begin
      flushes[e] = 0;
      for (int cause = 0; cause < 3; cause++) begin
        reg_access(1'b0, 8'h10 + 8'(2 * cause + e), 32'd0, rdata);
        flushes[e] += rdata;
      end
      reg_access(1'b0, 8'h16 + 8'(e), 32'd0, rdata);
      merges[e] = rdata;
      if (flushes[e] - merges[e] != transfers[e]) begin
        fail($sformatf("%s egress%0d: %0d flushes - %0d merges, but %0d transfers", what, e, flushes[e], merges[e],
                       transfers[e]));
      end
    end
  endtask

  // drain: fence every slice, then L2 must equal the expected image
  task automatic drain_and_compare();
    int sectors = 0;
    withdraw_all();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    fence(8'hff);
    foreach (expect_image[key]) begin
      sectors++;
      if (l2_of(key[34:0]) !== expect_image[key]) begin
        logic [255:0] have = l2_of(key[34:0]);
        for (int lane = 0; lane < lane_count; lane++) begin
          if (have[32*lane +: 32] !== expect_image[key][32*lane +: 32]) begin
            fail($sformatf("sector %h lane %0d: L2 has %h, expected %h", key[34:0], lane, have[32*lane +: 32],
                           expect_image[key][32*lane +: 32]));
          end
        end
      end
    end
    $display("drain: %0d sectors compared, %0d + %0d egress transfers", sectors, transfers[0], transfers[1]);
  endtask

  // workload
  task automatic test_workload();
    longint window_cycles = 2000;
    longint start;
    longint permille;
    set_timeout(63);
    combine_model = 1'b1;
    for (int s = 0; s < slice_count; s++) begin
      gen_index[s] = s % 4;
      generator[s] = 1;
    end
    tick();
    start = cycle;
    window_start = start + 700;
    window_end = window_start + window_cycles;
    while (cycle < window_end) tick();
    for (int s = 0; s < slice_count; s++) begin
      generator[s] = 0;
    end
    permille = 10000 * window_accepted / (SLICES * window_cycles);
    $display("FIGURE accept_pct %0d.%02d", permille / 100, permille % 100);
    $display("workload: %0d of %0d offered requests accepted in the window", window_accepted, window_offered);
    if (window_offered != SLICES * window_cycles) begin
      fail($sformatf("bench offered %0d requests in the window, not %0d", window_offered,
                     SLICES * window_cycles));
    end
    wait_ingress_empty();
    wait_egress_quiet(40);
    for (int s = 0; s < slice_count; s++) begin
      reg_expect(8'h28 + 8'(s), 32'(combine_expected[s]), $sformatf("COMBINE_S%0d", s));
    end
    $display("workload: %0d requests, %0d combined", accepted.sum(), combine_expected.sum());
  endtask

  // eviction latency and displaced sectors sent again
  task automatic watch_request(int slice, flit_t flit, int gap = 0);
    watch_slice = slice;
    watch_addr = flit.addr;
    watch_accept = -1;
    watch_edge = -1;
    watch_armed = 1'b1;
    push(slice, flit, gap);
    for (int waited = 0; waited < 60 && watch_edge < 0; waited++) tick();
    watch_armed = 1'b0;
  endtask

  // the first transfer after a watched request must be this sector with this opcode
  function automatic void expect_first(int slice, logic [34:0] sector, logic [3:0] opcode, string what);
    if (watch_edge < 0 || watch_accept < 0) begin
      fail($sformatf("slice %0d: %s, nothing reached egress", slice, what));
    end else if (watch_flit.addr != sector || watch_flit.opcode != opcode) begin
      fail($sformatf("slice %0d: %s, first transfer is %h opcode %0d, expected %h opcode %0d", slice, what,
                     watch_flit.addr, watch_flit.opcode, sector, opcode));
    end else if (watch_edge - watch_accept > 9) begin
      fail($sformatf("slice %0d: %s, sector %h reached egress after %0d cycles", slice, what, sector,
                     watch_edge - watch_accept));
    end
  endfunction

  // Four sectors of one set written back with rising ages, the oldest brought back into a hot entry, then a new
  // sector of the set: the victim is the oldest way that is not held. A request with another opcode to the
  // youngest, still in its bank, then flushes that copy first. That flush is an eviction, and no fence runs
  // meanwhile, so FLUSH_FENCE of its egress stays as it was.
  task automatic victim_order(int slice, int set, int index);
    logic [34:0] resident [4];
    longint sent;
    logic [31:0] fenced;
    bit egress;
    for (int j = 0; j < 4; j++) begin
      resident[j] = sector_addr(5, 1'b0, slice, index + j, set, bit'(j % 2));
    end
    egress = egress_of(resident[3]);
    reg_access(1'b0, 8'h14 + 8'(egress), 32'd0, fenced);
    for (int j = 0; j < 4; j++) begin
      push(slice, add_flit(resident[j]), (j == 0) ? 0 : 20);
    end
    for (int j = 0; j < 4; j++) begin
      push(slice, add_flit(sector_addr(5, 1'b0, slice, index + 4 + j, (set + 1) % 64, bit'(j % 2))));
    end
    wait_slice_empty(slice);
    tick(20);
    wait_egress_quiet(10);

    // a tag hit with the same opcode fills, and flushes nothing
    sent = transfers[0] + transfers[1];
    push(slice, add_flit(resident[0]));
    wait_slice_empty(slice);
    tick(20);
    if (transfers[0] + transfers[1] != sent) begin
      fail($sformatf("slice %0d: sector %h brought back from its bank caused a flush", slice, resident[0]));
    end

    watch_request(slice, add_flit(sector_addr(5, 1'b0, slice, index + 8, set, 1'b0)));
    expect_first(slice, resident[1], 4'd0, "victim of a set with way 0 held");
    wait_egress_quiet(10);
    watch_request(slice, make_flit(resident[3], 4'd4, 8'hff, random_data()));
    expect_first(slice, resident[3], 4'd0, "conflict with a copy in its bank");
    wait_egress_quiet(10);
    reg_expect(8'h14 + 8'(egress), fenced, $sformatf("slice %0d: FLUSH_FENCE_E%0d after a conflict with a copy in its bank",
                                                     slice, egress));
  endtask

  // Four sectors of one set written back with equal or rising ages, and a new sector of the set right after the
  // write-backs: the victim is way 0. Rounds are 64 cycles (four ticks) apart, so that bit 2 of the ages differs.
  task automatic age_victim(int slice, int set, int index);
    logic [34:0] resident [4];
    longint start = cycle;
    for (int j = 0; j < 4; j++) begin
      resident[j] = sector_addr(5, 1'b0, slice, index + j, set, bit'(j % 2));
      push(slice, add_flit(resident[j]));
    end
    for (int j = 0; j < 4; j++) begin
      push(slice, add_flit(sector_addr(5, 1'b0, slice, index + 4 + j, (set + 1) % 64, bit'(j % 2))));
    end
    wait_slice_empty(slice);
    tick(8);
    watch_request(slice, add_flit(sector_addr(5, 1'b0, slice, index + 8, set, 1'b0)));
    expect_first(slice, resident[0], 4'd0, "victim of a set written back together");
    while (cycle < start + 64) tick();
  endtask

  // Consecutive misses that fill the write-back slots in order, the one in slot N from a set whose other three
  // ways are held by hot entries, then a miss to that set: it takes over slot N, whose sector leaves first.
  task automatic convert_slots(int slice, int set, int index);
    for (int slot = 0; slot < 4; slot++) begin
      logic [34:0] same [4];
      int base = index + 10 * slot;
      fence(8'd1 << slice);
      wait_egress_quiet(10);
      for (int j = 0; j < 4; j++) same[j] = sector_addr(5, 1'b0, slice, base + j, set + slot, bit'(j % 2));
      for (int j = 0; j < slot; j++) push(slice, add_flit(sector_addr(5, 1'b0, slice, base + 4 + j, set + 4, 1'b0)));
      for (int j = 0; j < 4; j++) push(slice, add_flit(same[j]));
      watch_request(slice, add_flit(sector_addr(5, 1'b0, slice, base + 8, set + slot, 1'b1)));
      expect_first(slice, same[0], 4'd0, $sformatf("takeover of write-back slot %0d", slot));
      wait_slice_empty(slice);
      tick(10);
    end
  endtask

  // Four sectors of one set, refreshed in a chosen order 20 cycles apart and written back, one of them brought
  // back into a hot entry, then a new sector of the set: the victim is the oldest way that is not held, for every
  // pair of held way and oldest free way.
  task automatic victim_pairs(int slice);
    int round = 0;
    for (int held = 0; held < 4; held++) begin
      for (int oldest = 0; oldest < 4; oldest++) begin
        logic [34:0] resident [4];
        logic [34:0] newcomer;
        int order [4];
        int next = 2;
        int set = 40 + round;
        longint accept;
        if (oldest == held) continue;
        order[0] = held;
        order[1] = oldest;
        for (int j = 0; j < 4; j++) begin
          if (j != held && j != oldest) begin
            order[next] = j;
            next++;
          end
        end
        for (int j = 0; j < 4; j++) begin
          resident[j] = sector_addr(5, 1'b0, slice, 800 + 10 * round + j, set, bit'(j % 2));
          push(slice, add_flit(resident[j]));
        end
        for (int j = 0; j < 4; j++) push(slice, add_flit(resident[order[j]]), (j == 0) ? 0 : 20);
        for (int j = 0; j < 4; j++) push(slice, add_flit(sector_addr(5, 1'b0, slice, 805 + 10 * round + j, 52 + round, 1'b0)));
        wait_slice_empty(slice);
        tick(20);
        push(slice, add_flit(resident[held]));
        wait_slice_empty(slice);
        tick(10);
        newcomer = sector_addr(5, 1'b0, slice, 809 + 10 * round, set, 1'b1);
        follow(newcomer);
        push(slice, add_flit(newcomer));
        wait_slice_empty(slice);
        tick(30);
        accept = accepted_at(newcomer, 0);
        for (int j = 0; j < 4; j++) begin
          longint key = key_of(resident[j]);
          bit sent = last_transfer_of.exists(key) && last_transfer_of[key] > accept;
          if (sent != (j == oldest)) begin
            fail($sformatf("victim order: slice %0d way %0d held, way %0d oldest, sector of way %0d %s", slice, held,
                           oldest, j, sent ? "evicted" : "not evicted"));
          end
        end
        round++;
      end
    end
  endtask

  // Three or four misses in a row displace sectors into write-back slots 0 to N, sector A first and X into slot N,
  // and then A and X are sent again. A waits for its write-back, so X waits in the skid buffer, and when X reaches
  // stage M its write-back is still queued behind slot N-1. X must wait for it too, so it keeps one copy.
  task automatic skid_slots(int slice);
    for (int slot = 1; slot < 4; slot++) begin
      logic [34:0] first;
      logic [34:0] target;
      int index = 900 + 20 * slot;
      fence(8'd1 << slice);
      first = sector_addr(5, 1'b1, slice, index, 56, 1'b0);
      target = sector_addr(5, 1'b1, slice, index + 1, 57 + slot, 1'b1);
      follow(first);
      follow(target);
      push(slice, tracked_flit(first, 8'hff));
      for (int j = 1; j < slot; j++) push(slice, add_flit(sector_addr(5, 1'b0, slice, index + 1 + j, 56, bit'(j % 2))));
      push(slice, tracked_flit(target, 8'hff));
      for (int j = slot + 1; j < 4; j++) push(slice, add_flit(sector_addr(5, 1'b0, slice, index + 4 + j, 60 + j, 1'b0)));
      for (int j = 0; j <= slot; j++) push(slice, add_flit(sector_addr(5, 1'b0, slice, index + 10 + j, 61, bit'(j % 2))));
      push(slice, tracked_flit(first, 8'hff));
      push(slice, tracked_flit(target, 8'hff));
      wait_slice_empty(slice);
      tick(20);
      fence(8'd1 << slice);
      if (transfers_of(first) != 1 || transfers_of(target) != 1) begin
        fail($sformatf("skid and write-back slot %0d: slice %0d sectors %h and %h reached egress %0d and %0d times, once expected",
                       slot, slice, first, target, transfers_of(first), transfers_of(target)));
      end
    end
  endtask

  task automatic test_evict();
    logic [34:0] umax_first [2];
    logic [255:0] umax_data [2];
    logic [34:0] returning [3][4];
    set_timeout(63);
    fork
      victim_pairs(0);
      victim_pairs(1);
      victim_pairs(2);
      victim_pairs(3);
      victim_pairs(4);
      victim_pairs(5);
      victim_pairs(6);
      victim_pairs(7);
    join
    fence(8'hff);
    fork
      skid_slots(0);
      skid_slots(1);
      skid_slots(2);
      skid_slots(3);
      skid_slots(4);
      skid_slots(5);
      skid_slots(6);
      skid_slots(7);
    join
    fence(8'hff);
    wait_egress_quiet(10);
    for (int s = 0; s < slice_count; s++) begin
      logic [34:0] resident [4];
      logic [34:0] other;
      flit_t flit;
      bit egress = bit'(s % 2);
      int base = 8 * s;

      // bank victim: four ways of one set written back, then two new sectors of that set
      for (int j = 0; j < 4; j++) begin
        resident[j] = sector_addr(5, 1'b0, s, j, base, egress);
        push(s, add_flit(resident[j]));
      end
      for (int j = 0; j < 4; j++) begin
        push(s, add_flit(sector_addr(5, 1'b0, s, 10 + j, base + 1 + j, ~egress)));
      end
      wait_ingress_empty();
      wait_egress_quiet(30);
      for (int round = 0; round < 2; round++) begin
        flit = add_flit(sector_addr(5, 1'b0, s, 20 + round, base, ~egress));
        watch_request(s, flit);
        if (watch_edge < 0 || watch_accept < 0) begin
          fail($sformatf("slice %0d: no eviction seen after the miss to sector %h", s, flit.addr));
        end else begin
          bit known = 1'b0;
          for (int j = 0; j < 4; j++) known |= (watch_flit.addr == resident[j]);
          if (!known) begin
            fail($sformatf("slice %0d: first transfer after the miss to %h is sector %h, not a resident of the set",
                           s, flit.addr, watch_flit.addr));
          end
          if (watch_edge - watch_accept > 9) begin
            fail($sformatf("slice %0d: evicted sector %h reached egress %0d cycles after the evicting request",
                           s, watch_flit.addr, watch_edge - watch_accept));
          end
          $display("evict: slice %0d victim %h after %0d cycles", s, watch_flit.addr, watch_edge - watch_accept);
        end
        wait_egress_quiet(20);
      end

      // opcode conflict: the held copy leaves first
      other = sector_addr(5, 1'b0, s, 30, base + 5, egress);
      push(s, add_flit(other));
      push(s, add_flit(other));
      tick(16);
      wait_egress_quiet(10);
      flit = make_flit(other, 4'd4, 8'hff, random_data());
      watch_request(s, flit);
      if (watch_edge < 0 || watch_accept < 0) begin
        fail($sformatf("slice %0d: conflict on sector %h flushed nothing", s, other));
      end else begin
        if (watch_flit.addr != other || watch_flit.opcode != 4'd0) begin
          fail($sformatf("slice %0d: conflict on %h, first transfer is %h opcode %0d", s, other, watch_flit.addr,
                         watch_flit.opcode));
        end
        if (watch_edge - watch_accept > 9) begin
          fail($sformatf("slice %0d: conflict flush of %h reached egress after %0d cycles", s, other,
                         watch_edge - watch_accept));
        end
        $display("evict: slice %0d conflict flush after %0d cycles", s, watch_edge - watch_accept);
      end
      wait_egress_quiet(20);

      // every way of a set held by hot entries, then a fifth sector of the set
      if (s == 0) begin
        for (int j = 0; j < 4; j++) begin
          push(s, add_flit(sector_addr(5, 1'b0, s, 40 + j, base + 6, bit'(j % 2))));
        end
        wait_ingress_empty();
        tick(12);
        wait_egress_quiet(10);
        flit = add_flit(sector_addr(5, 1'b0, s, 44, base + 6, egress));
        watch_request(s, flit);
        $display("evict: all ways held, first transfer after %0d cycles", watch_edge - watch_accept);
        wait_egress_quiet(20);
      end

      // a displaced sector sent again 0 to 3 cycles after the miss that displaced it
      for (int gap = 0; gap < 4; gap++) begin
        for (int same_set = 0; same_set < 2; same_set++) begin
          logic [34:0] first;
          int index = 100 + 10 * gap + 5 * same_set;
          first = sector_addr(5, 1'b0, s, index, base + 2, bit'(gap % 2));
          push(s, add_flit(first));
          for (int j = 1; j < 4; j++) begin
            push(s, add_flit(sector_addr(5, 1'b0, s, index + j, base + 2 + j, bit'(j % 2))));
          end
          push(s, add_flit(sector_addr(5, 1'b0, s, index + 4, same_set ? base + 2 : base + 7, egress)));
          push(s, add_flit(first), gap);
          push(s, add_flit(first));
          wait_ingress_empty();
        end
      end

      // every way of a set held, and a fifth sector of the set flushes one while requests keep merging into all
      for (int round = 0; round < 3; round++) begin
        logic [34:0] crowd [5];
        for (int j = 0; j < 5; j++) begin
          crowd[j] = sector_addr(5, 1'b0, s, 200 + 10 * round + j, base + 6, bit'(j % 2));
        end
        for (int j = 0; j < 4; j++) push(s, add_flit(crowd[j]));
        for (int i = 0; i < 15; i++) push(s, add_flit(crowd[(i + round) % 5]));
        wait_ingress_empty();
      end
      fence(8'd1 << s);
      wait_egress_quiet(10);

      // victim order and a conflict with a copy in a bank
      victim_order(s, (base + 9) % 64, 700);
      convert_slots(s, (base + 32) % 64, 760);
      for (int round = 0; round < 3; round++) begin
        age_victim(s, (base + 24 + 2 * round) % 64, 720 + 10 * round);
      end

      // four displaced sectors sent again while their write-backs are queued, the later ones from the skid buffer
      for (int gap = 0; gap < 3; gap++) begin
        for (int j = 0; j < 4; j++) begin
          returning[gap][j] = sector_addr(5, 1'b1, s, 600 + 10 * gap + j, (base + 16 + j) % 64, bit'(j % 2));
          follow(returning[gap][j]);
          push(s, tracked_flit(returning[gap][j], 8'hff));
        end
        for (int j = 0; j < 4; j++) push(s, add_flit(sector_addr(5, 1'b0, s, 605 + 10 * gap + j, (base + 20 + j) % 64, 1'b0)));
        for (int j = 0; j < 4; j++) push(s, tracked_flit(returning[gap][j], 8'hff), (j == 0) ? gap : 0);
        wait_ingress_empty();
      end

      // cases found by the protocol models
      forwarded_misses(s, (base + 8) % 64, 300);
      crowded_set(s, (base + 11) % 64, 400);
      umax_write_back(s, (base + 12) % 64, 500, 1'b1, umax_first[0], umax_data[0]);
      umax_write_back(s, (base + 13) % 64, 510, 1'b0, umax_first[1], umax_data[1]);
      tick(20);
      fence(8'd1 << s);
      wait_egress_quiet(10);
      check_umax_order(umax_first[0], umax_data[0], "umax taken over from the write-back queue");
      check_umax_order(umax_first[1], umax_data[1], "umax written back and fenced");

      // a sector sent again while its write-back was queued waited for it, so it has one copy
      for (int gap = 0; gap < 3; gap++) begin
        for (int j = 0; j < 4; j++) begin
          if (transfers_of(returning[gap][j]) != 1) begin
            fail($sformatf("slice %0d: sector %h sent again during its write-back reached egress %0d times, once expected",
                           s, returning[gap][j], transfers_of(returning[gap][j])));
          end
        end
      end
    end
  endtask

  // full-rate streams: every offered cycle must be accepted
  function automatic logic [34:0] stream_addr(int pattern, int slice, longint sector, int set_mode);
    int set;
    case (set_mode)
      0: set = int'(sector % 8) + 8 * (slice % 4);
      1: set = int'(sector % 64);
      2: set = 7 + slice;
      default: set = (sector == 0) ? 24 + slice : 7 + slice;
    endcase
    return sector_addr(7, 1'b0, slice, int'(sector) + 1000 * pattern, set, bit'((sector + slice) % 2));
  endfunction

  task automatic run_stream(int pattern, logic [7:0] slices, int length, bit bounded = 1'b0);
    longint start_count [SLICES];
    longint held_most;
    for (int s = 0; s < slice_count; s++) begin
      start_count[s] = accepted[s];
      stall_cycles[s] = 0;
      if (!slices[s]) continue;
      for (int i = 0; i < length; i++) begin
        longint sector;
        case (pattern)
          // returning: the new sector of each round comes back from the buffer (eight sectors in turn)
          0: sector = (i / 4 + i % 4) % 8;
          // all four streams change sector in one round, each sector used four times
          1, 2: sector = 4 * (i / 16) + i % 4;
          // all four streams change sector in one round, back to sectors held in the banks
          4: sector = 4 * ((i / 16) % 2) + i % 4;
          // a new sector of one set in every other request, and a hit on one sector of another set between them
          5: sector = (i % 2 == 0) ? 1 + i / 2 : 0;
          // staggered streams, all in one set
          default: sector = i / 4 + i % 4;
        endcase
        push(s, add_flit(stream_addr(pattern, s, sector, (pattern == 5) ? 3
                                     : (pattern == 0) ? 0 : ((pattern == 1 || pattern == 4) ? 1 : 2))));
      end
    end
    tick();
    measure_stalls = 1'b1;
    wait_ingress_empty();
    measure_stalls = 1'b0;
    for (int s = 0; s < slice_count; s++) begin
      if (!slices[s]) continue;
      if (stall_cycles[s] != 0 && !bounded) begin
        fail($sformatf("stream pattern %0d: slice %0d held %0d of %0d requests", pattern, s, stall_cycles[s],
                       length));
      end
      if (accepted[s] - start_count[s] != length) begin
        fail($sformatf("stream pattern %0d: slice %0d accepted %0d of %0d", pattern, s, accepted[s] - start_count[s],
                       length));
      end
    end
    held_most = 0;
    for (int s = 0; s < slice_count; s++) begin
      if (stall_cycles[s] > held_most) held_most = stall_cycles[s];
    end
    $display("stream: pattern %0d, %0d requests per slice, %0d cycles held on the busiest slice", pattern, length,
             held_most);
    wait_egress_quiet(30);
  endtask

  // One-set patterns on every slice. One request in four is a miss, and each miss flushes one sector, so eight
  // slices at one request per cycle offer two flushes per cycle, the whole rate of the two egress ports. The run
  // must reach that bound within the tolerance. A fence first empties the buffer, because a timeout or an
  // earlier sector of the set would add flushes beyond the ports' rate.
  localparam real ONE_SET_TOLERANCE_PCT = 1.0;
  real one_set_lowest_pct = 100.0;

  task automatic one_set_all(int pattern);
    int length = 320;
    real ports = 2.0;
    real offered = real'(SLICES) / 4.0;
    real bound_pct = 100.0 * ((offered > ports) ? ports / offered : 1.0);
    real rate_pct;
    real lowest_pct = 100.0;
    int lowest_slice = 0;
    longint start;
    longint sent;
    longint last;
`ifdef ONE_SET_BOUND_PCT
    bound_pct = `ONE_SET_BOUND_PCT;
`endif
    fence(8'hff);
    start = cycle;
    sent = transfers[0] + transfers[1];
    run_stream(pattern, 8'hff, length, 1'b1);
    for (int s = 0; s < slice_count; s++) begin
      rate_pct = 100.0 * real'(length) / real'(length + stall_cycles[s]);
      if (rate_pct < lowest_pct) begin
        lowest_pct = rate_pct;
        lowest_slice = s;
      end
    end
    sent = transfers[0] + transfers[1] - sent;
    last = (last_transfer[0] > last_transfer[1]) ? last_transfer[0] : last_transfer[1];
    $display("one-set: pattern %0d on every slice, %.3f requests per cycle on slice %0d (the lowest), bound %.3f; %0d egress transfers in %0d cycles",
             pattern, lowest_pct / 100.0, lowest_slice, bound_pct / 100.0, sent, last - start);
    if (lowest_pct < bound_pct - ONE_SET_TOLERANCE_PCT) begin
      fail($sformatf("one-set pattern %0d: slice %0d accepted %.2f%% of one request per cycle, bound %.2f%% less %.1f",
                     pattern, lowest_slice, lowest_pct, bound_pct, ONE_SET_TOLERANCE_PCT));
    end
    if (lowest_pct < one_set_lowest_pct) one_set_lowest_pct = lowest_pct;
  endtask

  task automatic test_stream();
    set_timeout(63);
    run_stream(0, 8'hff, 256);
    run_stream(1, 8'hff, 320);
    one_set_all(2);
    one_set_all(3);
    $display("FIGURE one_set_accept_pct %.2f", one_set_lowest_pct);
    run_stream(4, 8'hff, 320);

    // The misses of pattern 5 keep their set interlocked, so the sweeper waits there once it arrives. That wait
    // is not for a tag-read slot, which every hit cycle offers, and must not end in a claim of stage M. A fence
    // on every slice first leaves no way to expire during the pattern, because an expired way in the slice would
    // make the sweeper wait for a bank slot, which the pattern never offers, and timeouts in other slices would
    // hold the flushes at the egress ports. Two slices at a time keep the flushes at one per cycle.
    for (int pair = 0; pair < 4; pair++) begin
      fence(8'hff);
      run_stream(5, 8'h03 << (2 * pair), 400);
    end
  endtask

  // opcodes, conflicts, masks and reserved codes, checked against the combine and conflict prediction
  task automatic test_conflict();
    logic [34:0] sector;
    logic [31:0] rdata;
    int values [10] = '{5, -3, 7, -2, 100, -100, 1, 0, 42, -1};
    set_timeout(63);
    combine_model = 1'b1;

    // slice 0: a new opcode on lane 0 with every request, back to back, then spaced
    sector = sector_addr(8, 1'b0, 0, 1, 3, 1'b0);
    for (int i = 0; i < 30; i++) begin
      push(0, make_flit(sector, 4'(i % 5), 8'h01, {224'd0, 32'(values[i % 10])} | (random_data() & ~256'hffffffff)),
           (i < 10) ? 0 : (i < 20 ? 2 : 9));
    end

    // slice 1: pairs of one opcode, so half combine
    sector = sector_addr(8, 1'b0, 1, 2, 4, 1'b1);
    for (int i = 0; i < 24; i++) begin
      push(1, make_flit(sector, 4'((i / 2) % 5), 8'hff, random_data()), i % 3);
    end

    // slice 2: partial masks with min and max, signed values either side of zero
    for (int op = 1; op <= 4; op++) begin
      sector = sector_addr(8, 1'b0, 2, 10 + op, 10 + op, bit'(op % 2));
      for (int i = 0; i < 8; i++) begin
        logic [255:0] data = random_data();
        data[31:0] = 32'(values[i]);
        push(2, make_flit(sector, 4'(op), 8'(1 << (i % 8)) | 8'(i == 5 ? 8'h81 : 8'h00), data), i % 2);
      end
    end

    // slice 3: reserved codes and bit 3 between normal requests
    sector = sector_addr(8, 1'b0, 3, 20, 20, 1'b0);
    foreach (values[i]) begin
      logic [3:0] codes [10] = '{4'd0, 4'd5, 4'd13, 4'd0, 4'd6, 4'd14, 4'd8, 4'd7, 4'd15, 4'd8};
      push(3, make_flit(sector, codes[i], 8'hff, random_data()), i % 2);
    end
    sector = sector_addr(8, 1'b0, 3, 21, 21, 1'b1);
    push(3, make_flit(sector, 4'd9, 8'h0f, random_data()));
    push(3, make_flit(sector, 4'd1, 8'hf0, random_data()));
    push(3, make_flit(sector, 4'd12, 8'h3c, random_data()));
    sector = sector_addr(8, 1'b0, 3, 22, 22, 1'b0);
    push(3, make_flit(sector, 4'd5, 8'hff, random_data()));
    push(3, make_flit(sector, 4'd15, 8'hff, random_data()));

    // slice 4: empty masks, on a new sector and on a held one with another opcode
    push(4, make_flit(sector_addr(8, 1'b0, 4, 30, 30, 1'b0), 4'd0, 8'h00, random_data()));
    sector = sector_addr(8, 1'b0, 4, 31, 31, 1'b1);
    push(4, make_flit(sector, 4'd0, 8'hff, random_data()));
    push(4, make_flit(sector, 4'd0, 8'h00, random_data()));
    push(4, make_flit(sector, 4'd3, 8'h00, random_data()));
    push(4, make_flit(sector, 4'd0, 8'h0f, random_data()));

    // slices 5 to 7: random opcodes, masks and spacing over three sectors each
    for (int s = 5; s < 8; s++) begin
      for (int i = 0; i < 60; i++) begin
        int pick = $urandom_range(0, 2);
        logic [7:0] mask = ($urandom_range(0, 9) == 0) ? 8'h00 : 8'($urandom_range(1, 255));
        push(s, make_flit(sector_addr(8, 1'b0, s, 40 + pick, 40 + pick, bit'(pick % 2)), 4'($urandom_range(0, 15)),
                          mask, random_data()), $urandom_range(0, 2));
      end
    end

    wait_ingress_empty();
    wait_egress_quiet(40);

    // flush counters first, before the held copies reach their timeout
    reg_expect(8'h10, 32'(evict_expected[0]), "FLUSH_EVICT_E0");
    reg_expect(8'h11, 32'(evict_expected[1]), "FLUSH_EVICT_E1");
    reg_expect(8'h12, 32'd0, "FLUSH_TIMEOUT_E0");
    reg_expect(8'h13, 32'd0, "FLUSH_TIMEOUT_E1");
    for (int s = 0; s < slice_count; s++) begin
      reg_expect(8'h20 + 8'(s), 32'(accepted[s]), $sformatf("ACCEPT_S%0d", s));
      reg_expect(8'h28 + 8'(s), 32'(combine_expected[s]), $sformatf("COMBINE_S%0d", s));
    end
    $display("conflict: %0d + %0d conflicts, %0d combined", evict_expected[0], evict_expected[1],
             combine_expected.sum());
    compare_walk();
  endtask

  // Pairs of min and max operands that differ in one bit below equal upper bits, in both orders and on every
  // lane, so that each node of the lane ALUs' comparator trees decides both ways. Each pair merges in a hot
  // entry and leaves in one transfer.
  task automatic compare_walk();
    logic [34:0]  sector [SLICES][64];
    logic [3:0]   opcode [SLICES][64];
    logic [255:0] merged [SLICES][64];
    for (int s = 0; s < slice_count; s++) begin
      for (int i = 0; i < 64; i++) begin
        int position = i / 2;
        logic [255:0] first;
        logic [255:0] second;
        sector[s][i] = sector_addr(8, 1'b0, s, 100 + i, i, bit'((i + s) % 2));
        opcode[s][i] = 4'(1 + (i / 2 + s) % 4);
        first = random_data();
        second = random_data();
        for (int lane = 0; lane < lane_count; lane++) begin
          logic [31:0] upper = (position == 31) ? 32'd0 : ~((32'd2 << position) - 32'd1);
          logic [31:0] high = 32'd1 << position;
          second[32*lane +: 32] = (first[32*lane +: 32] & upper) | (second[32*lane +: 32] & ~upper);
          first[32*lane +: 32] = (i % 2 == 0) ? (first[32*lane +: 32] | high) : (first[32*lane +: 32] & ~high);
          second[32*lane +: 32] = (i % 2 == 0) ? (second[32*lane +: 32] & ~high) : (second[32*lane +: 32] | high);
          merged[s][i][32*lane +: 32] = lane_op(opcode[s][i][2:0], first[32*lane +: 32], second[32*lane +: 32]);
        end
        follow(sector[s][i]);
        push(s, make_flit(sector[s][i], opcode[s][i], 8'hff, first));
        push(s, make_flit(sector[s][i], opcode[s][i], 8'hff, second));
      end
    end
    wait_ingress_empty();
    fence(8'hff);
    wait_egress_quiet(10);
    for (int s = 0; s < slice_count; s++) begin
      for (int i = 0; i < 64; i++) begin
        longint key = key_of(sector[s][i]);
        if (transfers_of(sector[s][i]) != 1) begin
          fail($sformatf("compare walk: sector %h reached egress %0d times, once expected", sector[s][i],
                         transfers_of(sector[s][i])));
        end else if (transfer_log[key][0].opcode != opcode[s][i] || transfer_log[key][0].data != merged[s][i]) begin
          for (int lane = 0; lane < lane_count; lane++) begin
            if (transfer_log[key][0].data[32*lane +: 32] != merged[s][i][32*lane +: 32]) begin
              fail($sformatf("compare walk: slice %0d opcode %0d bit %0d lane %0d merged to %h, expected %h", s,
                             opcode[s][i], i / 2, lane, transfer_log[key][0].data[32*lane +: 32],
                             merged[s][i][32*lane +: 32]));
            end
          end
        end
      end
    end
  endtask

  // sweeper against a miss on the same set
  int sweep_hits [int];

  task automatic sweep_trials(int slice, int variant);
    bit egress = bit'(slice % 2);
    int distance = 16;
    int trial = 0;
    int gap = 0;
    while (trial < 30) begin
      int set = 16 + (trial % 20) * 2;
      int index = 1000 * variant + 10 * trial;
      logic [34:0] early = sector_addr(9, 1'b0, slice, index, set - 12, egress);
      logic [34:0] target = sector_addr(9, 1'b0, slice, index + 1, set, egress);
      logic [34:0] miss = sector_addr(9, 1'b0, slice, index + 2, set, egress);
      logic [34:0] hold [4];
      longint seen_early;
      longint seen_target;
      longint accept_edge;
      int waited;
      trial++;

      // adaptive trials aim at the first offset not yet reached, from the last measured sweeper pace
      // the first trials measure the undisturbed pace, with the miss long after the target's flush
      if (trial > 2) begin
        int want = 4;
        for (int offset = 3; offset >= -3; offset--) begin
          if (!sweep_hits.exists(100 * variant + offset)) want = offset;
        end
        if (want == 4) break;
        gap = distance - 10 + want;
        if (gap < 0) gap = 0;
      end else begin
        gap = 60;
      end

      // the early sector and the target in the bank, four refreshed hot entries elsewhere
      push(slice, add_flit(early));
      push(slice, add_flit(target));
      if (variant == 2) begin
        for (int j = 0; j < 3; j++) begin
          push(slice, add_flit(sector_addr(9, 1'b0, slice, index + 3 + j, set, egress)));
        end
      end
      for (int j = 0; j < 4; j++) begin
        hold[j] = sector_addr(9, 1'b0, slice, index + 6 + j, 50 + j, ~egress);
        push(slice, add_flit(hold[j]));
      end
      seen_early = last_transfer_of.exists(key_of(early)) ? last_transfer_of[key_of(early)] : -1;
      seen_target = last_transfer_of.exists(key_of(target)) ? last_transfer_of[key_of(target)] : -1;
      waited = 0;
      while (waited < 400 && !(last_transfer_of.exists(key_of(early)) && last_transfer_of[key_of(early)] != seen_early)) begin
        if (waited % 12 == 11) begin
          for (int j = 0; j < 4; j++) push(slice, add_flit(hold[j]));
        end
        tick();
        waited++;
      end
      if (waited >= 400) begin
        fail($sformatf("sweep: slice %0d sector %h never timed out", slice, early));
        continue;
      end

      // the miss, timed from the sweeper's flush of the early sector twelve sets before
      accept_watch[slice] = (variant == 1) ? target : miss;
      accept_edge_of[slice] = -1;
      push(slice, add_flit(accept_watch[slice]), gap);
      waited = 0;
      while (waited < 300 && !(last_transfer_of.exists(key_of(target)) && last_transfer_of[key_of(target)] != seen_target)) begin
        if (waited % 12 == 11) begin
          for (int j = 0; j < 4; j++) push(slice, add_flit(hold[j]));
        end
        tick();
        waited++;
      end
      accept_edge = accept_edge_of[slice];
      if (waited < 300 && last_transfer_of[key_of(target)] > last_transfer_of[key_of(early)]) begin
        if (trial <= 2) begin
          // undisturbed, the sweeper reads the target's set 7 cycles before its flush reaches egress
          int measured = int'(last_transfer_of[key_of(target)] - last_transfer_of[key_of(early)]);
          if (trial == 1 || measured < distance) distance = measured;
        end else if (accept_edge >= 0) begin
          int offset = int'(accept_edge + 1 - (last_transfer_of[key_of(early)] + distance - 7));
          sweep_hits[100 * variant + offset] = sweep_hits.exists(100 * variant + offset)
                                               ? sweep_hits[100 * variant + offset] + 1 : 1;
        end
      end
      tick(40);
      wait_egress_quiet(20, 400);
    end
  endtask

  // a hot entry timing out and a request to its sector around that cycle
  task automatic hot_timeout_trials(int slice, int first, int last);
    for (int delay = first; delay <= last; delay++) begin
      logic [34:0] sector = sector_addr(9, 1'b0, slice, 500 + delay, delay % 64, bit'(delay % 2));
      push(slice, add_flit(sector));
      push(slice, add_flit(sector), delay);
      push(slice, add_flit(sector), 3);
      tick(delay + 80);
    end
  endtask

  // directed tests of the protocol models' counterexamples
  task automatic wait_slice_empty(int slice, int limit = 4000);
    int waited = 0;
    while (queues.size(slice) != 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (queues.size(slice) != 0) fail($sformatf("ingress%0d queue did not empty", slice));
  endtask

  task automatic wait_slice_idle(int slice);
    int steady = 0;
    for (int waited = 0; waited < 400 && steady < 10; waited++) begin
      tick();
      steady = in_ready[slice] ? steady + 1 : 0;
    end
    if (steady < 10) fail($sformatf("ingress%0d_ready did not stay high", slice));
  endtask

  // misses to one empty set at cycles 0 and 1 to 3, then three more one per cycle, each taking the tag word of
  // the miss ahead by forwarding
  task automatic forwarded_misses(int slice, int set, int index);
    logic [34:0] chain [3][5];
    for (int spacing = 0; spacing < 3; spacing++) begin
      wait_slice_idle(slice);
      for (int j = 0; j < 5; j++) begin
        chain[spacing][j] = sector_addr(5, 1'b1, slice, index + 10 * spacing + j, (set + spacing) % 64, bit'(j % 2));
        follow(chain[spacing][j]);
        push(slice, tracked_flit(chain[spacing][j], 8'hff), (j == 1) ? spacing : 0);
      end
      wait_slice_empty(slice);
      tick(20);
    end
    fence(8'd1 << slice);
    wait_egress_quiet(10);
    for (int spacing = 0; spacing < 3; spacing++) begin
      longint first = accepted_at(chain[spacing][0], 0);
      longint second = accepted_at(chain[spacing][1], 0);
      if (second - first != spacing + 1) begin
        fail($sformatf("forwarding: slice %0d second miss accepted %0d cycles after the first, not %0d", slice,
                       second - first, spacing + 1));
      end
      for (int j = 0; j < 5; j++) begin
        if (transfers_of(chain[spacing][j]) != 1) begin
          fail($sformatf("forwarding: slice %0d sector %h reached egress %0d times, once expected", slice,
                         chain[spacing][j], transfers_of(chain[spacing][j])));
        end
      end
    end
  endtask

  // HOT_ENTRIES + 1 sectors of one set back to back, then each again: every copy leaves once, the displaced ones
  // as evictions
  task automatic crowded_set(int slice, int set, int index);
    logic [34:0] crowd [5];
    logic [31:0] rdata;
    longint evict_before = 0;
    longint evict_after = 0;
    int sent = 0;
    wait_egress_quiet(10);
    for (int e = 0; e < 2; e++) begin
      reg_access(1'b0, 8'h10 + 8'(e), 32'd0, rdata);
      evict_before += rdata;
    end
    for (int j = 0; j < 5; j++) begin
      crowd[j] = sector_addr(5, 1'b1, slice, index + j, set, bit'(j % 2));
      follow(crowd[j]);
    end
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < 5; j++) push(slice, tracked_flit(crowd[j], 8'hff));
    end
    wait_slice_empty(slice);
    tick(20);
    wait_egress_quiet(10);
    for (int j = 0; j < 5; j++) sent += transfers_of(crowd[j]);
    for (int e = 0; e < 2; e++) begin
      reg_access(1'b0, 8'h10 + 8'(e), 32'd0, rdata);
      evict_after += rdata;
    end
    if (sent == 0 || evict_after - evict_before != sent) begin
      fail($sformatf("crowded set: slice %0d sent %0d flushes of five sectors in one set, %0d counted as evictions",
                     slice, sent, evict_after - evict_before));
    end
    fence(8'd1 << slice);
    wait_egress_quiet(10);
    for (int j = 0; j < 5; j++) begin
      if (transfers_of(crowd[j]) < 1 || transfers_of(crowd[j]) > 2) begin
        fail($sformatf("crowded set: slice %0d sector %h reached egress %0d times", slice, crowd[j],
                       transfers_of(crowd[j])));
      end
    end
  endtask

  // An opcode conflict leaves the hot entry with umax while the tag still holds add, then the entry is written
  // back: into its bank when the displacing miss has another set, or taken over by a miss to its own set.
  task automatic umax_write_back(int slice, int set, int index, bit same_set, output logic [34:0] first,
                                 output logic [255:0] umax_data);
    logic [34:0] others [3];
    first = sector_addr(15, 1'b0, slice, index, set, bit'(slice % 2));
    umax_data = random_data();
    follow(first);
    push(slice, add_flit(first));
    for (int j = 0; j < 3; j++) begin
      others[j] = sector_addr(15, 1'b0, slice, index + 1 + j, set, bit'(j % 2));
      push(slice, add_flit(others[j]));
    end
    push(slice, make_flit(first, 4'd4, 8'hff, umax_data));
    for (int j = 0; j < 3; j++) push(slice, add_flit(others[j]));
    push(slice, add_flit(sector_addr(15, 1'b0, slice, index + 4, same_set ? set : (set + 1) % 64, 1'b0)));
    wait_slice_empty(slice);
  endtask

  function automatic void check_umax_order(logic [34:0] first, logic [255:0] umax_data, string how);
    longint key = key_of(first);
    if (transfers_of(first) != 2) begin
      fail($sformatf("%s: sector %h reached egress %0d times, twice expected", how, first, transfers_of(first)));
    end else if (transfer_log[key][0].opcode != 4'd0 || transfer_log[key][1].opcode != 4'd4
                 || transfer_log[key][1].data != umax_data) begin
      fail($sformatf("%s: sector %h left as opcode %0d then %0d, add then umax with the umax data expected", how,
                     first, transfer_log[key][0].opcode, transfer_log[key][1].opcode));
    end
  endfunction

  // TIMEOUT 1: a hot entry times out while a miss to its set is in stage M at cycles 17 to 34, and its sector
  // follows in the next cycle
  task automatic timeout_miss_trials(int slice, int first, int last);
    bit reached [int];
    int split = 0;
    for (int stage_m = first; stage_m <= last; stage_m++) begin
      int set = 8 + stage_m % 32;
      logic [34:0] hot = sector_addr(4, 1'b1, slice, 800 + stage_m, set, bit'(stage_m % 2));
      logic [34:0] miss = sector_addr(4, 1'b1, slice, 850 + stage_m, set, bit'(stage_m % 2));
      longint key = key_of(hot);
      follow(hot);
      follow(miss);
      push(slice, tracked_flit(hot, 8'hff));
      push(slice, tracked_flit(miss, 8'hff), stage_m - 2);
      push(slice, tracked_flit(hot, 8'hff));
      wait_slice_empty(slice);
      tick(120);
      reached[int'(accepted_at(miss, 0) + 1 - accepted_at(hot, 0))] = 1'b1;
      if (accepted_at(hot, 1) != accepted_at(miss, 0) + 1) begin
        fail($sformatf("timeout and miss: slice %0d sector %h sent again %0d cycles after the miss", slice, hot,
                       accepted_at(hot, 1) - accepted_at(miss, 0)));
      end
      if (transfers_of(hot) == 1) begin
        if (transfer_log[key][0].data[31:0] != 32'd3) begin
          fail($sformatf("timeout and miss: slice %0d sector %h left once with %h", slice, hot,
                         transfer_log[key][0].data[31:0]));
        end
      end else if (transfers_of(hot) == 2) begin
        split++;
        if (transfer_log[key][0].data[31:0] != 32'd1 || transfer_log[key][1].data[31:0] != 32'd2) begin
          fail($sformatf("timeout and miss: slice %0d sector %h left with %h then %h", slice, hot,
                         transfer_log[key][0].data[31:0], transfer_log[key][1].data[31:0]));
        end
      end else begin
        fail($sformatf("timeout and miss: slice %0d sector %h reached egress %0d times", slice, hot,
                       transfers_of(hot)));
      end
    end
    for (int stage_m = first; stage_m <= last; stage_m++) begin
      if (!reached.exists(stage_m)) begin
        fail($sformatf("timeout and miss: no miss in stage M at cycle %0d", stage_m));
      end
    end
    if (split == 0) fail("timeout and miss: the first copy never timed out before the sector came back");
    $display("timeout and miss: slice %0d, %0d of %0d sectors timed out before they came back", slice, split,
             last - first + 1);
  endtask

  // TIMEOUT 1: a fence raised 0 to 35 cycles after a lone request, so that the sweep reads its set around the
  // cycle in which the hot entry times out
  task automatic fence_timeout_trials(int slice, int first, int last);
    bit reached [int];
    for (int offset = first; offset <= last; offset++) begin
      logic [34:0] hot = sector_addr(4, 1'b1, slice, 900 + offset, 1 + offset % 3, bit'(offset % 2));
      longint accept;
      follow(hot);
      push(slice, tracked_flit(hot, 8'hff));
      wait_slice_empty(slice);
      accept = accepted_at(hot, 0);
      while (cycle < accept + offset - 2) tick();
      fence_busy[slice] = 1'b1;
      fence_start[slice] = 1'b1;
      for (int waited = 0; waited < 600 && fence_busy[slice]; waited++) tick();
      reached[int'(fence_rise[slice] - accept)] = 1'b1;
      tick(60);
      if (transfers_of(hot) != 1) begin
        fail($sformatf("fence and timeout: slice %0d sector %h reached egress %0d times, fence %0d cycles after it",
                       slice, hot, transfers_of(hot), fence_rise[slice] - accept));
      end
    end
    for (int offset = (first < 2) ? 2 : first; offset <= last; offset++) begin
      if (!reached.exists(offset)) begin
        fail($sformatf("fence and timeout: slice %0d, no fence raised %0d cycles after the request", slice, offset));
      end
    end
  endtask

  task automatic test_sweep();
    set_timeout(1);
    fork
      sweep_trials(0, 0);
      sweep_trials(3, 1);
      sweep_trials(4, 2);
      hot_timeout_trials(6, 12, 40);
      hot_timeout_trials(7, 13, 41);
      begin
        logic [34:0] first;
        logic [255:0] umax_data;
        timeout_miss_trials(1, 17, 34);
        umax_write_back(1, 50, 600, 1'b0, first, umax_data);
        tick(200);
        check_umax_order(first, umax_data, "umax written back and timed out");
      end
      fence_timeout_trials(2, 0, 17);
      fence_timeout_trials(5, 18, 35);
    join
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        if (!sweep_hits.exists(100 * variant + offset)) begin
          fail($sformatf("sweep: variant %0d, no miss at offset %0d from the sweeper's read of its set", variant,
                         offset));
        end
      end
    end
    foreach (sweep_hits[key]) begin
      $display("sweep: variant %0d offset %0d reached %0d times", (key + 50) / 100, key - 100 * ((key + 50) / 100),
               sweep_hits[key]);
    end
    claim_trials();
    room_pairs();
  endtask

  // Every slice holds twelve expired ways in sets 5 to 7 and a younger sector A in set 20 in its banks, both egress
  // ports are blocked, and its hot entries take a hit in every cycle. The timeout sweep flushes ways until the flush
  // queue has no room for it and then waits, so 32 cycles later it claims stage M and holds the hits until room
  // comes. A core reset ahead of each trial makes the trials repeat cycle for cycle. With miss_at[s] set, the
  // request of that number since the reset misses on A, so that its fill arrives while stage M is held.
  task automatic claim_trial(longint release_at, int miss_at [SLICES], output longint held [SLICES],
                             output longint onset [SLICES], output longint number [SLICES]);
    int stream = 420;
    bit counting [SLICES];
    logic [34:0] late [SLICES];
    core_reset(40.0);
    wait_ready_all();
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    while (cycle < release_edge + 100) tick();
    for (int s = 0; s < slice_count; s++) begin
      late[s] = sector_addr(0, 1'b0, s, 20, 20, bit'(s % 2));
      for (int j = 0; j < 12; j++) push(s, add_flit(sector_addr(0, 1'b0, s, j, 5 + j / 4, bit'(j % 2))));
      push(s, add_flit(late[s]), 100);
      for (int j = 0; j < 4; j++) push(s, add_flit(sector_addr(0, 1'b0, s, 30 + j, 40 + j, bit'(j % 2))));
      for (int i = 0; i < stream; i++) begin
        if (miss_at[s] > 0 && 18 + i >= miss_at[s]) begin
          push(s, add_flit(late[s]));
        end else begin
          push(s, add_flit(sector_addr(0, 1'b0, s, 30 + i % 4, 40 + i % 4, bit'(i % 2))));
        end
      end
      counting[s] = 1'b0;
    end

    // stalls count from the fifth request of the stream, after the last write-back of the setup
    measure_stalls = 1'b1;
    while (cycle < release_edge + release_at) begin
      for (int s = 0; s < slice_count; s++) begin
        if (!counting[s] && queues.size(s) <= stream - 4) begin
          counting[s] = 1'b1;
          stall_cycles[s] = 0;
          first_stall[s] = -1;
        end
      end
      tick();
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_ingress_empty();
    measure_stalls = 1'b0;
    for (int s = 0; s < slice_count; s++) begin
      if (!counting[s]) fail($sformatf("sweeper claim: slice %0d still in its setup at the release", s));
      held[s] = stall_cycles[s];
      onset[s] = (first_stall[s] < 0) ? -1 : first_stall[s] - release_edge;
      number[s] = stall_accepts[s];
    end

    // the fill that arrived under the claim must have merged with the bank copy
    fence(8'hff);
    for (int s = 0; s < slice_count; s++) begin
      if (l2_of(late[s]) !== expect_of(late[s])) begin
        fail($sformatf("sweeper claim: slice %0d sector %h in L2 differs after a fill under the claim (miss at %0d)",
                       s, late[s], miss_at[s]));
      end
    end
  endtask

  // The claim is found with egress held long, then A's miss is placed two and three cycles ahead of it.
  task automatic claim_trials();
    int none [SLICES];
    int miss_at [SLICES];
    longint held [SLICES];
    longint onset [SLICES];
    longint number [SLICES];
    longint base_number [SLICES];
    longint last = 0;
    for (int s = 0; s < slice_count; s++) none[s] = 0;
    claim_trial(1400, none, held, onset, base_number);
    for (int s = 0; s < slice_count; s++) begin
      $display("sweeper claim: slice %0d held from cycle %0d, %0d cycles, after %0d requests", s, onset[s], held[s],
               base_number[s]);
      if (onset[s] < 0) begin
        fail($sformatf("sweeper claim: slice %0d never held with egress blocked", s));
        return;
      end
      if (onset[s] > last) last = onset[s];
    end

    for (int ahead = 2; ahead <= 3; ahead++) begin
      for (int s = 0; s < slice_count; s++) miss_at[s] = int'(base_number[s]) - ahead;
      claim_trial(last + 12, miss_at, held, onset, number);
    end
  endtask

  // Slices 2P and 2P+1 run alone from a core reset, each flushing to its own egress port, so that both see the
  // same cycles. Each holds WAYS expired sectors in its banks while both ports are blocked and its four hot entries
  // take a hit in every cycle. Seven flushes fit in the top's stages of a port and the slice's flush queue with an
  // entry to spare, so the sweeper never waits for room. Twelve make it wait and claim stage M until the ports
  // open, and the hold must end with the bank read that it waited for, alike in both slices.
  task automatic room_pair(int pair, int ways, int trial, output longint held [2], output longint onset [2]);
    logic [34:0] banked [2][16];
    logic [34:0] hot [2][4];
    int next [2] = '{0, 0};
    longint start;
    longint release_at = -1;
    core_reset(40.0);
    wait_ready_all();
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    for (int k = 0; k < 2; k++) begin
      int s = 2 * pair + k;
      for (int j = 0; j < ways; j++) begin
        banked[k][j] = sector_addr(0, 1'b0, s, 1000 + 100 * trial + j, 2 + 3 * j, bit'(k));
        follow(banked[k][j]);
        push(s, add_flit(banked[k][j]), 2);
      end
      for (int j = 0; j < 4; j++) begin
        hot[k][j] = sector_addr(0, 1'b0, s, 1050 + 100 * trial + j, 52 + j, bit'(k));
        push(s, add_flit(hot[k][j]), 2);
      end
    end
    while (queues.size(2 * pair) != 0 || queues.size(2 * pair + 1) != 0) tick();

    // hits until both slices have been held for 40 cycles, or for 450 cycles, then 80 more with the ports open
    for (int k = 0; k < 2; k++) begin
      stall_cycles[2 * pair + k] = 0;
      first_stall[2 * pair + k] = -1;
    end
    measure_stalls = 1'b1;
    for (int e = 0; e < 2; e++) edge_log[e].delete();
    log_edges = 1'b1;
    start = cycle;
    while (release_at < 0 || cycle - release_at < 80) begin
      for (int k = 0; k < 2; k++) begin
        while (queues.size(2 * pair + k) < 2) begin
          push(2 * pair + k, add_flit(hot[k][next[k] % 4]));
          next[k]++;
        end
      end
      if (release_at < 0 && (cycle - start >= 450
          || (first_stall[2 * pair] >= 0 && first_stall[2 * pair + 1] >= 0
              && cycle - first_stall[2 * pair] >= 40 && cycle - first_stall[2 * pair + 1] >= 40))) begin
        ready_mode[0] = 0;
        ready_mode[1] = 0;
        release_at = cycle;
      end
      tick();
    end
    measure_stalls = 1'b0;
    log_edges = 1'b0;
    for (int k = 0; k < 2; k++) begin
      int s = 2 * pair + k;
      held[k] = stall_cycles[s];
      onset[k] = (first_stall[s] < 0) ? -1 : first_stall[s] - start;
      queues.clear(s);
      for (int j = 0; j < ways; j++) begin
        if (transfers_of(banked[k][j]) != 1) begin
          fail($sformatf("flush room: slice %0d expired sector %h reached egress %0d times, once expected", s,
                         banked[k][j], transfers_of(banked[k][j])));
        end
      end
    end
    $display("flush room: slices %0d and %0d with %0d expired ways held %0d and %0d cycles from cycle %0d and %0d",
             2 * pair, 2 * pair + 1, ways, held[0], held[1], onset[0], onset[1]);

    // The first transfer frees an input-buffer entry, whose ready is registered, so the slice hands a flush over in
    // the next cycle and the sweeper reads its bank in the cycle after. The held request moves on in the cycle
    // after that read, while ingress_ready is still low, so the last held cycle is 3 after the first transfer.
    for (int k = 0; k < 2; k++) begin
      int s = 2 * pair + k;
      if (held[k] != 0 && edge_log[k].size() != 0 && last_stall[s] - edge_log[k][0] > 3) begin
        fail($sformatf("flush room: slice %0d held %0d cycles after the first transfer from its blocked port, 3 at most",
                       s, last_stall[s] - edge_log[k][0]));
      end
    end
    if (held[0] != held[1] || onset[0] != onset[1]) begin
      fail($sformatf("flush room: slices %0d and %0d held %0d and %0d cycles from cycle %0d and %0d, alike expected",
                     2 * pair, 2 * pair + 1, held[0], held[1], onset[0], onset[1]));
    end
    wait_egress_quiet(10);
  endtask

  task automatic room_pairs();
    longint held [2];
    longint onset [2];
    for (int pair = 0; pair < 4; pair++) begin
      room_pair(pair, 7, 2 * pair, held, onset);
      for (int k = 0; k < 2; k++) begin
        if (held[k] != 0) begin
          fail($sformatf("flush room: slice %0d held %0d cycles with seven flushes queued", 2 * pair + k, held[k]));
        end
      end
      room_pair(pair, 12, 2 * pair + 1, held, onset);
      for (int k = 0; k < 2; k++) begin
        if (held[k] == 0) begin
          fail($sformatf("flush room: slice %0d never held with twelve flushes queued", 2 * pair + k));
        end
      end
    end
  endtask

  // timeout bounds at 1 and 63 ticks
  task automatic timeout_probes(int first_index);
    for (int s = 0; s < slice_count; s++) begin
      for (int p = 0; p < 8; p++) begin
        logic [34:0] sector = sector_addr(3, 1'b0, s, first_index + p, 32 + 4 * p + s % 4, bit'((p + s) % 2));
        push(s, add_flit(sector), (p == 0) ? s : 1 + (p + s) % 3);
        if (p % 2 == 0) push(s, add_flit(sector), 2);
      end
    end
  endtask

  task automatic wait_probes(int limit);
    int waited = 0;
    bit open_left = 1'b1;
    while (open_left && waited < limit) begin
      tick(16);
      waited += 16;
      open_left = 1'b0;
      foreach (probe_open[key]) open_left |= probe_open[key];
    end
  endtask

  // Slice 0 holds a bank copy in every set, and hot entry 2 holds a sector filled from its own copy. TIMEOUT then
  // drops from 63 to 1 while merges keep the other entries young, so entry 2 times out as the sweeper starts on
  // the expired copies, and the invalidation of its way must wait behind the sweeper's tag write.
  task automatic timeout_beside_sweep();
    logic [34:0] copies [64];
    logic [34:0] busy [3];
    logic [34:0] held;
    bit refresh = 1'b1;
    for (int j = 0; j < 64; j++) begin
      copies[j] = sector_addr(10, 1'b0, 0, 200 + j, j, bit'(j % 2));
      push(0, add_flit(copies[j]));
    end
    held = copies[10];
    follow(held);
    for (int j = 0; j < 3; j++) busy[j] = sector_addr(10, 1'b0, 0, 300 + j, 20 + 10 * j, bit'(j % 2));

    // misses 64 to 67 take entries 0 to 3 in turn
    push(0, add_flit(busy[0]));
    push(0, add_flit(busy[1]));
    push(0, add_flit(held));
    push(0, add_flit(busy[2]));
    wait_slice_empty(0);

    fork
      while (refresh) begin
        for (int j = 0; j < 3; j++) push(0, add_flit(busy[j]), 2);
        wait_slice_empty(0);
      end
      begin
        tick(40);
        set_timeout(1);
        tick(20);
        refresh = 1'b0;
      end
    join
    tick(800);
    wait_egress_quiet(20);
    if (transfers_of(held) != 1) begin
      fail($sformatf("timeout beside the sweep: slice 0 sector %h reached egress %0d times, once expected", held,
                     transfers_of(held)));
    end
  endtask

  task automatic test_timeout();
    timeout_slack = 64;
    set_timeout(1);
    timeout_check = 1'b1;
    for (int round = 0; round < 3; round++) begin
      timeout_probes(100 * round);
      wait_ingress_empty();
      wait_probes(2400);
    end
    $display("timeout: 1 tick, %0d flushes, margin over the lower bound %0d to %0d", probe_count, probe_min, probe_max);

    // a request to a hot entry's sector around the cycle in which it times out
    fork
      hot_timeout_trials(2, 12, 26);
      hot_timeout_trials(5, 27, 41);
    join
    probe_min = 1 << 30;
    probe_max = -1;
    probe_count = 0;
    timeout_check = 1'b0;
    wait_egress_quiet(40);
    set_timeout(63);
    timeout_check = 1'b1;
    timeout_probes(1000);
    measure_stalls = 1'b1;
    stall_cycles[0] = 0;
    $display("timeout: probes at 63 ticks from cycle %0d", cycle);

    // Slice 0 takes most tag-read slots with misses that return from the bank, to push its sweeper late. The
    // stream ends before the probes are due, because it also holds the banks and so adds waits beyond the bound.
    for (int i = 0; i < 480; i++) begin
      push(0, add_flit(sector_addr(10, 1'b0, 0, i % 6, i % 6, bit'(i % 2))));
    end
    wait_ingress_empty(4000);
    $display("timeout: slice 0 stream of misses done at cycle %0d, %0d cycles held", cycle, stall_cycles[0]);
    wait_probes(3400);
    $display("timeout: 63 ticks, %0d flushes, margin over the lower bound %0d to %0d", probe_count, probe_min,
             probe_max);
    if (probe_count != 64) fail($sformatf("timeout: %0d of 64 probe sectors flushed at 63 ticks", probe_count));
    check_late_probes();
    timeout_check = 1'b0;
    reg_expect(8'h10, 32'd0, "FLUSH_EVICT_E0");
    reg_expect(8'h11, 32'd0, "FLUSH_EVICT_E1");
    reg_expect(8'h14, 32'd0, "FLUSH_FENCE_E0");
    reg_expect(8'h15, 32'd0, "FLUSH_FENCE_E1");
    timeout_beside_sweep();

    // idle sectors of busy slices
    test_busy_timeout();
  endtask

  // An idle sector A in set 5 of a busy slice at TIMEOUT 4, both egress ports ready. From ten cycles after A's
  // request the slice is offered, in every cycle, an add to a new sector in sets 6 to 63 (misses), add and unsigned
  // min in turn on one other sector (each an opcode conflict), or an add with the spare bit to a new sector. With
  // displaced set, four new sectors follow A, so that A leaves its hot entry and waits for the sweeper. The limit is
  // the interface's bound with its W for the package's HOT_ENTRIES, f + 5 to the port, and 8 cycles in the top.
  localparam int BUSY_TICKS = 4;
  localparam int BUSY_HOT = rcn_pkg::HOT_ENTRIES;
  localparam longint BUSY_WAIT = 1024 + 64 * (3 + 2 * BUSY_HOT) + 4 * 59 + 3 * 8 + BUSY_HOT * (35 + 2 * BUSY_HOT);
  localparam longint BUSY_LIMIT = 1 + 16 * (BUSY_TICKS + 1) + 2112 + 4 + BUSY_WAIT + 5 + 8;

  task automatic busy_slice(int slice, int kind, bit displaced);
    string what [3] = '{"misses", "conflicts", "spare-bit requests"};
    string where = displaced ? ", displaced" : "";
    logic [34:0] idle = sector_addr(12, 1'b0, slice, kind, 5, bit'(slice % 2));
    logic [34:0] other = sector_addr(12, 1'b0, slice, 8 + kind, 20, bit'(slice % 2));
    logic [34:0] fresh;
    longint accept;
    longint accepted_before;
    longint index = 0;
    follow(idle);
    push(slice, add_flit(idle));
    if (displaced) begin
      for (int j = 0; j < 4; j++) push(slice, add_flit(sector_addr(12, 1'b0, slice, 50 + j, 40 + j, bit'(j % 2))));
    end
    wait_slice_empty(slice);
    accept = accepted_at(idle, 0);
    while (cycle < accept + 10) tick();

    // two offers queued, so that the next is valid in the cycle after an accept
    accepted_before = accepted[slice];
    while (transfers_of(idle) == 0 && cycle < accept + BUSY_LIMIT) begin
      while (queues.size(slice) < 2) begin
        fresh = sector_addr(12, 1'b0, slice, 100 + int'(index), 6 + int'(index * 37 % 58), bit'(index % 3 == 1));
        case (kind)
          0: push(slice, add_flit(fresh));
          1: push(slice, make_flit(other, (index % 2 == 0) ? 4'd0 : 4'd3, 8'hff, random_data()));
          default: push(slice, make_flit(fresh, 4'd8, 8'hff, random_data()));
        endcase
        index++;
      end
      tick();
    end

    if (transfers_of(idle) == 0) begin
      fail($sformatf("busy timeout, %s%s: slice %0d sector %h not at egress %0d cycles after its request (TIMEOUT %0d, %0d requests accepted since)",
                     what[kind], where, slice, idle, BUSY_LIMIT, BUSY_TICKS, accepted[slice] - accepted_before));
    end else if (last_transfer_of[key_of(idle)] - accept < 16 * BUSY_TICKS + 6) begin
      fail($sformatf("busy timeout, %s%s: slice %0d sector %h at egress %0d cycles after its request, TIMEOUT %0d allows %0d at the earliest",
                     what[kind], where, slice, idle, last_transfer_of[key_of(idle)] - accept, BUSY_TICKS,
                     16 * BUSY_TICKS + 6));
    end else begin
      $display("busy timeout, %s%s: slice %0d sector %h at egress %0d cycles after its request, %0d requests accepted since",
               what[kind], where, slice, idle, last_transfer_of[key_of(idle)] - accept, accepted[slice] - accepted_before);
    end
    wait_slice_empty(slice);
  endtask

  task automatic test_busy_timeout();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    fence(8'hff);
    set_timeout(BUSY_TICKS);

    // One slice at a time, each fenced empty afterwards, so that no other slice's flushes wait at the egress
    // ports.
    for (int trial = 0; trial < 6; trial++) begin
      busy_slice(1 + trial, trial % 3, bit'(trial / 3));
      fence(8'd1 << (1 + trial));
      wait_egress_quiet(20);
    end
  endtask


  // fences
  task automatic test_fence();
    logic [34:0] hot;
    set_timeout(63);
    random_gap_pct = 20;
    for (int s = 0; s < slice_count; s++) generator[s] = 2;
    tick(100);

    // fences during traffic, one or several slices at once
    for (int round = 0; round < 8; round++) begin
      fence(8'($urandom_range(1, 255)));
      tick($urandom_range(5, 60));
    end
    fence(8'hff);

    // requests waiting in the skid buffers and older flushes queued while egress is blocked
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    tick(150);
    for (int s = 0; s < slice_count; s++) begin
      if (s % 2 == 0) begin
        fence_busy[s] = 1'b1;
        fence_start[s] = 1'b1;
      end
    end
    tick(200);
    if ((fence_ack & 8'h55) != 8'd0) begin
      fail($sformatf("fence_ack %b high while egress was blocked with flushes queued", fence_ack));
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    fence(8'h55);
    fence(8'haa);
    for (int s = 0; s < slice_count; s++) generator[s] = 0;
    wait_ingress_empty();
    ready_mode[0] = 2;
    ready_pct[0] = 30;
    fence(8'h0f);
    ready_mode[0] = 0;

    // a stream of hits to a sector whose fill is pending must not hold the fence open
    for (int s = 0; s < slice_count; s++) begin
      hot = sector_addr(11, 1'b0, s, 1, 9, bit'(s % 2));
      push(s, add_flit(hot));
      for (int j = 0; j < 4; j++) push(s, add_flit(sector_addr(11, 1'b0, s, 2 + j, 20 + j, 1'b1)));
    end
    wait_ingress_empty();
    tick(20);
    for (int s = 0; s < slice_count; s++) begin
      hot = sector_addr(11, 1'b0, s, 1, 9, bit'(s % 2));
      follow(hot);
      for (int i = 0; i < 800; i++) push(s, add_flit(hot));
      stall_cycles[s] = 0;
      first_stall[s] = -1;
    end

    // The fill that brings the sector back from its bank waits 32 cycles at most, then holds stage M once. It
    // is queued at the end of stage F, so the hold cannot come before cycle 36 of the request that missed.
    measure_stalls = 1'b1;
    tick(100);
    measure_stalls = 1'b0;
    for (int s = 0; s < slice_count; s++) begin
      longint missed = accepted_at(sector_addr(11, 1'b0, s, 1, 9, bit'(s % 2)), 0);
      if (stall_cycles[s] == 0 || stall_cycles[s] > 3) begin
        fail($sformatf("fill starved by hits: slice %0d held %0d cycles in 100, one forced fill expected", s,
                       stall_cycles[s]));
      end else if (first_stall[s] - missed < 36) begin
        fail($sformatf("fill starved by hits: slice %0d forced its fill %0d cycles after the miss, 36 at the earliest",
                       s, first_stall[s] - missed));
      end
      $display("fence: slice %0d forced fill seen %0d cycles after the miss", s, first_stall[s] - missed);
    end
    fence_busy = 8'hff;
    fence_start = 8'hff;
    for (int waited = 0; waited < 600 && fence_busy != 8'd0; waited++) tick();
    if (fence_busy != 8'd0) begin
      fail($sformatf("fences on slices %b held open by a stream of hits", fence_busy));
    end
    $display("fence: longest fence %0d cycles", fence_latency_max);
    wait_ingress_empty();
    fence_behind_stalled_misses();
    fence_after_blocked_flushes();
    fence_after_held_ack();
    for (int s = 0; s < slice_count; s++) begin
      fence_over_waiting_miss(s, 1'b0);
      fence_over_waiting_miss(s, 1'b1);
    end
    fence(8'hff);
    wait_egress_quiet(10);
    fork
      fence_progress_trials(0);
      fence_progress_trials(1);
      fence_progress_trials(2);
      fence_progress_trials(3);
      fence_progress_trials(4);
      fence_progress_trials(5);
      fence_progress_trials(6);
      fence_progress_trials(7);
    join
  endtask

  // A request to a sector in its bank, offered 4 to 44 cycles after a fence rose on an idle slice, while the sweep
  // passes the empty sets ahead of the sector's set. The slice has taken the fence by the time the request reaches
  // stage L. Before the sweep has passed the set, the tag hit flushes the bank copy and the request opens a new
  // copy, after it the sweep has flushed the bank copy, so the sector leaves twice either way.
  task automatic fence_progress_trials(int slice);
    for (int offset = 4; offset <= 44; offset++) begin
      logic [34:0] target = sector_addr(11, 1'b1, slice, 6000 + offset, 23, bit'(offset % 2));
      follow(target);
      push(slice, tracked_flit(target, 8'hff));
      for (int j = 0; j < 4; j++) begin
        push(slice, add_flit(sector_addr(11, 1'b0, slice, 6100 + 4 * offset + j, 40, bit'(j % 2))));
      end
      wait_slice_empty(slice);
      tick(12);
      fence_busy[slice] = 1'b1;
      fence_start[slice] = 1'b1;
      push(slice, tracked_flit(target, 8'hff), offset);
      for (int waited = 0; waited < 600 && fence_busy[slice]; waited++) tick();
      fence_busy[slice] = 1'b1;
      fence_start[slice] = 1'b1;
      for (int waited = 0; waited < 600 && fence_busy[slice]; waited++) tick();
      if (fence_busy[slice]) fail($sformatf("fence progress: slice %0d not acknowledged", slice));
      if (transfers_of(target) != 2) begin
        fail($sformatf("fence progress: slice %0d sector %h sent %0d cycles after a fence reached egress %0d times, twice expected",
                       slice, target, offset, transfers_of(target)));
      end
    end
  endtask

  // Conflicts on one sector fill the flush path of a blocked egress, so that a miss to set 0 waits in stage M, or
  // in the skid buffer behind the next conflict. A fence raised then must cover the miss. Egress then takes one
  // transfer in 16 cycles, so the miss leaves stage M long after the sweep could have passed set 0.
  task automatic fence_over_waiting_miss(int slice, bit in_skid);
    bit port = bit'(slice % 2);
    logic [34:0] busy = sector_addr(12, 1'b0, slice, 4000 + 2 * int'(in_skid), 20, port);
    logic [34:0] late = sector_addr(12, 1'b1, slice, 4001 + 2 * int'(in_skid), 0, port);
    wait_egress_quiet(10);
    ready_mode[port] = 1;

    // one miss and nine conflicts fill the slice's flush queue and the top's stages of that egress
    for (int i = 0; i < (in_skid ? 11 : 10); i++) begin
      push(slice, make_flit(busy, 4'(i % 5), 8'hff, random_data()));
    end
    wait_slice_empty(slice);
    tick(30);
    if (!in_ready[slice]) fail($sformatf("fence over a waiting miss: ingress%0d_ready low with one request held", slice));
    push(slice, tracked_flit(late, 8'hff));
    wait_slice_empty(slice);
    tick(4);
    if (in_ready[slice] == in_skid) begin
      fail($sformatf("fence over a waiting miss: ingress%0d_ready %b with the miss %s", slice, in_ready[slice],
                     in_skid ? "in the skid buffer" : "in stage M"));
    end

    fence_busy[slice] = 1'b1;
    fence_start[slice] = 1'b1;
    tick(20);
    ready_mode[port] = 3;
    ready_period[port] = 16;
    for (int waited = 0; waited < 2000 && fence_busy[slice]; waited++) tick();
    if (fence_busy[slice]) fail($sformatf("fence over a waiting miss: slice %0d not acknowledged", slice));
    ready_mode[port] = 0;
  endtask

  // Flushes handed over while the acknowledge of an earlier fence is still high are not pending for it, but the
  // next fence on that slice covers them wherever they wait in the top.
  task automatic fence_after_held_ack();
    set_timeout(1);
    for (int trial = 0; trial < 2 * SLICES; trial++) begin
      int slice = trial % 8;
      int port = trial / 8;
      logic [34:0] sector;
      wait_egress_quiet(10);
      fence_hold[slice] = 1'b1;
      fence_busy[slice] = 1'b1;
      fence_start[slice] = 1'b1;
      for (int waited = 0; waited < 600 && !fence_ack[slice]; waited++) tick();
      ready_mode[port] = 1;
      for (int j = 0; j < 2; j++) begin
        sector = sector_addr(11, 1'b1, slice, 5000 + 10 * trial + j, 50 + j, bit'(port));
        push(slice, tracked_flit(sector, 8'hff));
      end
      wait_slice_empty(slice);
      tick(100);
      fence_hold[slice] = 1'b0;
      for (int waited = 0; waited < 600 && fence_busy[slice]; waited++) tick();
      fence_busy[slice] = 1'b1;
      fence_start[slice] = 1'b1;
      tick(200);
      if (fence_ack[slice]) begin
        fail($sformatf("fence_ack[%0d] high with flushes of the slice blocked at egress%0d", slice, port));
      end
      ready_mode[port] = 3;
      ready_period[port] = 16;
      for (int waited = 0; waited < 1000 && fence_busy[slice]; waited++) tick();
      if (fence_busy[slice]) fail($sformatf("held acknowledge: slice %0d not acknowledged", slice));
      ready_mode[port] = 0;
    end
    set_timeout(63);
  endtask

  // Egress blocked until the flush path is full, so that misses wait in stage M and in the skid buffer. A fence
  // raised then covers the requests in the skid buffer, although the sweep reaches their sets first.
  task automatic fence_behind_stalled_misses();
    wait_egress_quiet(10);
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    for (int s = 0; s < slice_count; s++) begin
      for (int j = 0; j < 5; j++) begin
        for (int set = 40; set < 49; set++) begin
          push(s, add_flit(sector_addr(12, 1'b0, s, 2000 + 10 * set + j, set, 1'b0)));
        end
      end
      for (int j = 0; j < 6; j++) begin
        push(s, tracked_flit(sector_addr(12, 1'b1, s, 3000 + j, 1 + j, bit'(j % 2)), 8'hff));
      end
    end
    tick(300);
    if (in_ready != 8'd0) fail($sformatf("stalled misses: ingress_ready %b with the flush path full", in_ready));
    fence_busy = 8'hff;
    fence_start = 8'hff;
    tick(300);
    if (fence_ack != 8'd0) fail($sformatf("stalled misses: fence_ack %b with egress blocked", fence_ack));
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    for (int waited = 0; waited < 3000 && fence_busy != 8'd0; waited++) tick();
    if (fence_busy != 8'd0) fail($sformatf("stalled misses: fences %b not acknowledged", fence_busy));
    wait_ingress_empty();
  endtask

  // TIMEOUT 1 with both egress ports blocked. A timeout flush waits in the slice behind a full top, or in one of
  // the top's slots, when a fence on its slice finds nothing to sweep: the acknowledge must wait for its transfer.
  task automatic fence_after_blocked_flushes();
    set_timeout(1);
    for (int trial = 0; trial < 4 * SLICES; trial++) begin
      int slice = trial % 8;
      int port = trial / 16;
      int depth = ((trial / 8) % 2 == 0) ? 2 : 1 + (slice + 3 * port) % 7;
      logic [34:0] last;
      wait_egress_quiet(10);
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      for (int j = 0; j < depth; j++) begin
        last = sector_addr(11, 1'b1, slice, 100 * trial + j, 30 + j, bit'(port));
        follow(last);
        push(slice, tracked_flit(last, 8'hff));
      end
      wait_slice_empty(slice);
      tick(120);
      fence_busy[slice] = 1'b1;
      fence_start[slice] = 1'b1;
      tick(250);
      if (fence_ack[slice]) begin
        fail($sformatf("fence_ack[%0d] high with %0d timeout flushes still blocked", slice, depth));
      end
      if (transfers_of(last) != 0) fail($sformatf("blocked fence: sector %h left while egress was blocked", last));

      // ready for one cycle in sixteen, so each flush leaves on its own
      ready_mode[port] = 3;
      ready_period[port] = 16;
      ready_mode[1 - port] = 0;
      for (int waited = 0; waited < 1000 && fence_busy[slice]; waited++) tick();
      if (fence_busy[slice]) fail($sformatf("blocked fence: slice %0d not acknowledged", slice));
      if (transfers_of(last) != 1) begin
        fail($sformatf("blocked fence: sector %h reached egress %0d times", last, transfers_of(last)));
      end
      ready_mode[port] = 0;
    end
    set_timeout(63);
  endtask

  // fence under steady traffic
  function automatic flit_t interlock_flit(int slice, longint index, bit hits_only);
    longint sector = (index % 2 == 0 && !hits_only) ? 1 + index / 2 : 0;
    return add_flit(stream_addr(5, slice, sector, 3));
  endfunction

  // Pattern 5 runs on slices 0 and 1, so that sets 7 and 8 stay interlocked, and a fence on both must still be
  // acknowledged while it runs. The control runs turn the traffic to hits alone (+fence_traffic=hits) or end it
  // (+fence_traffic=stop) when the fence is requested, so that no set stays interlocked.
  task automatic test_fence_interlock();
    // The sweep passes the 64 sets within 2112 cycles, and each of the few ways and hot entries that the slice
    // holds adds at most 33 cycles of waiting and a few of egress with ready high. One sweep period covers that,
    // and three more are slack.
    longint bound = 4 * 2112;
    logic [7:0] slices = 8'h03;
    string traffic = "misses";
    longint sent [SLICES];
    longint acked [SLICES];
    longint offered [SLICES];
    longint start;
    void'($value$plusargs("fence_traffic=%s", traffic));
    if (traffic != "misses" && traffic != "hits" && traffic != "stop") begin
      fail($sformatf("unknown fence_traffic %s", traffic));
    end
    set_timeout(63);
    for (int s = 0; s < slice_count; s++) begin
      sent[s] = 0;
      acked[s] = -1;
    end

    // steady pattern 5
    for (int warm = 0; warm < 200; warm++) begin
      for (int s = 0; s < slice_count; s++) begin
        while (slices[s] && queues.size(s) < 4) begin
          push(s, interlock_flit(s, sent[s], 1'b0));
          sent[s]++;
        end
      end
      tick();
    end

    // the fence, with the generic limit moved past this test's own bound
    fence_limit = 2 * bound;
    fence_busy = fence_busy | slices;
    fence_start = fence_start | slices;
    for (int s = 0; s < slice_count; s++) begin
      if (slices[s] && traffic == "stop") queues.clear(s);
      offered[s] = accepted[s];
      stall_cycles[s] = 0;
    end
    measure_stalls = 1'b1;
    tick();
    start = cycle;
    while (cycle - start <= bound) begin
      bit open = 1'b0;
      for (int s = 0; s < slice_count; s++) begin
        if (!slices[s]) continue;
        while (traffic != "stop" && queues.size(s) < 4) begin
          push(s, interlock_flit(s, sent[s], traffic == "hits"));
          sent[s]++;
        end
        if (fence_ack[s] && acked[s] < 0) acked[s] = cycle;
        open |= (acked[s] < 0);
      end
      if (!open) break;
      tick();
    end
    measure_stalls = 1'b0;
    for (int s = 0; s < slice_count; s++) begin
      if (!slices[s]) continue;
      $display("fence interlock: slice %0d accepted %0d requests, %0d cycles held, %s traffic", s,
               accepted[s] - offered[s], stall_cycles[s], traffic);
      if (acked[s] < 0) begin
        fail($sformatf("fence on slice %0d not acknowledged %0d cycles after fence_req rose, with %s traffic running",
                       s, cycle - fence_begin[s], traffic));
      end else begin
        $display("fence interlock: slice %0d acknowledged %0d cycles after fence_req rose, %0d allowed", s,
                 acked[s] - fence_begin[s], bound);
      end
    end

    // stopped traffic releases the set, and the fence must then complete
    withdraw_all();
    for (int waited = 0; waited < bound && (fence_busy & slices) != 8'd0; waited++) tick();
    if ((fence_busy & slices) != 8'd0) begin
      fail($sformatf("fences %b not acknowledged after the traffic stopped", fence_busy & slices));
    end
    fence_limit = FENCE_LIMIT;
  endtask

  // backpressure
  task automatic backlog_burst(logic [1:0] ports);
    int expected [2] = '{0, 0};
    int index = 0;
    wait_egress_quiet(30);
    for (int e = 0; e < 2; e++) ready_mode[e] = ports[e] ? 1 : 0;
    tick(2);
    for (int s = 0; s < slice_count; s++) begin
      for (int j = 0; j < 3; j++) begin
        int port = (ports == 2'b11) ? (s + j) % 2 : (ports[1] ? 1 : 0);
        logic [34:0] sector = sector_addr(12, 1'b0, s, 1000 + 10 * int'(ports) + j + 100 * index, 20 + j, bit'(port));
        push(s, add_flit(sector));
        push(s, make_flit(sector, 4'd4, 8'hff, random_data()));
        expected[port]++;
      end
    end
    index++;
    wait_ingress_empty();
    tick(60);
    for (int e = 0; e < 2; e++) edge_log[e].delete();
    log_edges = 1'b1;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    tick(80);
    log_edges = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (!ports[e]) continue;
      if (edge_log[e].size() != expected[e]) begin
        fail($sformatf("backpressure: egress%0d sent %0d of its %0d queued flushes", e, edge_log[e].size(),
                       expected[e]));
      end else if (edge_log[e][expected[e] - 1] - edge_log[e][0] != expected[e] - 1) begin
        fail($sformatf("backpressure: egress%0d took %0d cycles for a backlog of %0d", e,
                       edge_log[e][expected[e] - 1] - edge_log[e][0] + 1, expected[e]));
      end
    end
  endtask

  task automatic test_backpressure();
    set_timeout(63);
    random_gap_pct = 10;
    for (int s = 0; s < slice_count; s++) generator[s] = 2;
    tick(50);
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    tick(400);
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    ready_pct[0] = 50;
    ready_pct[1] = 20;
    tick(300);
    ready_mode[0] = 1;
    ready_mode[1] = 0;
    tick(300);
    ready_mode[0] = 0;
    ready_mode[1] = 1;
    tick(300);
    ready_mode[1] = 0;
    tick(100);
    withdraw_all();
    fence(8'hff);

    // conflicts, timeouts of one tick and ready at random, so that every flush source meets a full flush queue
    set_timeout(1);
    random_opcodes = 1'b1;
    random_gap_pct = 20;
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    ready_pct[0] = 35;
    ready_pct[1] = 15;
    for (int s = 0; s < slice_count; s++) generator[s] = 2;
    tick(1500);

    // then requests in every cycle and each port ready half the time, so that a sweeper bank read, a conflict and
    // a stage F flush meet a flush queue with two entries
    random_gap_pct = 0;
    ready_pct[0] = 50;
    ready_pct[1] = 50;
    tick(1500);
    withdraw_all();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    random_opcodes = 1'b0;
    set_timeout(63);
    fence(8'hff);
    backlog_burst(2'b01);
    backlog_burst(2'b10);
    backlog_burst(2'b11);
  endtask

  // top merges
  task automatic test_merge();
    logic [34:0] shared = sector_addr(13, 1'b1, 0, 1, 5, 1'b0);
    set_timeout(1);

    // three timeout flushes of one sector in every slice queue up behind a blocked egress
    ready_mode[0] = 1;
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < slice_count; s++) begin
        flit_t flit = tracked_flit(shared, 8'hff);
        if (round == 1 && s % 2 == 1) flit.opcode = 4'd8;
        push(s, flit, s);
      end
      tick(60);
    end
    tick(40);
    ready_mode[0] = 0;
    wait_egress_quiet(30);
    $display("merge: up to %0d flushes in one transfer", max_contributions);
    if (max_contributions > 9) begin
      fail($sformatf("merge: %0d flushes of one sector in one transfer, at most 9 allowed", max_contributions));
    end

    // several slices flushing one sector at once, partial masks, min and max
    set_timeout(63);
    for (int round = 0; round < 4; round++) begin
      for (int op = 0; op < 5; op++) begin
        logic [34:0] sector = sector_addr(13, 1'b0, 0, 10 + 5 * round + op, 8 + op, bit'(op % 2));
        for (int s = 0; s < slice_count; s++) begin
          push(s, make_flit(sector, 4'(op), 8'($urandom_range(1, 255)), random_data()));
        end
      end
      // different opcodes on disjoint lanes of one sector
      for (int s = 0; s < slice_count; s++) begin
        push(s, make_flit(sector_addr(13, 1'b0, 0, 50 + round, 20, 1'b1), 4'(s % 5), 8'(1 << s), random_data()));
      end
      wait_ingress_empty();
      fence(8'hff);
    end
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] rdata;
    logic [7:0] unmapped [8] = '{8'h03, 8'h0f, 8'h18, 8'h1f, 8'h30, 8'h80, 8'hc5, 8'hff};
    reg_expect(8'h00, 32'h5243_0104, "ID");
    reg_expect(8'h01, 32'd8, "TIMEOUT after reset");
    reg_expect(8'h02, 32'd0, "FENCE_STATUS idle");
    for (int a = 8'h10; a <= 8'h2f; a++) begin
      if (a > 8'h17 && a < 8'h20) continue;
      reg_expect(8'(a), 32'd0, "counter after reset");
    end
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'd0, "unmapped");

    // TIMEOUT values
    reg_write_word(8'h01, 32'd5);
    reg_expect(8'h01, 32'd5, "TIMEOUT 5");
    reg_write_word(8'h01, 32'd0);
    reg_expect(8'h01, 32'd1, "TIMEOUT written 0");
    reg_write_word(8'h01, 32'd64);
    reg_expect(8'h01, 32'd1, "TIMEOUT written 64");
    reg_write_word(8'h01, 32'hffff_ffff);
    reg_expect(8'h01, 32'd63, "TIMEOUT written all ones");
    reg_write_word(8'h01, 32'd33);
    reg_expect(8'h01, 32'd33, "TIMEOUT 33");

    // writes to read-only and unmapped addresses are ignored
    reg_write_word(8'h00, 32'h0);
    reg_write_word(8'h02, 32'hffff);
    reg_write_word(8'h20, 32'h1234);
    reg_write_word(8'h16, 32'h1);
    reg_write_word(8'h40, 32'hdead);
    reg_expect(8'h00, 32'h5243_0104, "ID after a write");
    reg_expect(8'h02, 32'd0, "FENCE_STATUS after a write");
    reg_expect(8'h20, 32'd0, "ACCEPT_S0 after a write");
    reg_expect(8'h16, 32'd0, "MERGE_E0 after a write");
    reg_expect(8'h40, 32'd0, "unmapped after a write");
    reg_expect(8'h01, 32'd33, "TIMEOUT after other writes");

    // a write to TIMEOUT shown on the inputs after the acknowledge, with reg_req low, is no access
    after_fixed = 1'b1;
    after_value = {1'b1, 8'h01, 32'd7};
    reg_write_word(8'h01, 32'd21);
    repeat (30) @(negedge reg_clk);
    after_value = {1'b1, 8'h01, 32'd9};
    reg_expect(8'h01, 32'd21, "TIMEOUT with a write to it shown after the acknowledge");
    repeat (30) @(negedge reg_clk);
    after_value = {1'b0, 8'h00, 32'd0};
    reg_expect(8'h01, 32'd21, "TIMEOUT with a write to it shown after a read");
    after_fixed = 1'b0;
    reg_write_word(8'h01, 32'd33);

    // FENCE_STATUS with fences held
    fence_hold = 8'ha5;
    for (int s = 0; s < slice_count; s++) begin
      if (fence_hold[s]) begin
        fence_busy[s] = 1'b1;
        fence_start[s] = 1'b1;
      end
    end
    for (int waited = 0; waited < 400 && (fence_ack & 8'ha5) != 8'ha5; waited++) tick();
    tick(4);
    reg_expect(8'h02, 32'h0000_a5a5, "FENCE_STATUS with fences on slices 0, 2, 5 and 7");
    fence_hold = 8'h00;
    for (int waited = 0; waited < 400 && fence_busy != 8'd0; waited++) tick();
    tick(4);
    reg_expect(8'h02, 32'd0, "FENCE_STATUS after the fences");

    // counted traffic: slice N sends N + 3 requests to each of two sectors, one per egress, and to each a dropped
    // pair, and on even slices a conflict to the first sector, on odd slices to the second
    set_timeout(63);
    combine_model = 1'b1;
    for (int s = 0; s < slice_count; s++) begin
      for (int e = 0; e < 2; e++) begin
        logic [34:0] sector = sector_addr(14, 1'b0, s, 1 + e, 30 + e, bit'(e));
        for (int i = 0; i < s + 3; i++) push(s, add_flit(sector), i % 2);
        push(s, make_flit(sector, 4'd6, 8'hff, random_data()));
        push(s, make_flit(sector, 4'd0, 8'h00, random_data()));
        if (s % 2 == e) push(s, make_flit(sector, 4'd2, 8'h0f, random_data()));
      end
    end
    wait_ingress_empty();
    wait_egress_quiet(30);

    // Every held copy leaves by fence, one flush per slice and sector, before any can time out. Each slice has
    // a fence flush on each egress, so a cause lost in one column of an arbiter's select shows in the counters.
    fence(8'hff);
    reg_expect(8'h10, 32'(evict_expected[0]), "FLUSH_EVICT_E0");
    reg_expect(8'h11, 32'(evict_expected[1]), "FLUSH_EVICT_E1");
    reg_expect(8'h14, 32'd8, "FLUSH_FENCE_E0");
    reg_expect(8'h15, 32'd8, "FLUSH_FENCE_E1");
    reg_expect(8'h12, 32'd0, "FLUSH_TIMEOUT_E0");
    reg_expect(8'h13, 32'd0, "FLUSH_TIMEOUT_E1");
    for (int s = 0; s < slice_count; s++) begin
      reg_expect(8'h20 + 8'(s), 32'(accepted[s]), $sformatf("ACCEPT_S%0d", s));
      reg_expect(8'h28 + 8'(s), 32'(combine_expected[s]), $sformatf("COMBINE_S%0d", s));
    end
    held_op.delete();

    // and by timeout, one sector per slice and egress
    set_timeout(1);
    for (int s = 0; s < slice_count; s++) begin
      push(s, add_flit(sector_addr(14, 1'b0, s, 20, 40, 1'b0)));
      push(s, add_flit(sector_addr(14, 1'b0, s, 21, 41, 1'b1)));
    end
    wait_ingress_empty();
    tick(300);
    reg_expect(8'h12, 32'd8, "FLUSH_TIMEOUT_E0");
    reg_expect(8'h13, 32'd8, "FLUSH_TIMEOUT_E1");
    reg_expect(8'h10, 32'(evict_expected[0]), "FLUSH_EVICT_E0 after the timeouts");
    reg_expect(8'h11, 32'(evict_expected[1]), "FLUSH_EVICT_E1 after the timeouts");
    reg_expect(8'h14, 32'd8, "FLUSH_FENCE_E0 after the timeouts");
    reg_expect(8'h15, 32'd8, "FLUSH_FENCE_E1 after the timeouts");
    check_counters("registers");
  endtask

  // resets
  task automatic register_reset(real low_ns);
    #0.7 reg_rst_n = 1'b0;
    #(low_ns) reg_rst_n = 1'b1;
  endtask

  task automatic resets_in_transfer(int kind, int step);
    logic [31:0] value = 32'(2 + step + 20 * kind);
    logic [31:0] rdata;
    realtime ack_time;
    realtime release_time = 0;
    logic [31:0] previous;
    reg_access(1'b0, 8'h01, 32'd0, previous);
    fork
      begin
        @(negedge reg_clk);
        reg_write = 1'b1;
        reg_addr = 8'h01;
        reg_wdata = value;
        reg_req = 1'b1;
        ack_time = 0;
        for (int waited = 0; waited < 400 && !(reg_ack && reg_rst_n); waited++) @(negedge reg_clk);
        ack_time = $realtime;
        reg_req = 1'b0;
        for (int waited = 0; waited < 400 && reg_ack; waited++) @(negedge reg_clk);
      end
      begin
        @(negedge reg_clk);
        repeat (step) @(negedge reg_clk);
        #(1.111 * (step % 9) + 0.4);
        case (kind)
          0: register_reset(40.0);
          1: begin
            rst_n = 1'b0;
            #40.0 rst_n = 1'b1;
            release_time = $realtime;
          end
          default: begin
            rst_n = 1'b0;
            #13.0 reg_rst_n = 1'b0;
            #40.0 rst_n = 1'b1;
            release_time = $realtime;
            #7.0 reg_rst_n = 1'b1;
          end
        endcase
      end
    join
    wait_ready_all();
    reg_access(1'b0, 8'h01, 32'd0, rdata);
    // A write acknowledged before the core reset ends is undone by it, any other is done after the reset. An
    // acknowledge in the first reg_clk edges of the reset completes the write.
    if (kind != 0 && ack_time < release_time) begin
      if (rdata != 32'd8) fail($sformatf("resets: TIMEOUT %0d after a core reset, expected 8", rdata));
    end else if (rdata != value) begin
      fail($sformatf("resets: kind %0d step %0d, TIMEOUT reads %0d after the write of %0d", kind, step, rdata, value));
    end
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    set_timeout(20);

    // core reset alone in mid-traffic, with a fence held across it
    random_gap_pct = 10;
    for (int s = 0; s < slice_count; s++) generator[s] = 2;
    ready_mode[0] = 2;
    ready_pct[0] = 70;
    tick(300);
    fence_busy[3] = 1'b1;
    fence_start[3] = 1'b1;
    tick(2);
    core_reset(40.0);
    fork
      reg_expect(8'h01, 32'd8, "TIMEOUT after a core reset");
      begin
        wait_ready_all();
        for (int waited = 0; waited < 2000 && fence_busy[3]; waited++) tick();
        if (fence_busy[3]) fail("resets: fence held across the core reset was not acknowledged");
      end
    join
    tick(200);

    // register reset alone in mid-traffic while a write is in progress, request held across it
    fork
      begin
        reg_access(1'b1, 8'h01, 32'd40, rdata, 1'b0);
      end
      begin
        repeat (3) @(negedge reg_clk);
        register_reset(40.0);
      end
    join
    reg_expect(8'h01, 32'd40, "TIMEOUT after a write held across a register reset");

    // register reset with the request dropped: the write is done in full or not at all, then repeated
    fork
      begin
        @(negedge reg_clk);
        reg_write = 1'b1;
        reg_addr = 8'h01;
        reg_wdata = 32'd44;
        reg_req = 1'b1;
        repeat (4) @(negedge reg_clk);
        reg_req = 1'b0;
      end
      begin
        repeat (3) @(negedge reg_clk);
        register_reset(40.0);
      end
    join
    @(negedge reg_clk);
    reg_access(1'b0, 8'h01, 32'd0, rdata, 1'b0);
    if (rdata != 32'd40 && rdata != 32'd44) fail($sformatf("resets: abandoned write left TIMEOUT at %0d", rdata));
    reg_write_word(8'h01, 32'd44);
    reg_expect(8'h01, 32'd44, "TIMEOUT after the repeated write");

    // a request raised while the register reset is low is taken after it
    fork
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (5) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (2) @(negedge reg_clk);
        reg_access(1'b1, 8'h01, 32'd48, rdata, 1'b0);
      end
    join
    reg_expect(8'h01, 32'd48, "TIMEOUT written by a request raised during a register reset");

    // both resets in mid-traffic, released in either order
    tick(100);
    fork
      core_reset(40.0);
      register_reset(60.0);
    join
    wait_ready_all();
    reg_expect(8'h01, 32'd8, "TIMEOUT after both resets");
    tick(150);
    fork
      begin
        #11.0 rst_n = 1'b0;
        #40.0 rst_n = 1'b1;
      end
      register_reset(40.0);
    join
    wait_ready_all();
    tick(100);
    for (int s = 0; s < slice_count; s++) generator[s] = 0;
    ready_mode[0] = 0;
    wait_ingress_empty();
    wait_egress_quiet(30);
    check_counters("after both resets");

    // a reset in each cycle of a register write, one domain, the other, both
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 14; step++) begin
        resets_in_transfer(kind, step);
      end
    end

    // an access in the first cycle after each reset ends
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_expect(8'h00, 32'h5243_0104, "ID read in the first cycle after a register reset");
    @(negedge reg_clk);
    #2.0 rst_n = 1'b0;
    #40.0 rst_n = 1'b1;
    reg_access(1'b0, 8'h00, 32'd0, rdata, 1'b0);
    if (rdata != 32'h5243_0104) fail($sformatf("resets: ID read after a core reset gave %h", rdata));
    wait_ready_all();

    // traffic once more after the last reset
    for (int s = 0; s < slice_count; s++) generator[s] = 2;
    tick(200);
    for (int s = 0; s < slice_count; s++) generator[s] = 0;
    wait_ingress_empty();

    // core resets just after an acknowledge
    test_reg_reset_repeat();
  endtask

  // An access acknowledged just before a core reset. Once reg_ack is seen, the inputs show a write of TIMEOUT and
  // reg_req stays high for hold more reg_clk cycles, or until reg_ack is seen low. Neither the access nor the new
  // inputs may be taken again after the reset, so TIMEOUT reads its reset value.
  task automatic reset_after_ack(bit write, int hold, bit until_low, real offset_ns);
    logic [31:0] first = 32'($urandom_range(10, 29));
    logic [31:0] second = 32'($urandom_range(40, 59));
    logic [31:0] rdata;
    logic [31:0] id;
    string what = write ? $sformatf("write of %0d", first) : "read of ID";
    string how = until_low ? " or until reg_ack fell" : "";
    int rises = 0;
    reg_access(1'b0, 8'h00, 32'd0, id);
    reg_write_word(8'h01, 32'd33);
    fork
      begin
        bit ack_before = 1'b0;
        @(negedge reg_clk);
        reg_write = write;
        reg_addr = write ? 8'h01 : 8'h00;
        reg_wdata = write ? first : 32'd0;
        reg_req = 1'b1;
        for (int waited = 0; waited < 400 && !reg_ack; waited++) @(negedge reg_clk);
        if (!reg_ack) fail($sformatf("reset after acknowledge: no reg_ack for the %s", what));
        if (!write && reg_rdata !== id) fail($sformatf("reset after acknowledge: ID reads %h, before %h", reg_rdata, id));
        rises = 1;
        ack_before = 1'b1;
        {reg_write, reg_addr, reg_wdata} = {1'b1, 8'h01, second};
        for (int cycles = 0; cycles < hold; cycles++) begin
          @(negedge reg_clk);
          if (reg_ack && !ack_before) rises++;
          ack_before = reg_ack;
          if (until_low && !reg_ack) break;
        end
        reg_req = 1'b0;
        for (int waited = 0; waited < 400 && reg_ack; waited++) @(negedge reg_clk);
        if (reg_ack) fail("reset after acknowledge: reg_ack did not fall");
      end
      begin
        @(posedge reg_ack);
        #(offset_ns) rst_n = 1'b0;
        #40.0 rst_n = 1'b1;
      end
    join
    wait_ready_all();
    repeat (2) @(negedge reg_clk);
    reg_access(1'b0, 8'h01, 32'd0, rdata);
    if (rises != 1) begin
      fail($sformatf("reset after acknowledge: reg_ack rose %0d times for one %s", rises, what));
    end
    if (rdata != 32'd8) begin
      fail($sformatf("reset after acknowledge: %s, reg_req held %0d more reg_clk cycles%s, rst_n fell %.2f ns after reg_ack rose: TIMEOUT reads %0d, expected 8",
                     what, hold, how, offset_ns, rdata));
    end
  endtask

  task automatic test_reg_reset_repeat();
    int trial = 0;
    for (int until_low = 0; until_low < 2; until_low++) begin
      for (int hold = 1; hold <= 6; hold++) begin
        for (int write = 1; write >= 0; write--) begin
          reset_after_ack(bit'(write), hold, bit'(until_low), 0.2 + 0.45 * (trial % 7));
          trial++;
        end
      end
    end
    $display("reset after acknowledge: %0d trials", trial);
  endtask


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_limit=%d", error_limit));
    for (int s = 0; s < slice_count; s++) begin
      generator[s] = 0;
      gen_index[s] = 0;
      gen_sectors[s] = 0;
      accepted[s] = 0;
      dropped_count[s] = 0;
      stall_cycles[s] = 0;
      first_stall[s] = -1;
      fence_state[s] = 0;
      fence_rise[s] = 0;
      fence_acks[s] = 0;
      ready_seen[s] = 1'b0;
      accept_watch[s] = '1;
      accept_edge_of[s] = -1;
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    transfers[0] = 0;
    transfers[1] = 0;

    // both resets at the start of every run
    // Both resets fall just after time 0 rather than start low. A level that is low from time 0 has no edge, so
    // the synchronizers of a random start would clear only at the first clock edge instead of at the fall.
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #49.9;
    reg_rst_n = 1'b1;
    #1.3;
    rst_n = 1'b1;
    wait_ready_all();

    case (test_name)
      "workload": test_workload();
      "evict": test_evict();
      "stream": test_stream();
      "conflict": test_conflict();
      "sweep": test_sweep();
      "timeout": test_timeout();
      "busy_timeout": test_busy_timeout();
      "reg_reset_repeat": test_reg_reset_repeat();
      "fence": test_fence();
      "backpressure": test_backpressure();
      "merge": test_merge();
      "registers": test_registers();
      "resets": test_resets();
      "fence_interlock": test_fence_interlock();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain_and_compare();
    check_counters("end of run");
    tick(4);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
