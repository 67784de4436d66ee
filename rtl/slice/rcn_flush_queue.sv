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

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_W = $clog2(SLOTS);
  localparam int FLUSH_W = ADDR_W + 3 + LANES + DATA_W + CAUSE_W;

  logic [FLUSH_W-1:0]   first;
  logic [FLUSH_W-1:0]   second;
  logic [FLUSH_W-1:0]   slot [SLOTS];
  logic [FLUSH_W-1:0]   head;
  logic                 head_valid;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] second_pointer;
  logic [2:0]           count;
  logic [1:0]           arriving;
  logic                 head_free;
  logic                 take;
  logic [SLOTS-1:0]     slot_first;
  logic [SLOTS-1:0]     slot_second;
  logic [SLOTS-1:0]     slot_clk;
  logic                 head_clk;

  assign first = {first_addr, first_opcode, first_mask, first_data, first_cause};
  assign second = {second_addr, second_opcode, second_mask, second_data, second_cause};

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    advance = (pointer == POINTER_W'(SLOTS - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  // Every flush is written into the slots in arrival order, and the egress register takes the oldest
  // one, from the slots or straight from the input when the slots are empty. The slots never shift,
  // so egress_ready enables only the egress register and the pointers.
  assign arriving = 2'(first_valid) + 2'(second_valid);
  assign write_pointer = POINTER_W'((int'(read_pointer) + int'(count)) % SLOTS);
  assign second_pointer = first_valid ? advance(write_pointer) : write_pointer;
  assign handover = head_valid && egress_ready;
  assign head_free = !head_valid || handover;
  assign take = head_free && ((count != '0) || first_valid || second_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      head_valid <= take || (head_valid && !handover);
      if (take) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + 3'(arriving) - 3'(take);
    end
  end

  // slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_first[i] = first_valid && (write_pointer == POINTER_W'(i));
    assign slot_second[i] = second_valid && (second_pointer == POINTER_W'(i));

    rcn_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_first[i] || slot_second[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [FLUSH_W-1:0] slot_q;

    always_ff @(posedge slot_clk[i]) begin
      slot_q <= slot_first[i] ? first : second;
    end

    assign slot[i] = slot_q;
  end

  // egress register
  rcn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count != '0) begin
      head <= slot[read_pointer];
    end else begin
      head <= first_valid ? first : second;
    end
  end

  assign egress_valid = head_valid;
  assign {egress_addr, egress_opcode, egress_mask, egress_data, egress_cause} = head;

  // valid bits from the bottom, for the reservations
  always_comb begin
    queued = '0;
    queued[0] = head_valid;
    for (int i = 1; i < DEPTH; i++) begin
      queued[i] = count >= 3'(i);
    end
  end

  assign occupancy = 3'(head_valid) + count;

endmodule
