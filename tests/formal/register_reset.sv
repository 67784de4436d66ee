  // clocks and register reset as the register block sees them
  reg clk_before = 1'b1;
  reg reg_clk_before = 1'b1;
  reg reset_before = 1'b1;
  // clk_edges starts at 1, so that the time before the first reg_clk edge is not constrained
  reg [2:0] clk_edges = 3'd1;
  reg [2:0] low_edges = 3'd0;
  wire clk_edge = input(clk) && !clk_before;
  wire reg_clk_edge = input(reg_clk) && !reg_clk_before;

  always @($global_clock) begin
    clk_before <= input(clk);
    reg_clk_before <= input(reg_clk);
    reset_before <= input(reg_rst_n);
    if (reg_clk_edge) begin
      clk_edges <= 3'd0;
      low_edges <= reset_before ? 3'd0 : (low_edges == 3'd7 ? 3'd7 : low_edges + 3'd1);
    end else if (clk_edge && clk_edges != 3'd7) begin
      clk_edges <= clk_edges + 3'd1;
    end
  end

  // A clk edge falls between two reg_clk edges, or on the later one, because clk is never slower than reg_clk
  // (1.111 ns in func and 10 ns in shift against 10 ns). The register block's reset comes from the reset
  // synchronizer of rcn_reset_control, which clears at once and releases two reg_clk edges after reg_rst_n
  // rises. With the interface's minimum of 4 reg_clk cycles for reg_rst_n, the block therefore samples its reset
  // low at five edges in a row at least.
  always @* begin
    if (reg_clk_edge) begin
      assume (clk_edges != 3'd0 || clk_edge);
      if (reset_before) assume (low_edges == 3'd0 || low_edges >= 3'd5);
    end
  end
