module rcn_slice
  import rcn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [34:0]  ingress_addr,
  input  logic [3:0]   ingress_opcode,
  input  logic [7:0]   ingress_mask,
  input  logic [255:0] ingress_data,

  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [34:0]  egress_addr,
  output logic [3:0]   egress_opcode,
  output logic [7:0]   egress_mask,
  output logic [255:0] egress_data,
  output logic [1:0]   egress_cause,

  input  logic         fence_req,
  output logic         fence_ack,

  input  logic [5:0]   cfg_timeout,
  output logic         stat_accept,
  output logic         stat_combine
);

  // BODY: written by the slice RTL

endmodule
