module rcn_fence_tracker
  import rcn_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [SLICES-1:0]                    fence_req,
  output logic [SLICES-1:0]                    fence_ack,
  output logic [SLICES-1:0]                    slice_fence_req,
  input  logic [SLICES-1:0]                    slice_fence_ack,

  input  logic [SLICES-1:0]                    input_pending,
  input  logic [EGRESS_PORTS-1:0][SLICES-1:0]  winner_pending,
  input  logic [EGRESS_PORTS-1:0][SLICES-1:0]  merged_pending,
  input  logic [EGRESS_PORTS-1:0][SLICES-1:0]  output_pending,
  output logic [SLICES-1:0]                    mark
);

  logic [SLICES-1:0] request_q;
  logic [SLICES-1:0] slice_ack_q;
  logic [SLICES-1:0] ack_q;
  logic [SLICES-1:0] pending_any;

  always_comb begin
    pending_any = input_pending;
    for (int e = 0; e < EGRESS_PORTS; e++) begin
      pending_any = pending_any | winner_pending[e] | merged_pending[e] | output_pending[e];
    end
  end

  // Flushes are marked pending while the slice's acknowledge is low. One handed over while it is high
  // does not hold up the current fence, and is marked once the acknowledge falls, before the next
  // fence can complete.
  assign mark = ~slice_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      slice_ack_q <= '0;
      ack_q <= '0;
    end else begin
      request_q <= fence_req;
      slice_ack_q <= slice_fence_ack;
      for (int s = 0; s < SLICES; s++) begin
        if (ack_q[s]) begin
          ack_q[s] <= request_q[s] || slice_ack_q[s];
        end else begin
          ack_q[s] <= request_q[s] && slice_ack_q[s] && !pending_any[s];
        end
      end
    end
  end

  assign slice_fence_req = request_q;
  assign fence_ack = ack_q;

endmodule
