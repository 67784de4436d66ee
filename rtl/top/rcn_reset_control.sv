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
  output logic              core_sync_rst_n,
  output logic              reg_domain_rst_n
);

  logic core_sync_first;
  logic core_sync_second;
  logic core_pipe_rst_n;
  logic core_rst_n;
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
  assign core_sync_rst_n = core_sync_second;

  // core reset pipeline, two stages in the strip
  // The last stage fans out through buffers only, so the wires to the north row carry repeaters and
  // no logic in the channels.
  always_ff @(posedge clk) begin
    core_pipe_rst_n <= core_sync_second;
    core_rst_n <= core_pipe_rst_n;
  end

  assign slice_rst_n = {SLICES{core_rst_n}};
  assign egress_rst_n = core_rst_n;
  assign register_rst_n = core_rst_n;

endmodule
