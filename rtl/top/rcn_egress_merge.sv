module rcn_egress_merge
  import rcn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                winner_valid,
  input  logic [FLIT_W-1:0]   winner_flit,
  input  logic [SLICES-1:0]   winner_pending,
  input  logic [SLICES-1:0]   winner_origin,
  output logic                take,
  output logic                room,

  input  logic [SLICES-1:0]   mark,
  input  logic                output_free,
  output logic                advance,
  output logic [FLIT_W-1:0]   merged_flit,
  output logic [SLICES-1:0]   merged_pending,
  output logic [SLICES-1:0]   merged_origin,
  output logic                merged
);

  localparam int OPCODE_LSB = DATA_W + LANES;
  localparam int ADDR_LSB = OPCODE_LSB + OPCODE_W;
  localparam int RUN_W = 4;

  logic                     merged_valid;
  logic [RUN_W-1:0]         run;
  logic                     same_sector;
  logic                     same_opcode;
  logic                     spare;
  logic                     merge;
  logic [LANES-1:0]         old_mask;
  logic [LANES-1:0]         new_mask;
  logic [DATA_W-1:0]        next_data;
  logic [SLICES-1:0]        next_pending;
  logic [SLICES-1:0]        next_origin;
  logic                     gated_clk;

  // merge decision
  // Opcode bit 3 is excluded from merging on both sides, and a run of merges stops at eight.
  assign same_sector = merged_flit[ADDR_LSB +: ADDR_W] == winner_flit[ADDR_LSB +: ADDR_W];
  assign same_opcode = merged_flit[OPCODE_LSB +: OPCODE_W] == winner_flit[OPCODE_LSB +: OPCODE_W];
  assign spare = merged_flit[OPCODE_LSB + 3] || winner_flit[OPCODE_LSB + 3];
  assign merge = merged_valid && winner_valid && same_sector && same_opcode && !spare && !run[RUN_W-1];

  assign advance = merged_valid && !merge && output_free;
  assign take = winner_valid && (merge || !merged_valid || advance);
  assign room = !merged_valid || output_free;

  // lane ALUs
  // Without a merge the register's mask is taken as empty, so the winner passes through unchanged.
  assign old_mask = merged_flit[DATA_W +: LANES] & {LANES{merge}};
  assign new_mask = winner_flit[DATA_W +: LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rcn_lane_alu u_alu (
      .opcode  (winner_flit[OPCODE_LSB +: 3]),
      .value_a (merged_flit[lane * LANE_W +: LANE_W]),
      .value_b (winner_flit[lane * LANE_W +: LANE_W]),
      .mask_a  (old_mask[lane]),
      .mask_b  (new_mask[lane]),
      .result  (next_data[lane * LANE_W +: LANE_W])
    );
  end

  // stage register
  assign next_pending = merge ? (merged_pending | winner_pending) : winner_pending;
  assign next_origin = merge ? (merged_origin | winner_origin) : winner_origin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      run <= '0;
      merged_pending <= '0;
      merged_origin <= '0;
      merged <= 1'b0;
    end else begin
      merged_valid <= take || (merged_valid && !advance);
      merged <= merge;
      if (take) begin
        run <= merge ? run + 1'b1 : '0;
        merged_pending <= next_pending | (next_origin & mark);
        merged_origin <= next_origin;
      end else if (advance) begin
        merged_pending <= '0;
        merged_origin <= '0;
      end else begin
        merged_pending <= merged_pending | (merged_origin & mark);
      end
    end
  end

  rcn_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    merged_flit[ADDR_LSB +: ADDR_W] <= winner_flit[ADDR_LSB +: ADDR_W];
    merged_flit[OPCODE_LSB +: OPCODE_W] <= winner_flit[OPCODE_LSB +: OPCODE_W];
    merged_flit[DATA_W +: LANES] <= old_mask | new_mask;
    merged_flit[DATA_W-1:0] <= next_data;
  end

endmodule
