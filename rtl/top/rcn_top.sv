module rcn_top
  import rcn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  input  logic         ingress0_valid,
  output logic         ingress0_ready,
  input  logic [34:0]  ingress0_addr,
  input  logic [3:0]   ingress0_opcode,
  input  logic [7:0]   ingress0_mask,
  input  logic [255:0] ingress0_data,

  input  logic         ingress1_valid,
  output logic         ingress1_ready,
  input  logic [34:0]  ingress1_addr,
  input  logic [3:0]   ingress1_opcode,
  input  logic [7:0]   ingress1_mask,
  input  logic [255:0] ingress1_data,

  input  logic         ingress2_valid,
  output logic         ingress2_ready,
  input  logic [34:0]  ingress2_addr,
  input  logic [3:0]   ingress2_opcode,
  input  logic [7:0]   ingress2_mask,
  input  logic [255:0] ingress2_data,

  input  logic         ingress3_valid,
  output logic         ingress3_ready,
  input  logic [34:0]  ingress3_addr,
  input  logic [3:0]   ingress3_opcode,
  input  logic [7:0]   ingress3_mask,
  input  logic [255:0] ingress3_data,

  input  logic         ingress4_valid,
  output logic         ingress4_ready,
  input  logic [34:0]  ingress4_addr,
  input  logic [3:0]   ingress4_opcode,
  input  logic [7:0]   ingress4_mask,
  input  logic [255:0] ingress4_data,

  input  logic         ingress5_valid,
  output logic         ingress5_ready,
  input  logic [34:0]  ingress5_addr,
  input  logic [3:0]   ingress5_opcode,
  input  logic [7:0]   ingress5_mask,
  input  logic [255:0] ingress5_data,

  input  logic         ingress6_valid,
  output logic         ingress6_ready,
  input  logic [34:0]  ingress6_addr,
  input  logic [3:0]   ingress6_opcode,
  input  logic [7:0]   ingress6_mask,
  input  logic [255:0] ingress6_data,

  input  logic         ingress7_valid,
  output logic         ingress7_ready,
  input  logic [34:0]  ingress7_addr,
  input  logic [3:0]   ingress7_opcode,
  input  logic [7:0]   ingress7_mask,
  input  logic [255:0] ingress7_data,

  output logic         egress0_valid,
  input  logic         egress0_ready,
  output logic [34:0]  egress0_addr,
  output logic [3:0]   egress0_opcode,
  output logic [7:0]   egress0_mask,
  output logic [255:0] egress0_data,

  output logic         egress1_valid,
  input  logic         egress1_ready,
  output logic [34:0]  egress1_addr,
  output logic [3:0]   egress1_opcode,
  output logic [7:0]   egress1_mask,
  output logic [255:0] egress1_data,

  input  logic [7:0]   fence_req,
  output logic [7:0]   fence_ack,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic [SLICES-1:0]                             slice_rst_n;
  logic [SLICES-1:0]                             input_rst_n;
  logic [EGRESS_PORTS-1:0]                       egress_rst_n;
  logic                                          fence_rst_n;
  logic                                          register_rst_n;
  logic                                          reg_domain_rst_n;
  logic                                          core_sync_rst_n;
  logic [TIMEOUT_W-1:0]                          cfg_timeout;
  logic [SLICES-1:0][TIMEOUT_W-1:0]              slice_timeout;

  logic [SLICES-1:0]                             slice_valid;
  logic [SLICES-1:0]                             slice_ready;
  logic [SLICES-1:0][FLIT_W-1:0]                 slice_flit;
  logic [SLICES-1:0][CAUSE_W-1:0]                slice_cause;
  logic [SLICES-1:0]                             slice_fence_req;
  logic [SLICES-1:0]                             slice_fence_ack;
  logic [SLICES-1:0]                             stat_accept;
  logic [SLICES-1:0]                             stat_combine;

  logic [SLICES-1:0][EGRESS_PORTS-1:0][1:0]      input_bound;
  logic [SLICES-1:0]                             entry_older;
  logic [SLICES-1:0][1:0][FLIT_W-1:0]            entry_flit;
  logic [SLICES-1:0][1:0][CAUSE_W-1:0]           entry_cause;
  logic [SLICES-1:0][1:0]                        entry_pending;
  logic [SLICES-1:0]                             input_pending;
  logic [SLICES-1:0][1:0]                        input_leave;
  logic [SLICES-1:0]                             mark;

  logic [EGRESS_PORTS-1:0][SLICES-1:0][1:0]      arbiter_bound;
  logic [EGRESS_PORTS-1:0][SLICES-1:0][1:0]      arbiter_dequeue;
  logic [EGRESS_PORTS-1:0]                       winner_valid;
  logic [EGRESS_PORTS-1:0][FLIT_W-1:0]           winner_flit;
  logic [EGRESS_PORTS-1:0][CAUSE_W-1:0]          winner_cause;
  logic [EGRESS_PORTS-1:0][SLICES-1:0]           winner_pending;
  logic [EGRESS_PORTS-1:0][SLICES-1:0]           winner_origin;
  logic [EGRESS_PORTS-1:0]                       granted;
  logic [EGRESS_PORTS-1:0]                       take;
  logic [EGRESS_PORTS-1:0]                       room;
  logic [EGRESS_PORTS-1:0]                       advance;
  logic [EGRESS_PORTS-1:0][FLIT_W-1:0]           merged_flit;
  logic [EGRESS_PORTS-1:0][SLICES-1:0]           merged_pending;
  logic [EGRESS_PORTS-1:0][SLICES-1:0]           merged_origin;
  logic [EGRESS_PORTS-1:0]                       merged;
  logic [EGRESS_PORTS-1:0]                       output_free;
  logic [EGRESS_PORTS-1:0][SLICES-1:0]           output_pending;
  logic [EGRESS_PORTS-1:0]                       egress_valid;
  logic [EGRESS_PORTS-1:0]                       egress_ready;
  logic [EGRESS_PORTS-1:0][FLIT_W-1:0]           egress_flit;

  // resets
  rcn_reset_control u_reset_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .slice_rst_n      (slice_rst_n),
    .input_rst_n      (input_rst_n),
    .egress_rst_n     (egress_rst_n),
    .fence_rst_n      (fence_rst_n),
    .register_rst_n   (register_rst_n),
    .core_sync_rst_n  (core_sync_rst_n),
    .reg_domain_rst_n (reg_domain_rst_n)
  );

  // slices
  // The scan chains of the slices and the top's own four chains are stitched in the flow.
  assign scan_out[TOP_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  rcn_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .ingress_valid  (ingress0_valid),
    .ingress_ready  (ingress0_ready),
    .ingress_addr   (ingress0_addr),
    .ingress_opcode (ingress0_opcode),
    .ingress_mask   (ingress0_mask),
    .ingress_data   (ingress0_data),
    .egress_valid   (slice_valid[0]),
    .egress_ready   (slice_ready[0]),
    .egress_addr    (slice_flit[0][FLIT_W-1 -: ADDR_W]),
    .egress_opcode  (slice_flit[0][DATA_W+LANES +: OPCODE_W]),
    .egress_mask    (slice_flit[0][DATA_W +: LANES]),
    .egress_data    (slice_flit[0][DATA_W-1:0]),
    .egress_cause   (slice_cause[0]),
    .fence_req      (slice_fence_req[0]),
    .fence_ack      (slice_fence_ack[0]),
    .cfg_timeout    (slice_timeout[0]),
    .stat_accept    (stat_accept[0]),
    .stat_combine   (stat_combine[0])
  );

  rcn_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .ingress_valid  (ingress1_valid),
    .ingress_ready  (ingress1_ready),
    .ingress_addr   (ingress1_addr),
    .ingress_opcode (ingress1_opcode),
    .ingress_mask   (ingress1_mask),
    .ingress_data   (ingress1_data),
    .egress_valid   (slice_valid[1]),
    .egress_ready   (slice_ready[1]),
    .egress_addr    (slice_flit[1][FLIT_W-1 -: ADDR_W]),
    .egress_opcode  (slice_flit[1][DATA_W+LANES +: OPCODE_W]),
    .egress_mask    (slice_flit[1][DATA_W +: LANES]),
    .egress_data    (slice_flit[1][DATA_W-1:0]),
    .egress_cause   (slice_cause[1]),
    .fence_req      (slice_fence_req[1]),
    .fence_ack      (slice_fence_ack[1]),
    .cfg_timeout    (slice_timeout[1]),
    .stat_accept    (stat_accept[1]),
    .stat_combine   (stat_combine[1])
  );

  rcn_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .ingress_valid  (ingress2_valid),
    .ingress_ready  (ingress2_ready),
    .ingress_addr   (ingress2_addr),
    .ingress_opcode (ingress2_opcode),
    .ingress_mask   (ingress2_mask),
    .ingress_data   (ingress2_data),
    .egress_valid   (slice_valid[2]),
    .egress_ready   (slice_ready[2]),
    .egress_addr    (slice_flit[2][FLIT_W-1 -: ADDR_W]),
    .egress_opcode  (slice_flit[2][DATA_W+LANES +: OPCODE_W]),
    .egress_mask    (slice_flit[2][DATA_W +: LANES]),
    .egress_data    (slice_flit[2][DATA_W-1:0]),
    .egress_cause   (slice_cause[2]),
    .fence_req      (slice_fence_req[2]),
    .fence_ack      (slice_fence_ack[2]),
    .cfg_timeout    (slice_timeout[2]),
    .stat_accept    (stat_accept[2]),
    .stat_combine   (stat_combine[2])
  );

  rcn_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .ingress_valid  (ingress3_valid),
    .ingress_ready  (ingress3_ready),
    .ingress_addr   (ingress3_addr),
    .ingress_opcode (ingress3_opcode),
    .ingress_mask   (ingress3_mask),
    .ingress_data   (ingress3_data),
    .egress_valid   (slice_valid[3]),
    .egress_ready   (slice_ready[3]),
    .egress_addr    (slice_flit[3][FLIT_W-1 -: ADDR_W]),
    .egress_opcode  (slice_flit[3][DATA_W+LANES +: OPCODE_W]),
    .egress_mask    (slice_flit[3][DATA_W +: LANES]),
    .egress_data    (slice_flit[3][DATA_W-1:0]),
    .egress_cause   (slice_cause[3]),
    .fence_req      (slice_fence_req[3]),
    .fence_ack      (slice_fence_ack[3]),
    .cfg_timeout    (slice_timeout[3]),
    .stat_accept    (stat_accept[3]),
    .stat_combine   (stat_combine[3])
  );

  rcn_slice u_slice_4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .ingress_valid  (ingress4_valid),
    .ingress_ready  (ingress4_ready),
    .ingress_addr   (ingress4_addr),
    .ingress_opcode (ingress4_opcode),
    .ingress_mask   (ingress4_mask),
    .ingress_data   (ingress4_data),
    .egress_valid   (slice_valid[4]),
    .egress_ready   (slice_ready[4]),
    .egress_addr    (slice_flit[4][FLIT_W-1 -: ADDR_W]),
    .egress_opcode  (slice_flit[4][DATA_W+LANES +: OPCODE_W]),
    .egress_mask    (slice_flit[4][DATA_W +: LANES]),
    .egress_data    (slice_flit[4][DATA_W-1:0]),
    .egress_cause   (slice_cause[4]),
    .fence_req      (slice_fence_req[4]),
    .fence_ack      (slice_fence_ack[4]),
    .cfg_timeout    (slice_timeout[4]),
    .stat_accept    (stat_accept[4]),
    .stat_combine   (stat_combine[4])
  );

  rcn_slice u_slice_5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .ingress_valid  (ingress5_valid),
    .ingress_ready  (ingress5_ready),
    .ingress_addr   (ingress5_addr),
    .ingress_opcode (ingress5_opcode),
    .ingress_mask   (ingress5_mask),
    .ingress_data   (ingress5_data),
    .egress_valid   (slice_valid[5]),
    .egress_ready   (slice_ready[5]),
    .egress_addr    (slice_flit[5][FLIT_W-1 -: ADDR_W]),
    .egress_opcode  (slice_flit[5][DATA_W+LANES +: OPCODE_W]),
    .egress_mask    (slice_flit[5][DATA_W +: LANES]),
    .egress_data    (slice_flit[5][DATA_W-1:0]),
    .egress_cause   (slice_cause[5]),
    .fence_req      (slice_fence_req[5]),
    .fence_ack      (slice_fence_ack[5]),
    .cfg_timeout    (slice_timeout[5]),
    .stat_accept    (stat_accept[5]),
    .stat_combine   (stat_combine[5])
  );

  rcn_slice u_slice_6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .ingress_valid  (ingress6_valid),
    .ingress_ready  (ingress6_ready),
    .ingress_addr   (ingress6_addr),
    .ingress_opcode (ingress6_opcode),
    .ingress_mask   (ingress6_mask),
    .ingress_data   (ingress6_data),
    .egress_valid   (slice_valid[6]),
    .egress_ready   (slice_ready[6]),
    .egress_addr    (slice_flit[6][FLIT_W-1 -: ADDR_W]),
    .egress_opcode  (slice_flit[6][DATA_W+LANES +: OPCODE_W]),
    .egress_mask    (slice_flit[6][DATA_W +: LANES]),
    .egress_data    (slice_flit[6][DATA_W-1:0]),
    .egress_cause   (slice_cause[6]),
    .fence_req      (slice_fence_req[6]),
    .fence_ack      (slice_fence_ack[6]),
    .cfg_timeout    (slice_timeout[6]),
    .stat_accept    (stat_accept[6]),
    .stat_combine   (stat_combine[6])
  );

  rcn_slice u_slice_7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .ingress_valid  (ingress7_valid),
    .ingress_ready  (ingress7_ready),
    .ingress_addr   (ingress7_addr),
    .ingress_opcode (ingress7_opcode),
    .ingress_mask   (ingress7_mask),
    .ingress_data   (ingress7_data),
    .egress_valid   (slice_valid[7]),
    .egress_ready   (slice_ready[7]),
    .egress_addr    (slice_flit[7][FLIT_W-1 -: ADDR_W]),
    .egress_opcode  (slice_flit[7][DATA_W+LANES +: OPCODE_W]),
    .egress_mask    (slice_flit[7][DATA_W +: LANES]),
    .egress_data    (slice_flit[7][DATA_W-1:0]),
    .egress_cause   (slice_cause[7]),
    .fence_req      (slice_fence_req[7]),
    .fence_ack      (slice_fence_ack[7]),
    .cfg_timeout    (slice_timeout[7]),
    .stat_accept    (stat_accept[7]),
    .stat_combine   (stat_combine[7])
  );

  // timeout copy beside each slice
  // The registers sit at the west end of the strip, a period's wire away from the far slices. The
  // setting is static between writes, and a write reaches the slices one cycle later.
  (* keep *) always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      slice_timeout[s] <= cfg_timeout;
    end
  end

  // input buffers below each slice
  for (genvar s = 0; s < SLICES; s++) begin : g_input
    rcn_top_input u_input (
      .clk           (clk),
      .rst_n         (input_rst_n[s]),
      .scan_en       (scan_en),
      .slice_valid   (slice_valid[s]),
      .slice_ready   (slice_ready[s]),
      .slice_flit    (slice_flit[s]),
      .slice_cause   (slice_cause[s]),
      .mark          (mark[s]),
      .leave         (input_leave[s]),
      .bound         (input_bound[s]),
      .entry_older   (entry_older[s]),
      .entry_flit    (entry_flit[s]),
      .entry_cause   (entry_cause[s]),
      .entry_pending (entry_pending[s]),
      .pending_any   (input_pending[s])
    );

    for (genvar e = 0; e < EGRESS_PORTS; e++) begin : g_route
      assign arbiter_bound[e][s] = input_bound[s][e];
    end

    assign input_leave[s] = arbiter_dequeue[0][s] | arbiter_dequeue[1][s];
  end

  // egress paths
  assign egress_ready[0] = egress0_ready;
  assign egress_ready[1] = egress1_ready;

  for (genvar e = 0; e < EGRESS_PORTS; e++) begin : g_egress
    rcn_egress_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (egress_rst_n[e]),
      .scan_en        (scan_en),
      .bound          (arbiter_bound[e]),
      .entry_older    (entry_older),
      .entry_flit     (entry_flit),
      .entry_cause    (entry_cause),
      .entry_pending  (entry_pending),
      .dequeue        (arbiter_dequeue[e]),
      .mark           (mark),
      .take           (take[e]),
      .room           (room[e]),
      .winner_valid   (winner_valid[e]),
      .winner_flit    (winner_flit[e]),
      .winner_cause   (winner_cause[e]),
      .winner_pending (winner_pending[e]),
      .winner_origin  (winner_origin[e]),
      .granted        (granted[e])
    );

    rcn_egress_merge u_merge (
      .clk            (clk),
      .rst_n          (egress_rst_n[e]),
      .scan_en        (scan_en),
      .winner_valid   (winner_valid[e]),
      .winner_flit    (winner_flit[e]),
      .winner_pending (winner_pending[e]),
      .winner_origin  (winner_origin[e]),
      .take           (take[e]),
      .room           (room[e]),
      .mark           (mark),
      .output_free    (output_free[e]),
      .advance        (advance[e]),
      .merged_flit    (merged_flit[e]),
      .merged_pending (merged_pending[e]),
      .merged_origin  (merged_origin[e]),
      .merged         (merged[e])
    );

    rcn_egress_output u_output (
      .clk           (clk),
      .rst_n         (egress_rst_n[e]),
      .scan_en       (scan_en),
      .load          (advance[e]),
      .load_flit     (merged_flit[e]),
      .load_pending  (merged_pending[e]),
      .load_origin   (merged_origin[e]),
      .mark          (mark),
      .free          (output_free[e]),
      .pending       (output_pending[e]),
      .egress_valid  (egress_valid[e]),
      .egress_ready  (egress_ready[e]),
      .egress_flit   (egress_flit[e])
    );
  end

  assign egress0_valid = egress_valid[0];
  assign egress0_addr = egress_flit[0][FLIT_W-1 -: ADDR_W];
  assign egress0_opcode = egress_flit[0][DATA_W+LANES +: OPCODE_W];
  assign egress0_mask = egress_flit[0][DATA_W +: LANES];
  assign egress0_data = egress_flit[0][DATA_W-1:0];

  assign egress1_valid = egress_valid[1];
  assign egress1_addr = egress_flit[1][FLIT_W-1 -: ADDR_W];
  assign egress1_opcode = egress_flit[1][DATA_W+LANES +: OPCODE_W];
  assign egress1_mask = egress_flit[1][DATA_W +: LANES];
  assign egress1_data = egress_flit[1][DATA_W-1:0];

  // fences
  rcn_fence_tracker u_fence_tracker (
    .clk             (clk),
    .rst_n           (fence_rst_n),
    .fence_req       (fence_req),
    .fence_ack       (fence_ack),
    .slice_fence_req (slice_fence_req),
    .slice_fence_ack (slice_fence_ack),
    .input_pending   (input_pending),
    .winner_pending  (winner_pending),
    .merged_pending  (merged_pending),
    .output_pending  (output_pending),
    .mark            (mark)
  );

  // register port
  rcn_registers u_registers (
    .clk             (clk),
    .rst_n           (register_rst_n),
    .scan_en         (scan_en),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_domain_rst_n),
    .core_sync_rst_n (core_sync_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .stat_accept     (stat_accept),
    .stat_combine    (stat_combine),
    .flush_granted   (granted),
    .flush_cause     (winner_cause),
    .merged          (merged),
    .fence_req       (slice_fence_req),
    .fence_ack       (fence_ack),
    .cfg_timeout     (cfg_timeout)
  );

endmodule
