module rcn_reset_control
  import rcn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              egress_rst_n,
  output logic              register_rst_n,
  output logic              reg_domain_rst_n
);

  logic core_sync_first;
  logic core_sync_second;
  logic core_pipe_rst_n;
  logic reg_sync_first;
  logic reg_sync_second;

  // reset synchronizers, the only flops with an asynchronous clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync_first <= 1'b0;
      core_sync_second <= 1'b0;
    end else begin
      core_sync_first <= 1'b1;
      core_sync_second <= core_sync_first;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_sync_first <= 1'b0;
      reg_sync_second <= 1'b0;
    end else begin
      reg_sync_first <= 1'b1;
      reg_sync_second <= reg_sync_first;
    end
  end

  assign reg_domain_rst_n = reg_sync_second;

  // core reset pipeline
  // One flop per destination is kept, so that each can be placed in the strip below the logic that it
  // resets and the wires to the north row cross the channels with repeaters only.
  always_ff @(posedge clk) begin
    core_pipe_rst_n <= core_sync_second;
  end

  (* keep *) logic [SLICES-1:0] slice_rst_q;
  (* keep *) logic egress_rst_q;
  (* keep *) logic register_rst_q;

  always_ff @(posedge clk) begin
    slice_rst_q <= {SLICES{core_pipe_rst_n}};
    egress_rst_q <= core_pipe_rst_n;
    register_rst_q <= core_pipe_rst_n;
  end

  assign slice_rst_n = slice_rst_q;
  assign egress_rst_n = egress_rst_q;
  assign register_rst_n = register_rst_q;

endmodule
