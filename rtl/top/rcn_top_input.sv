module rcn_top_input
  import rcn_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    slice_valid,
  output logic                                    slice_ready,
  input  logic [FLIT_W-1:0]                       slice_flit,
  input  logic [CAUSE_W-1:0]                      slice_cause,

  input  logic                                    mark,
  input  logic [1:0]                              leave,

  output logic [EGRESS_PORTS-1:0][1:0]            bound,
  output logic                                    entry_older,
  output logic [1:0][FLIT_W-1:0]                  entry_flit,
  output logic [1:0][CAUSE_W-1:0]                 entry_cause,
  output logic [1:0]                              entry_pending,
  output logic                                    pending_any
);

  logic [1:0]              valid;
  logic [1:0]              hash;
  logic                    older;
  logic [1:0]              pending;
  logic                    ready_q;
  logic                    enqueue;
  logic                    target;
  logic                    incoming_hash;
  logic [1:0]              load;
  logic [1:0]              stay;
  logic [1:0]              gated_clk;

  // entries bound for each egress
  // The arbiters choose among them from these registered bits and the older flag, and name the slot that leaves.
  for (genvar e = 0; e < EGRESS_PORTS; e++) begin : g_bound
    for (genvar x = 0; x < 2; x++) begin : g_slot
      assign bound[e][x] = valid[x] && (hash[x] == 1'(e));
    end
  end

  assign entry_older = older;

  // enqueue into a slot free at the start of the cycle
  assign slice_ready = ready_q;
  assign enqueue = slice_valid && ready_q;
  assign target = valid[0];
  assign load[0] = enqueue && !target;
  assign load[1] = enqueue && target;
  assign incoming_hash = ^slice_flit[FLIT_W-1 -: ADDR_W];

  assign stay = valid & ~leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready_q <= 1'b0;
      older <= 1'b0;
      pending <= '0;
    end else begin
      valid <= stay | load;
      ready_q <= !((stay[0] || load[0]) && (stay[1] || load[1]));
      if (enqueue) begin
        older <= stay[!target] ? !target : target;
      end
      for (int x = 0; x < 2; x++) begin
        pending[x] <= load[x] ? mark : (pending[x] || mark);
      end
    end
  end

  // entry storage, clocked only when written
  for (genvar x = 0; x < 2; x++) begin : g_entry
    rcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[x]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[x])
    );

    logic [FLIT_W-1:0]  flit_q;
    logic [CAUSE_W-1:0] cause_q;
    logic               hash_q;

    always_ff @(posedge gated_clk[x]) begin
      flit_q <= slice_flit;
      cause_q <= slice_cause;
      hash_q <= incoming_hash;
    end

    assign entry_flit[x] = flit_q;
    assign entry_cause[x] = cause_q;
    assign hash[x] = hash_q;
  end

  assign entry_pending = valid & pending;
  assign pending_any = |entry_pending;

endmodule
