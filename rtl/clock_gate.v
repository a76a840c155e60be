// Clock gate

module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire force_open,
  input  wire scan_en,
  output wire gated_clk
);

  wire gate_enable;

  assign gate_enable = enable | force_open;

  ICGx2_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
