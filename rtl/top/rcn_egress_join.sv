module rcn_egress_join
  import rcn_pkg::*;
(
  input  logic [3:0][FLIT_W-1:0]   column_flit,
  input  logic [3:0][CAUSE_W-1:0]  column_cause,
  output logic [FLIT_W-1:0]        selected_flit,
  output logic [CAUSE_W-1:0]       selected_cause
);

  // The columns' selects meet here, first within each half of the die. The unit is kept whole so that the flow
  // can place it below the input bands, where the columns' flits turn down towards the winner register.

  logic [1:0][FLIT_W-1:0]   half_flit;
  logic [1:0][CAUSE_W-1:0]  half_cause;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_flit[h] = column_flit[2 * h] | column_flit[2 * h + 1];
    assign half_cause[h] = column_cause[2 * h] | column_cause[2 * h + 1];
  end

  assign selected_flit = half_flit[0] | half_flit[1];
  assign selected_cause = half_cause[0] | half_cause[1];

endmodule
