module rcn_lane_alu
  import rcn_pkg::*;
(
  input  logic [2:0]        opcode,
  input  logic [LANE_W-1:0] value_a,
  input  logic [LANE_W-1:0] value_b,
  input  logic              mask_a,
  input  logic              mask_b,
  output logic [LANE_W-1:0] result
);

  logic              is_signed;
  logic              take_min;
  logic [LANE_W-1:0] sum;
  logic              a_less;
  logic [LANE_W-1:0] chosen;

  // one comparator serves both signed and unsigned by flipping the sign bits
  assign is_signed = (opcode == OP_SMIN) || (opcode == OP_SMAX);
  assign take_min = (opcode == OP_SMIN) || (opcode == OP_UMIN);
  assign sum = value_a + value_b;
  assign a_less = {value_a[LANE_W-1] ^ is_signed, value_a[LANE_W-2:0]}
                < {value_b[LANE_W-1] ^ is_signed, value_b[LANE_W-2:0]};
  assign chosen = (a_less == take_min) ? value_a : value_b;

  // lane rule
  always_comb begin
    if (mask_a && mask_b) begin
      result = (opcode == OP_ADD) ? sum : chosen;
    end else begin
      result = (value_a & {LANE_W{mask_a}}) | (value_b & {LANE_W{mask_b}});
    end
  end

endmodule
