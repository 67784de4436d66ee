module rcn_flush_queue
  import rcn_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                first_valid,
  input  logic [ADDR_W-1:0]   first_addr,
  input  logic [2:0]          first_opcode,
  input  logic [LANES-1:0]    first_mask,
  input  logic [DATA_W-1:0]   first_data,
  input  logic [CAUSE_W-1:0]  first_cause,

  input  logic                second_valid,
  input  logic [ADDR_W-1:0]   second_addr,
  input  logic [2:0]          second_opcode,
  input  logic [LANES-1:0]    second_mask,
  input  logic [DATA_W-1:0]   second_data,
  input  logic [CAUSE_W-1:0]  second_cause,

  output logic                egress_valid,
  input  logic                egress_ready,
  output logic [ADDR_W-1:0]   egress_addr,
  output logic [2:0]          egress_opcode,
  output logic [LANES-1:0]    egress_mask,
  output logic [DATA_W-1:0]   egress_data,
  output logic [CAUSE_W-1:0]  egress_cause,

  output logic [DEPTH-1:0]    queued,
  output logic [2:0]          occupancy,
  output logic                handover
);

  localparam int FLUSH_W = ADDR_W + 3 + LANES + DATA_W + CAUSE_W;

  logic [DEPTH-1:0]   valid;
  logic [FLUSH_W-1:0] entry [DEPTH];
  logic [FLUSH_W-1:0] first;
  logic [FLUSH_W-1:0] second;

  logic               shift;
  logic [DEPTH-1:0]   free_hold;
  logic [DEPTH-1:0]   free_shift;
  logic [DEPTH-1:0]   first_hold;
  logic [DEPTH-1:0]   first_shift;
  logic [DEPTH-1:0]   second_hold;
  logic [DEPTH-1:0]   second_shift;
  logic [DEPTH-1:0]   valid_hold;
  logic [DEPTH-1:0]   valid_shift;
  logic [DEPTH-1:0]   take_first;
  logic [DEPTH-1:0]   take_second;
  logic [DEPTH-1:0]   load;
  logic [DEPTH-1:0]   entry_clk;

  assign first = {first_addr, first_opcode, first_mask, first_data, first_cause};
  assign second = {second_addr, second_opcode, second_mask, second_data, second_cause};

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      occupancy = occupancy + 3'(valid[i]);
    end
  end

  // both outcomes of the handshake are prepared, so egress_ready only steers the last mux
  assign shift = valid[0] && egress_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    if (i == 0) begin : g_bottom
      assign free_hold[i] = !valid[i];
    end else begin : g_upper
      assign free_hold[i] = !valid[i] && valid[i-1];
    end
    if (i < DEPTH - 1) begin : g_below
      assign free_shift[i] = !valid[i+1] && (i == 0 || valid[i]);
    end else begin : g_top
      assign free_shift[i] = valid[i];
    end
    assign first_hold[i] = first_valid && free_hold[i];
    assign first_shift[i] = first_valid && free_shift[i];
    if (i == 0) begin : g_second_bottom
      assign second_hold[i] = second_valid && !first_valid && free_hold[i];
      assign second_shift[i] = second_valid && !first_valid && free_shift[i];
    end else begin : g_second_upper
      assign second_hold[i] = second_valid && (first_valid ? free_hold[i-1] : free_hold[i]);
      assign second_shift[i] = second_valid && (first_valid ? free_shift[i-1] : free_shift[i]);
    end
    assign valid_hold[i] = valid[i] || first_hold[i] || second_hold[i];
    if (i < DEPTH - 1) begin : g_inner
      assign valid_shift[i] = valid[i+1] || first_shift[i] || second_shift[i];
    end else begin : g_last
      assign valid_shift[i] = first_shift[i] || second_shift[i];
    end
  end

  assign take_first = shift ? first_shift : first_hold;
  assign take_second = shift ? second_shift : second_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= shift ? valid_shift : valid_hold;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_inner
      assign load[i] = take_first[i] || take_second[i] || (shift && valid[i+1]);
    end else begin : g_last
      assign load[i] = take_first[i] || take_second[i];
    end

    rcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [FLUSH_W-1:0] entry_q;

    if (i < DEPTH - 1) begin : g_inner_data
      always_ff @(posedge entry_clk[i]) begin
        if (take_first[i]) begin
          entry_q <= first;
        end else if (take_second[i]) begin
          entry_q <= second;
        end else begin
          entry_q <= entry[i+1];
        end
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk[i]) begin
        entry_q <= take_first[i] ? first : second;
      end
    end

    assign entry[i] = entry_q;
  end

  assign egress_valid = valid[0];
  assign {egress_addr, egress_opcode, egress_mask, egress_data, egress_cause} = entry[0];
  assign handover = shift;
  assign queued = valid;

endmodule
