// Integrated clock gate, simulation model

module ICG_CELL (GCLK, ENA, SE, CLK);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable;

  // Latch the enables while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable;

endmodule
