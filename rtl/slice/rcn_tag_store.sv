module rcn_tag_store
  import rcn_pkg::*;
(
  input  logic                        clk,

  input  logic                        read_enable,
  input  logic [SET_W-1:0]            read_set,
  output logic [WAYS*WAY_ENTRY_W-1:0] read_ways,

  input  logic                        write_enable,
  input  logic [SET_W-1:0]            write_set,
  input  logic [WAYS-1:0]             write_ways,
  input  logic [WAY_ENTRY_W-1:0]      write_entry
);

  localparam int MACROS = 3;
  localparam int MACRO_W = 64;

  logic [MACROS*MACRO_W-1:0] write_word;
  logic [MACROS*MACRO_W-1:0] write_mask;

  // way W sits at bits 48W to 48W+47 of the three macros together
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign write_word[way*WAY_ENTRY_W +: WAY_ENTRY_W] = write_entry;
    assign write_mask[way*WAY_ENTRY_W +: WAY_ENTRY_W] = {WAY_ENTRY_W{write_ways[way]}};
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    rcn_tag_ram u_ram (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_addr    (read_set),
      .read_data    (read_ways[macro*MACRO_W +: MACRO_W]),
      .write_enable (write_enable),
      .write_addr   (write_set),
      .write_data   (write_word[macro*MACRO_W +: MACRO_W]),
      .write_mask   (write_mask[macro*MACRO_W +: MACRO_W])
    );
  end

endmodule
