module rcn_reset_control
  import rcn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  output logic [SLICES-1:0]        slice_rst_n,
  output logic [SLICES-1:0]        input_rst_n,
  output logic [EGRESS_PORTS-1:0]  egress_rst_n,
  output logic                     fence_rst_n,
  output logic                     register_rst_n,
  output logic                     core_sync_rst_n,
  output logic                     reg_domain_rst_n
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
  assign core_sync_rst_n = core_sync_second;

  // core reset pipeline
  always_ff @(posedge clk) begin
    core_pipe_rst_n <= core_sync_second;
  end

  // last stage, one flop per destination group
  // Every flop below has the same input, and each is placed beside its own loads. The keep attribute on the
  // process reaches the flop cells and stops synthesis from merging them into one flop that would drive the
  // whole die. On the declaration it would stay on the wire only.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic slice_q;
    logic input_q;

    (* keep *) always_ff @(posedge clk) begin
      slice_q <= core_pipe_rst_n;
      input_q <= core_pipe_rst_n;
    end

    assign slice_rst_n[s] = slice_q;
    assign input_rst_n[s] = input_q;
  end

  for (genvar e = 0; e < EGRESS_PORTS; e++) begin : g_egress
    logic egress_q;

    (* keep *) always_ff @(posedge clk) begin
      egress_q <= core_pipe_rst_n;
    end

    assign egress_rst_n[e] = egress_q;
  end

  logic fence_q;
  logic register_q;

  (* keep *) always_ff @(posedge clk) begin
    fence_q <= core_pipe_rst_n;
    register_q <= core_pipe_rst_n;
  end

  assign fence_rst_n = fence_q;
  assign register_rst_n = register_q;

endmodule
