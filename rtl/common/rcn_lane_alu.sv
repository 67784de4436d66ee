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

  localparam int LEVELS = $clog2(LANE_W);

  logic              is_signed;
  logic              take_min;
  logic [LANE_W-1:0] key_a;
  logic [LANE_W-1:0] key_b;
  logic [LANE_W-1:0] generate_term [LEVELS+1];
  logic [LANE_W-1:0] propagate_term [LEVELS+1];
  logic [LANE_W-1:0] carry;
  logic [LANE_W-1:0] sum;
  logic [LANE_W-1:0] less_term [LEVELS+1];
  logic [LANE_W-1:0] equal_term [LEVELS+1];
  logic              a_less;
  logic [LANE_W-1:0] chosen;

  assign is_signed = (opcode == OP_SMIN) || (opcode == OP_SMAX);
  assign take_min = (opcode == OP_SMIN) || (opcode == OP_UMIN);

  // The adder and the comparator are written as log-depth trees, because this ALU sits in the
  // single-cycle merge loop of stage M and a ripple structure does not fit the clock.

  // kogge-stone sum
  assign generate_term[0] = value_a & value_b;
  assign propagate_term[0] = value_a ^ value_b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < LANE_W; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_combine
        assign generate_term[level+1][bit_index] = generate_term[level][bit_index]
                                                 | (propagate_term[level][bit_index] & generate_term[level][bit_index-SPAN]);
        assign propagate_term[level+1][bit_index] = propagate_term[level][bit_index]
                                                  & propagate_term[level][bit_index-SPAN];
      end else begin : g_pass
        assign generate_term[level+1][bit_index] = generate_term[level][bit_index];
        assign propagate_term[level+1][bit_index] = propagate_term[level][bit_index];
      end
    end
  end

  assign carry = {generate_term[LEVELS][LANE_W-2:0], 1'b0};
  assign sum = propagate_term[0] ^ carry;

  // one comparator serves signed and unsigned by flipping the sign bits
  assign key_a = {value_a[LANE_W-1] ^ is_signed, value_a[LANE_W-2:0]};
  assign key_b = {value_b[LANE_W-1] ^ is_signed, value_b[LANE_W-2:0]};
  assign less_term[0] = ~key_a & key_b;
  assign equal_term[0] = ~(key_a ^ key_b);

  for (genvar level = 0; level < LEVELS; level++) begin : g_compare
    localparam int GROUPS = LANE_W >> (level + 1);
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign less_term[level+1][group] = less_term[level][2*group+1]
                                       | (equal_term[level][2*group+1] & less_term[level][2*group]);
      assign equal_term[level+1][group] = equal_term[level][2*group+1] & equal_term[level][2*group];
    end
    assign less_term[level+1][LANE_W-1:GROUPS] = '0;
    assign equal_term[level+1][LANE_W-1:GROUPS] = '0;
  end

  assign a_less = less_term[LEVELS][0];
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
