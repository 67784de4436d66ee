module rcn_egress_column
  import rcn_pkg::*;
(
  input  logic                                offer_clk,

  input  logic [1:0][1:0]                     next_offer,
  input  logic [1:0][1:0][FLIT_W-1:0]         entry_flit,
  input  logic [1:0][1:0][CAUSE_W-1:0]        entry_cause,
  output logic [FLIT_W-1:0]                   column_flit,
  output logic [CAUSE_W-1:0]                  column_cause
);

  // One column of two slices (the south and the north slice above one input band), seen by one egress arbiter.
  // The column's share of the winner select is kept in a module of its own, so that the flow can place it in
  // the column's input band: the band then sends one flit to each arbiter instead of its four entries.

  localparam int COPIES = 8;
  localparam int CHUNK = (FLIT_W + COPIES - 1) / COPIES;

  logic [COPIES-1:0][1:0][1:0]    offer_copy;
  logic [3:0][FLIT_W-1:0]         masked_flit;
  logic [3:0][CAUSE_W-1:0]        masked_cause;

  // copies of the arbiter's offer register for this column, each copy driving one chunk of the flit
  (* keep *) always_ff @(posedge offer_clk) begin
    for (int c = 0; c < COPIES; c++) begin
      offer_copy[c] <= next_offer;
    end
  end

  // one-hot select over both entries of both slices
  for (genvar k = 0; k < 2; k++) begin : g_slice
    for (genvar x = 0; x < 2; x++) begin : g_slot
      for (genvar b = 0; b < FLIT_W; b++) begin : g_bit
        assign masked_flit[2 * k + x][b] = offer_copy[b / CHUNK][k][x] && entry_flit[k][x][b];
      end

      assign masked_cause[2 * k + x] = offer_copy[COPIES-1][k][x] ? entry_cause[k][x] : '0;
    end
  end

  assign column_flit = (masked_flit[0] | masked_flit[1]) | (masked_flit[2] | masked_flit[3]);
  assign column_cause = (masked_cause[0] | masked_cause[1]) | (masked_cause[2] | masked_cause[3]);

endmodule
