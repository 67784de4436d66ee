package rcn_pkg;

  // set from the first synthesis counts
  localparam int HOT_ENTRIES = 4;

  // request format
  localparam int ADDR_W = 35;
  localparam int OPCODE_W = 4;
  localparam int LANES = 8;
  localparam int LANE_W = 32;
  localparam int DATA_W = LANES * LANE_W;
  localparam int FLIT_W = ADDR_W + OPCODE_W + LANES + DATA_W;

  // combining buffer geometry
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int SET_W = 6;
  localparam int TAG_W = ADDR_W - SET_W;
  localparam int AGE_W = 8;
  localparam int WAY_ENTRY_W = TAG_W + 3 + LANES + AGE_W;
  localparam int TIMEOUT_W = 6;
  localparam int TICK_CYCLES = 16;

  // opcode bits 2 to 0
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_SMIN = 3'd1;
  localparam logic [2:0] OP_SMAX = 3'd2;
  localparam logic [2:0] OP_UMIN = 3'd3;
  localparam logic [2:0] OP_UMAX = 3'd4;

  // flush cause
  localparam int CAUSE_W = 2;
  localparam logic [1:0] CAUSE_EVICT = 2'd0;
  localparam logic [1:0] CAUSE_TIMEOUT = 2'd1;
  localparam logic [1:0] CAUSE_FENCE = 2'd2;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int SLICES = 8;
  localparam int EGRESS_PORTS = 2;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + 4;

endpackage
