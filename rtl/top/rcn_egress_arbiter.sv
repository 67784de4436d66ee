module rcn_egress_arbiter
  import rcn_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [SLICES-1:0]                      request,
  input  logic [SLICES-1:0][1:0]                 head,
  input  logic [SLICES-1:0][CAUSE_W-1:0]         head_cause,
  input  logic [SLICES-1:0][1:0][FLIT_W-1:0]     entry_flit,
  input  logic [SLICES-1:0][1:0]                 entry_pending,
  output logic [SLICES-1:0]                      dequeue,

  input  logic [SLICES-1:0]                      mark,
  input  logic                                   take,
  output logic                                   winner_valid,
  output logic [FLIT_W-1:0]                      winner_flit,
  output logic [CAUSE_W-1:0]                     winner_cause,
  output logic [SLICES-1:0]                      winner_pending,
  output logic [SLICES-1:0]                      winner_origin,
  output logic                                   granted
);

  logic [SLICES-1:0]        above_last;
  logic [SLICES-1:0]        grant;
  logic                     fire;
  logic                     free;
  logic [FLIT_W-1:0]        selected_flit;
  logic [CAUSE_W-1:0]       selected_cause;
  logic [SLICES-1:0]        selected_pending;
  logic [SLICES-1:0]        up_to_grant;
  logic                     gated_clk;
  logic [2*SLICES-1:0][FLIT_W-1:0]    masked_flit;
  logic [SLICES-1:0][CAUSE_W-1:0]     masked_cause;

  // round robin over the requesting slices, starting above the last winner
  // Slice j goes before slice s when both lie on the same side of the last winner and j is lower, or
  // when only j lies above it. Each grant is then a single AND-NOR of the requests, which keeps the
  // arbitration shallow ahead of the winner select.
  for (genvar s = 0; s < SLICES; s++) begin : g_grant
    logic [SLICES-1:0] ahead;

    for (genvar j = 0; j < SLICES; j++) begin : g_other
      if (j < s) begin : g_lower
        assign ahead[j] = above_last[j] == above_last[s];
      end else if (j > s) begin : g_higher
        assign ahead[j] = above_last[j] && !above_last[s];
      end else begin : g_self
        assign ahead[j] = 1'b0;
      end
    end

    assign grant[s] = request[s] && !(|(request & ahead));
  end

  // the stage register takes a winner when it is empty or moving on in this cycle
  assign free = !winner_valid || take;
  assign fire = free && (|request);
  assign dequeue = grant & {SLICES{fire}};
  assign up_to_grant = (grant << 1) - 1'b1;

  // winner select, one-hot over both entries of every slice
  for (genvar s = 0; s < SLICES; s++) begin : g_select
    for (genvar x = 0; x < 2; x++) begin : g_slot
      assign masked_flit[2 * s + x] = (grant[s] && head[s][x]) ? entry_flit[s][x] : '0;
    end

    assign masked_cause[s] = grant[s] ? head_cause[s] : '0;
    assign selected_pending[s] = |(entry_pending[s] & head[s]);
  end

  always_comb begin
    selected_flit = '0;
    selected_cause = '0;
    for (int i = 0; i < 2 * SLICES; i++) begin
      selected_flit = selected_flit | masked_flit[i];
    end
    for (int s = 0; s < SLICES; s++) begin
      selected_cause = selected_cause | masked_cause[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      above_last <= '0;
      winner_pending <= '0;
      winner_origin <= '0;
      granted <= 1'b0;
    end else begin
      winner_valid <= fire || (winner_valid && !take);
      granted <= fire;
      if (fire) begin
        above_last <= ~up_to_grant;
        winner_origin <= grant;
        winner_pending <= grant & (selected_pending | mark);
      end else if (take) begin
        winner_origin <= '0;
        winner_pending <= '0;
      end else begin
        winner_pending <= winner_pending | (winner_origin & mark);
      end
    end
  end

  rcn_clock_gate u_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    winner_flit <= selected_flit;
    winner_cause <= selected_cause;
  end

endmodule
