// Reset synchronizer

module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire reset
);

  reg stage1;
  reg stage2;

  // Synchronize assertion as well as release, since the flops have no asynchronous reset
  always @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // Let rst_n assert the reset directly in test mode. An OR rather than a mux,
  // because synthesis builds the mux with a consensus term that lets rst_n
  // reach the domain's registers in functional mode too.
  assign reset = stage2 | (test_mode & ~rst_n);

endmodule
