`timescale 1ns/1ps

module rcn_reset_x_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic [7:0] ingress_valid;
  logic [7:0] ingress_ready;
  logic [1:0] egress_valid;
  logic [7:0] fence_ack;
  logic reg_ack;
  int skip_reset;
  int errors;

  always #0.5555 clk = ~clk;
  always #5.0 reg_clk = ~reg_clk;

  rcn_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en (1'b0),
    .scan_in ('0),
    .scan_out (),
    .ingress0_valid (ingress_valid[0]), .ingress0_ready (ingress_ready[0]), .ingress0_addr ('0), .ingress0_opcode ('0), .ingress0_mask ('0), .ingress0_data ('0),
    .ingress1_valid (ingress_valid[1]), .ingress1_ready (ingress_ready[1]), .ingress1_addr ('0), .ingress1_opcode ('0), .ingress1_mask ('0), .ingress1_data ('0),
    .ingress2_valid (ingress_valid[2]), .ingress2_ready (ingress_ready[2]), .ingress2_addr ('0), .ingress2_opcode ('0), .ingress2_mask ('0), .ingress2_data ('0),
    .ingress3_valid (ingress_valid[3]), .ingress3_ready (ingress_ready[3]), .ingress3_addr ('0), .ingress3_opcode ('0), .ingress3_mask ('0), .ingress3_data ('0),
    .ingress4_valid (ingress_valid[4]), .ingress4_ready (ingress_ready[4]), .ingress4_addr ('0), .ingress4_opcode ('0), .ingress4_mask ('0), .ingress4_data ('0),
    .ingress5_valid (ingress_valid[5]), .ingress5_ready (ingress_ready[5]), .ingress5_addr ('0), .ingress5_opcode ('0), .ingress5_mask ('0), .ingress5_data ('0),
    .ingress6_valid (ingress_valid[6]), .ingress6_ready (ingress_ready[6]), .ingress6_addr ('0), .ingress6_opcode ('0), .ingress6_mask ('0), .ingress6_data ('0),
    .ingress7_valid (ingress_valid[7]), .ingress7_ready (ingress_ready[7]), .ingress7_addr ('0), .ingress7_opcode ('0), .ingress7_mask ('0), .ingress7_data ('0),
    .egress0_valid (egress_valid[0]), .egress0_ready (1'b1), .egress0_addr (), .egress0_opcode (), .egress0_mask (), .egress0_data (),
    .egress1_valid (egress_valid[1]), .egress1_ready (1'b1), .egress1_addr (), .egress1_opcode (), .egress1_mask (), .egress1_data (),
    .fence_req ('0),
    .fence_ack (fence_ack),
    .reg_req (1'b0),
    .reg_write (1'b0),
    .reg_addr ('0),
    .reg_wdata ('0),
    .reg_ack (reg_ack),
    .reg_rdata ()
  );

  // every control output must be known from the end of the minimum reset on
  task automatic check_known(string when);
    if ((^{ingress_ready, egress_valid, fence_ack, reg_ack}) === 1'bx) begin
      $display("RESET_X FAIL %s: ingress_ready=%b egress_valid=%b fence_ack=%b reg_ack=%b", when, ingress_ready,
               egress_valid, fence_ack, reg_ack);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("skip_reset=%d", skip_reset)) skip_reset = 0;
    ingress_valid = '0;
    rst_n = skip_reset ? 1'b1 : 1'b0;
    reg_rst_n = skip_reset ? 1'b1 : 1'b0;

    // minimum lengths: 16 clk and 4 reg_clk cycles
    repeat (4) @(posedge reg_clk);
    repeat (16) @(posedge clk);
    @(negedge clk);
    check_known("in reset");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (200) begin
      @(negedge clk);
      check_known("after reset");
    end

    if (errors == 0) begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
