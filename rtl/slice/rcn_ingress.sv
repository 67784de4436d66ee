module rcn_ingress
  import rcn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                open,

  input  logic                ingress_valid,
  output logic                ingress_ready,
  input  logic [ADDR_W-1:0]   ingress_addr,
  input  logic [OPCODE_W-1:0] ingress_opcode,
  input  logic [LANES-1:0]    ingress_mask,
  input  logic [DATA_W-1:0]   ingress_data,

  input  logic                fence_take,
  input  logic                request_take,
  output logic                request_valid,
  output logic [LANES-1:0]    request_valid_lanes,
  output logic                request_marked,
  output logic [ADDR_W-1:0]   request_addr,
  output logic [OPCODE_W-1:0] request_opcode,
  output logic [LANES-1:0]    request_mask,
  output logic [DATA_W-1:0]   request_data,
  output logic                marked_held,
  output logic [ADDR_W-1:0]   skid_addr,
  output logic [2:0]          skid_opcode,
  output logic                head_load,
  output logic                head_from_skid,
  output logic                skid_from_port,

  output logic                stat_accept
);

  localparam int REQUEST_W = ADDR_W + OPCODE_W + LANES + DATA_W;

  logic                 accept;
  logic                 drop;
  logic                 store;
  logic [DATA_W-1:0]    masked_data;
  logic [REQUEST_W-1:0] incoming;

  logic                 head_valid;
  logic                 head_marked;
  logic [REQUEST_W-1:0] head;
  logic                 skid_valid;
  logic                 skid_marked;
  logic [REQUEST_W-1:0] skid;

  logic                 take;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 skid_clk;
  logic                 head_clk;

  // port decode
  assign accept = ingress_valid && ingress_ready;
  assign drop = (ingress_mask == '0) || (ingress_opcode[2:0] > OP_UMAX);
  assign store = accept && !drop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_zero
    assign masked_data[lane*LANE_W +: LANE_W] = ingress_data[lane*LANE_W +: LANE_W] & {LANE_W{ingress_mask[lane]}};
  end

  assign incoming = {ingress_addr, ingress_opcode, ingress_mask, masked_data};

  // two-entry skid buffer, the head is stage M
  assign take = head_valid && request_take;
  assign head_load = !head_valid || take;
  assign skid_load = head_valid && !take && store;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !take || store;
    end else begin
      skid_valid_next = skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_marked <= 1'b0;
      skid_valid <= 1'b0;
      skid_marked <= 1'b0;
      ingress_ready <= 1'b0;
      stat_accept <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid || store;
        head_marked <= skid_valid && (skid_marked || fence_take);
      end else if (fence_take) begin
        head_marked <= 1'b1;
      end
      skid_valid <= skid_valid_next;
      if (skid_valid && take) begin
        skid_marked <= 1'b0;
      end else if (skid_valid && fence_take) begin
        skid_marked <= 1'b1;
      end else if (!skid_valid) begin
        skid_marked <= 1'b0;
      end
      ingress_ready <= open && !skid_valid_next;
      stat_accept <= accept;
    end
  end

  // copies of the head's valid bit, one for each lane ALU
  for (genvar lane = 0; lane < LANES; lane++) begin : g_valid_copy
    logic valid_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (head_load) begin
        valid_q <= skid_valid || store;
      end
    end

    assign request_valid_lanes[lane] = valid_q;
  end

  // the head is clocked only when it takes a request, so the late stage M decision drives one clock gate
  rcn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  // The skid entry loads while stage M holds its request and a request is accepted. The port is ready only
  // while the skid entry is empty, so the entry never loads over a request it holds; an accepted request that
  // is dropped loads it too and leaves it empty. The enable and the skid's match vectors then wait only for the
  // port's valid bit, not for the decode of its mask and opcode.
  assign head_from_skid = skid_valid;
  assign skid_from_port = accept && head_valid && !take;

  rcn_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_from_port),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  assign request_valid = head_valid;
  assign request_marked = head_marked;
  assign {request_addr, request_opcode, request_mask, request_data} = head;
  assign marked_held = head_marked || skid_marked;
  assign skid_addr = skid[REQUEST_W-1 -: ADDR_W];
  assign skid_opcode = skid[REQUEST_W-ADDR_W-2 -: 3];

endmodule
