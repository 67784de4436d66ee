module rcn_egress_output
  import rcn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                load,
  input  logic [FLIT_W-1:0]   load_flit,
  input  logic [SLICES-1:0]   load_pending,
  input  logic [SLICES-1:0]   load_origin,
  input  logic [SLICES-1:0]   mark,
  output logic                free,
  output logic [SLICES-1:0]   pending,

  output logic                egress_valid,
  input  logic                egress_ready,
  output logic [FLIT_W-1:0]   egress_flit
);

  logic [SLICES-1:0] origin;
  logic              gated_clk;

  assign free = !egress_valid || egress_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      pending <= '0;
      origin <= '0;
    end else begin
      egress_valid <= load || (egress_valid && !egress_ready);
      if (load) begin
        pending <= load_pending | (load_origin & mark);
        origin <= load_origin;
      end else if (egress_ready) begin
        pending <= '0;
        origin <= '0;
      end else begin
        pending <= pending | (origin & mark);
      end
    end
  end

  rcn_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    egress_flit <= load_flit;
  end

endmodule
