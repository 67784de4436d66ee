package rcn_tb_pkg;

  localparam int SLICES = 8;
  localparam int LANES = 8;

  // loop bounds held in variables, so that the simulator keeps the loops instead of unrolling them
  int lane_count = LANES;

  typedef struct packed {
    logic [34:0]  addr;
    logic [3:0]   opcode;
    logic [7:0]   mask;
    logic [255:0] data;
  } flit_t;

  // one queued ingress request and the idle cycles before it is offered
  typedef struct packed {
    flit_t       flit;
    logic [15:0] gap;
  } item_t;

  function automatic logic [31:0] lane_op(logic [2:0] op, logic [31:0] a, logic [31:0] b);
    case (op)
      3'd0: return a + b;
      3'd1: return ($signed(a) < $signed(b)) ? a : b;
      3'd2: return ($signed(a) > $signed(b)) ? a : b;
      3'd3: return (a < b) ? a : b;
      3'd4: return (a > b) ? a : b;
      default: return a;
    endcase
  endfunction

  // L2 applies a transfer lane by lane
  function automatic logic [255:0] apply_sector(logic [255:0] sector, logic [2:0] op, logic [7:0] mask,
                                                logic [255:0] data);
    logic [255:0] result;
    result = sector;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (mask[lane]) begin
        result[32*lane +: 32] = lane_op(op, sector[32*lane +: 32], data[32*lane +: 32]);
      end
    end
    return result;
  endfunction

  function automatic logic egress_of(logic [34:0] addr);
    return ^addr;
  endfunction

  function automatic logic dropped(logic [3:0] opcode, logic [7:0] mask);
    return (opcode[2:0] > 3'd4) || (mask == 8'd0);
  endfunction

  // Address layout of the bench: [34:31] pattern, [30] zero-start sector, [29:27] slice, [26:7] index,
  // [6] hash fix bit, [5:0] set. Bit 6 is chosen so that the XOR of all bits selects the wanted egress.
  function automatic logic [34:0] sector_addr(int pattern, bit zero_start, int slice, int index, int set,
                                              bit egress);
    logic [34:0] addr;
    addr = {pattern[3:0], zero_start, slice[2:0], index[19:0], 1'b0, set[5:0]};
    addr[6] = (^addr) ^ egress;
    return addr;
  endfunction

  // starting L2 contents: zero for bench-marked sectors, else a fixed scramble of the address
  function automatic logic [255:0] start_sector(logic [34:0] addr);
    logic [255:0] value;
    logic [31:0] seed;
    if (addr[30]) begin
      return '0;
    end
    seed = {addr[34:3]} ^ {29'd0, addr[2:0]} * 32'h9e37_79b9;
    for (int lane = 0; lane < lane_count; lane++) begin
      seed = seed * 32'h0019_660d + 32'h3c6e_f35f;
      value[32*lane +: 32] = seed ^ (seed >> 13);
    end
    return value;
  endfunction

  // Helpers called from many places are class methods, which the simulator compiles once instead of expanding at
  // every call.
  class flit_maker;
    static function logic [255:0] random_data();
      logic [255:0] data;
      for (int lane = 0; lane < lane_count; lane++) begin
        data[32*lane +: 32] = $urandom;
      end
      return data;
    endfunction

    static function flit_t make(logic [34:0] addr, logic [3:0] opcode, logic [7:0] mask, logic [255:0] data);
      flit_t flit;
      flit.addr = addr;
      flit.opcode = opcode;
      flit.mask = mask;
      flit.data = data;
      return flit;
    endfunction

    static function flit_t add(logic [34:0] addr);
      return make(addr, 4'd0, 8'hff, random_data());
    endfunction
  endclass

  function automatic flit_t make_flit(logic [34:0] addr, logic [3:0] opcode, logic [7:0] mask, logic [255:0] data);
    return flit_maker::make(addr, opcode, mask, data);
  endfunction

  class request_queues;
    item_t items [SLICES][$];

    function void push(int slice, flit_t flit, int gap);
      items[slice].push_back({flit, 16'(gap)});
    endfunction

    function void push_item(int slice, item_t item);
      items[slice].push_back(item);
    endfunction

    function int size(int slice);
      return items[slice].size();
    endfunction

    function item_t head(int slice);
      return items[slice][0];
    endfunction

    function void pop(int slice);
      void'(items[slice].pop_front());
    endfunction

    function void clear(int slice);
      items[slice].delete();
    endfunction
  endclass

endpackage
