module rcn_registers
  import rcn_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  reg_clk,
  input  logic                                  reg_rst_n,
  input  logic                                  core_sync_rst_n,

  input  logic                                  reg_req,
  input  logic                                  reg_write,
  input  logic [7:0]                            reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_ack,
  output logic [31:0]                           reg_rdata,

  input  logic [SLICES-1:0]                     stat_accept,
  input  logic [SLICES-1:0]                     stat_combine,
  input  logic [EGRESS_PORTS-1:0]               flush_granted,
  input  logic [EGRESS_PORTS-1:0][CAUSE_W-1:0]  flush_cause,
  input  logic [EGRESS_PORTS-1:0]               merged,
  input  logic [SLICES-1:0]                     fence_req,
  input  logic [SLICES-1:0]                     fence_ack,
  output logic [TIMEOUT_W-1:0]                  cfg_timeout
);

  localparam int FLUSH_COUNTERS = 3 * EGRESS_PORTS;
  localparam int MERGE_BASE = FLUSH_COUNTERS;
  localparam int ACCEPT_BASE = MERGE_BASE + EGRESS_PORTS;
  localparam int COMBINE_BASE = ACCEPT_BASE + SLICES;
  localparam int COUNTERS = COMBINE_BASE + SLICES;
  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h01, 4'h0, 4'(HOT_ENTRIES)};
  localparam logic [TIMEOUT_W-1:0] TIMEOUT_RESET = 6'd8;

  logic                    request_q;
  logic                    done_q;
  logic                    complete;
  logic                    ack_seen;
  logic                    core_up;
  logic                    reg_ack_q;
  logic [31:0]             reg_rdata_q;
  logic                    request_seen;
  logic                    start;
  logic                    access_q;
  logic                    core_ack;
  logic [7:0]              address_q;
  logic                    write_q;
  logic [TIMEOUT_W-1:0]    write_data_q;
  logic [TIMEOUT_W-1:0]    timeout_q;
  logic [31:0]             read_value;
  logic [31:0]             read_hold;
  logic                    read_clk;
  logic [COUNTERS-1:0]     count_pulse;
  logic [COUNTERS-1:0]     count_enable;
  logic [COUNTERS-1:0]     counter_clk;
  logic [COUNTERS-1:0][31:0] count;

  // register clock side
  // A new request is taken only after the acknowledge of the previous one has dropped. The request to the core
  // falls at the acknowledge, and done_q marks the access complete until reg_req falls, so that a core reset
  // after the acknowledge never starts it again. reg_ack stays high until reg_req falls, or falls with core_up
  // and stays low for the rest of the access.
  assign complete = request_q && ack_seen && core_up;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      done_q <= 1'b0;
      reg_ack_q <= 1'b0;
      reg_rdata_q <= '0;
    end else begin
      request_q <= reg_req && !done_q && !complete && (request_q || !ack_seen);
      done_q <= reg_req && (done_q || complete);
      reg_ack_q <= reg_req && core_up && (complete || reg_ack_q);
      if (complete) begin
        reg_rdata_q <= read_hold;
      end
    end
  end

  rcn_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  // The core's reset state is taken from its synchronizer, ahead of the reset pipeline, so that
  // reg_ack falls within three reg_clk edges of a core reset.
  rcn_sync u_core_up_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (core_sync_rst_n),
    .data_out (core_up)
  );

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // core clock side
  rcn_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  assign start = request_seen && !core_ack && !access_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access_q <= start;
      core_ack <= request_seen && (core_ack || access_q);
    end
  end

  // address and write data are held by the requester until the acknowledge
  always_ff @(posedge clk) begin
    if (start) begin
      address_q <= reg_addr;
      write_q <= reg_write;
      write_data_q <= reg_wdata[TIMEOUT_W-1:0];
    end
  end

  // timeout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_q <= TIMEOUT_RESET;
    end else if (access_q && write_q && address_q == 8'h01) begin
      timeout_q <= (write_data_q == '0) ? TIMEOUT_W'(1) : write_data_q;
    end
  end

  assign cfg_timeout = timeout_q;

  // read select
  always_comb begin
    read_value = '0;
    if (address_q == 8'h00) begin
      read_value = ID_VALUE;
    end else if (address_q == 8'h01) begin
      read_value[TIMEOUT_W-1:0] = timeout_q;
    end else if (address_q == 8'h02) begin
      read_value[15:0] = {fence_ack, fence_req};
    end else if (address_q[7:3] == 5'b00010) begin
      read_value = count[address_q[2:0]];
    end else if (address_q[7:4] == 4'h2) begin
      read_value = count[ACCEPT_BASE + 32'(address_q[3:0])];
    end
  end

  // The holding register has no reset because it is read only after an access has written it.
  rcn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

  // event capture
  // Each counter's clock-gate enable comes straight from a local flop, which is also set during the reset so that
  // the counter is cleared. The clear is delayed by the same flop stage to keep the first count after the reset.
  always_comb begin
    for (int cause = 0; cause < 3; cause++) begin
      for (int e = 0; e < EGRESS_PORTS; e++) begin
        count_pulse[cause * EGRESS_PORTS + e] = flush_granted[e] && (flush_cause[e] == CAUSE_W'(cause));
      end
    end
    count_pulse[MERGE_BASE +: EGRESS_PORTS] = merged;
    count_pulse[ACCEPT_BASE +: SLICES] = stat_accept;
    count_pulse[COMBINE_BASE +: SLICES] = stat_combine;
  end

  always_ff @(posedge clk) begin
    count_enable <= count_pulse | {COUNTERS{!rst_n}};
  end

  // counters, clocked only when they count or clear
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        clear;
    logic [31:0] value;

    rcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[k])
    );

    // one clear flop per counter, kept apart by synthesis so that each drives only its own 32 bits
    (* keep *) always_ff @(posedge clk) begin
      clear <= !rst_n;
    end

    always_ff @(posedge counter_clk[k]) begin
      if (clear) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[k] = value;
  end

endmodule
