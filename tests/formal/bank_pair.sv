// The fakeram7_64x256 bank of the gold and of the mutated design, with its array left out. Both arrays hold
// the same words as long as both designs write alike, which is asserted here in every cycle, so a read of one
// address by both in one cycle returns one free word to both. Any other read, and the unknown word after a cycle
// without a read, returns a free word of its own. Before the first edge both read registers hold one word, as
// every other register of the two designs does.
module bank_pair (
  input  wire         clk,

  input  wire         gold_enable,
  input  wire         gold_write,
  input  wire [5:0]   gold_addr,
  input  wire [255:0] gold_write_data,
  output wire [255:0] gold_read_data,

  input  wire         gate_enable,
  input  wire         gate_write,
  input  wire [5:0]   gate_addr,
  input  wire [255:0] gate_write_data,
  output wire [255:0] gate_read_data
);

  (* anyseq *) wire [255:0] word;
  (* anyseq *) wire [255:0] gate_word;
  (* anyseq *) wire [255:0] gold_unknown;
  (* anyseq *) wire [255:0] gate_unknown;

  wire gold_reads = gold_enable && !gold_write;
  wire gate_reads = gate_enable && !gate_write;

  reg gold_read = 1'b1;
  reg gate_read = 1'b1;
  reg same_read = 1'b1;

  always @(posedge clk) begin
    gold_read <= gold_reads;
    gate_read <= gate_reads;
    same_read <= gold_reads && gate_reads && gold_addr == gate_addr;
  end

  assign gold_read_data = gold_read ? word : gold_unknown;
  assign gate_read_data = gate_read ? (same_read ? word : gate_word) : gate_unknown;

  // writes
  always @* begin
    assert ((gold_enable && gold_write) == (gate_enable && gate_write));
    if (gold_enable && gold_write) begin
      assert (gold_addr == gate_addr);
      assert (gold_write_data == gate_write_data);
    end
  end

endmodule
