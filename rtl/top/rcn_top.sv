module rcn_top
  import rcn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  input  logic         ingress0_valid,
  output logic         ingress0_ready,
  input  logic [34:0]  ingress0_addr,
  input  logic [3:0]   ingress0_opcode,
  input  logic [7:0]   ingress0_mask,
  input  logic [255:0] ingress0_data,

  input  logic         ingress1_valid,
  output logic         ingress1_ready,
  input  logic [34:0]  ingress1_addr,
  input  logic [3:0]   ingress1_opcode,
  input  logic [7:0]   ingress1_mask,
  input  logic [255:0] ingress1_data,

  input  logic         ingress2_valid,
  output logic         ingress2_ready,
  input  logic [34:0]  ingress2_addr,
  input  logic [3:0]   ingress2_opcode,
  input  logic [7:0]   ingress2_mask,
  input  logic [255:0] ingress2_data,

  input  logic         ingress3_valid,
  output logic         ingress3_ready,
  input  logic [34:0]  ingress3_addr,
  input  logic [3:0]   ingress3_opcode,
  input  logic [7:0]   ingress3_mask,
  input  logic [255:0] ingress3_data,

  input  logic         ingress4_valid,
  output logic         ingress4_ready,
  input  logic [34:0]  ingress4_addr,
  input  logic [3:0]   ingress4_opcode,
  input  logic [7:0]   ingress4_mask,
  input  logic [255:0] ingress4_data,

  input  logic         ingress5_valid,
  output logic         ingress5_ready,
  input  logic [34:0]  ingress5_addr,
  input  logic [3:0]   ingress5_opcode,
  input  logic [7:0]   ingress5_mask,
  input  logic [255:0] ingress5_data,

  input  logic         ingress6_valid,
  output logic         ingress6_ready,
  input  logic [34:0]  ingress6_addr,
  input  logic [3:0]   ingress6_opcode,
  input  logic [7:0]   ingress6_mask,
  input  logic [255:0] ingress6_data,

  input  logic         ingress7_valid,
  output logic         ingress7_ready,
  input  logic [34:0]  ingress7_addr,
  input  logic [3:0]   ingress7_opcode,
  input  logic [7:0]   ingress7_mask,
  input  logic [255:0] ingress7_data,

  output logic         egress0_valid,
  input  logic         egress0_ready,
  output logic [34:0]  egress0_addr,
  output logic [3:0]   egress0_opcode,
  output logic [7:0]   egress0_mask,
  output logic [255:0] egress0_data,

  output logic         egress1_valid,
  input  logic         egress1_ready,
  output logic [34:0]  egress1_addr,
  output logic [3:0]   egress1_opcode,
  output logic [7:0]   egress1_mask,
  output logic [255:0] egress1_data,

  input  logic [7:0]   fence_req,
  output logic [7:0]   fence_ack,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // BODY: written by the top RTL

endmodule
