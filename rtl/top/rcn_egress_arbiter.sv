module rcn_egress_arbiter
  import rcn_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [SLICES-1:0][1:0]                 bound,
  input  logic [SLICES-1:0]                      entry_older,
  input  logic [SLICES-1:0][1:0][FLIT_W-1:0]     entry_flit,
  input  logic [SLICES-1:0][1:0][CAUSE_W-1:0]    entry_cause,
  input  logic [SLICES-1:0][1:0]                 entry_pending,
  output logic [SLICES-1:0][1:0]                 dequeue,

  input  logic [SLICES-1:0]                      mark,
  input  logic                                   take,
  input  logic                                   room,
  output logic                                   winner_valid,
  output logic [FLIT_W-1:0]                      winner_flit,
  output logic [CAUSE_W-1:0]                     winner_cause,
  output logic [SLICES-1:0]                      winner_pending,
  output logic [SLICES-1:0]                      winner_origin,
  output logic                                   granted
);

  localparam int COLUMNS = SLICES / 2;

  logic                                 offer_valid;
  logic [SLICES-1:0][1:0]               offer;
  logic [SLICES-1:0]                    offer_slice;
  logic [SLICES-1:0][1:0]               remaining;
  logic [SLICES-1:0][1:0]               eligible;
  logic [SLICES-1:0]                    request;
  logic [SLICES-1:0]                    above_last;
  logic [SLICES-1:0]                    above_offer;
  logic [SLICES-1:0]                    pointer;
  logic [SLICES-1:0]                    grant;
  logic [SLICES-1:0][1:0]               next_offer;
  logic                                 fire;
  logic                                 load_offer;
  logic                                 offer_clk;
  logic                                 winner_clk;
  logic [FLIT_W-1:0]                    selected_flit;
  logic [CAUSE_W-1:0]                   selected_cause;
  logic [SLICES-1:0]                    selected_pending;
  logic [COLUMNS-1:0][FLIT_W-1:0]       column_flit;
  logic [COLUMNS-1:0][CAUSE_W-1:0]      column_cause;

  // The arbitration runs a cycle ahead of the winner select. The offer register names the entry that moves to
  // the winner register in the next cycle it is free, so the wide select is driven from flops. The next offer
  // is chosen as if the current one leaves, and is loaded only when it does.
  for (genvar s = 0; s < SLICES; s++) begin : g_candidate
    assign offer_slice[s] = |offer[s];

    for (genvar x = 0; x < 2; x++) begin : g_slot
      assign remaining[s][x] = bound[s][x] && !offer[s][x];
    end

    // the older entry for this egress goes first
    assign eligible[s][0] = remaining[s][0] && !(remaining[s][1] && entry_older[s]);
    assign eligible[s][1] = remaining[s][1] && !(remaining[s][0] && !entry_older[s]);
    assign request[s] = |eligible[s];
  end

  // round robin over the requesting slices, starting above the last winner
  // Slice j goes before slice s when both lie on the same side of the last winner and j is lower, or
  // when only j lies above it, so each grant is a single AND-NOR of the requests.
  assign above_offer = ~((offer_slice << 1) - 1'b1);
  assign pointer = offer_valid ? above_offer : above_last;

  for (genvar s = 0; s < SLICES; s++) begin : g_grant
    logic [SLICES-1:0] ahead;

    for (genvar j = 0; j < SLICES; j++) begin : g_other
      if (j < s) begin : g_lower
        assign ahead[j] = pointer[j] == pointer[s];
      end else if (j > s) begin : g_higher
        assign ahead[j] = pointer[j] && !pointer[s];
      end else begin : g_self
        assign ahead[j] = 1'b0;
      end
    end

    assign grant[s] = request[s] && !(|(request & ahead));
    assign next_offer[s] = eligible[s] & {2{grant[s]}};
  end

  // the winner register takes the offer when it is empty or sure to move on in this cycle
  // Room is known without the merge compare, so a winner that merges while the egress output is held leaves a
  // one-cycle gap behind it. This keeps the compare off the paths to the offer and the input buffers.
  assign fire = offer_valid && (!winner_valid || room);
  assign load_offer = fire || !offer_valid;
  assign dequeue = offer & {2 * SLICES{fire}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      above_last <= '0;
    end else begin
      if (load_offer) begin
        offer_valid <= |request;
      end
      if (fire) begin
        above_last <= above_offer;
      end
    end
  end

  // offer register
  // Without an offer the register is loaded every cycle, and it reads zero by the time the reset ends.
  rcn_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (load_offer),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer <= next_offer;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_pending
    assign selected_pending[s] = |(entry_pending[s] & offer[s]);
  end

  // winner select, one-hot over both entries of every slice
  // The OR tree follows the floorplan: each column of two slices selects within itself, from its own copies
  // of the offer register, then the columns meet within each half of the die and the halves in the middle of
  // the strip. Each level narrows the bus before it travels on.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    rcn_egress_column u_column (
      .offer_clk    (offer_clk),
      .next_offer   ({next_offer[c + COLUMNS], next_offer[c]}),
      .entry_flit   ({entry_flit[c + COLUMNS], entry_flit[c]}),
      .entry_cause  ({entry_cause[c + COLUMNS], entry_cause[c]}),
      .column_flit  (column_flit[c]),
      .column_cause (column_cause[c])
    );
  end

  rcn_egress_join u_join (
    .column_flit    (column_flit),
    .column_cause   (column_cause),
    .selected_flit  (selected_flit),
    .selected_cause (selected_cause)
  );

  // winner register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_pending <= '0;
      winner_origin <= '0;
      granted <= 1'b0;
    end else begin
      winner_valid <= fire || (winner_valid && !take);
      granted <= fire;
      if (fire) begin
        winner_origin <= offer_slice;
        winner_pending <= offer_slice & (selected_pending | mark);
      end else if (take) begin
        winner_origin <= '0;
        winner_pending <= '0;
      end else begin
        winner_pending <= winner_pending | (winner_origin & mark);
      end
    end
  end

  rcn_clock_gate u_winner_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    winner_flit <= selected_flit;
    winner_cause <= selected_cause;
  end

endmodule
