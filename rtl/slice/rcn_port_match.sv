// Match of the request on the ingress port against the hot entries and the head of stage M.
//
// The port's address arrives late in the cycle (its budget is 600 of 1111 ps), while every other term of
// the look-ahead match comes from registers or from stage M's decision. Each output is therefore one
// AND-OR after the two compares:
//   result[q][k] = other[q][k] | (sel_entry[q][k] & (entry_addr[k] == port_addr))
//                              | (sel_head[q][k] & (head_addr == port_addr))
// The slice's synthesis keeps this module as a boundary (SYNTH_KEEP_MODULES), so that the compares stay
// ahead of the selects and the late port address passes one gate after them.
module rcn_port_match
  import rcn_pkg::*;
(
  input  logic [ADDR_W-1:0]                    port_addr,
  input  logic [HOT_ENTRIES-1:0][ADDR_W-1:0]   entry_addr,
  input  logic [ADDR_W-1:0]                    head_addr,
  input  logic [Q-1:0][HOT_ENTRIES-1:0]        other,
  input  logic [Q-1:0][HOT_ENTRIES-1:0]        sel_entry,
  input  logic [Q-1:0][HOT_ENTRIES-1:0]        sel_head,
  output logic [Q-1:0][HOT_ENTRIES-1:0]        result
);

  // outputs: address_equal, live_equal, held_equal, merge selects, skid_equal
  localparam int Q = 5;

  logic [HOT_ENTRIES-1:0] entry_equal;
  logic                   head_equal;

  assign head_equal = head_addr == port_addr;

  for (genvar k = 0; k < HOT_ENTRIES; k++) begin : g_entry
    assign entry_equal[k] = entry_addr[k] == port_addr;
  end

  for (genvar q = 0; q < Q; q++) begin : g_result
    for (genvar k = 0; k < HOT_ENTRIES; k++) begin : g_bit
      assign result[q][k] = other[q][k] || (sel_entry[q][k] && entry_equal[k]) || (sel_head[q][k] && head_equal);
    end
  end

endmodule
