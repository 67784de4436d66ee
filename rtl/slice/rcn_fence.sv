module rcn_fence (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       open,
  input  logic       fence_req,
  output logic       fence_ack,

  output logic       fence_take,
  input  logic       marked_held,
  input  logic       marked_in_flight,
  output logic       sweep_request,
  input  logic       sweep_started,
  input  logic       sweep_done,
  output logic       fence_open,

  input  logic [2:0] occupancy,
  input  logic       handover
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SWEEP,
    COUNT,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic       request_seen;
  logic [2:0] remaining;

  // a request still high when the tag clear ends counts as a new rise
  assign fence_take = (state == IDLE) && open && fence_req && !request_seen;
  assign sweep_request = (state == DRAIN) && !marked_held && !marked_in_flight;
  assign fence_open = (state == DRAIN) || (state == SWEEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      remaining <= '0;
      fence_ack <= 1'b0;
    end else begin
      request_seen <= open && fence_req;
      case (state)
        IDLE: begin
          if (fence_take) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (sweep_started) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            state <= COUNT;
            remaining <= occupancy - 3'(handover);
          end
        end
        COUNT: begin
          if (remaining == '0) begin
            state <= ACKNOWLEDGE;
            fence_ack <= 1'b1;
          end else begin
            remaining <= remaining - 3'(handover);
          end
        end
        ACKNOWLEDGE: begin
          if (!fence_req) begin
            state <= IDLE;
            fence_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
