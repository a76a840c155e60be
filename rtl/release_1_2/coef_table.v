// Coefficient node table

module coef_table (
  input  wire         clk,
  input  wire         node_wr_valid,
  output wire         node_wr_ready,
  input  wire [7:0]   node_wr_addr,
  input  wire [119:0] node_wr_data,
  input  wire         rd_valid,
  input  wire [7:0]   rd_addr,
  output wire [119:0] rd_data
);

  wire        ce;
  wire        we;
  wire [7:0]  addr;
  wire [63:0] low_rdata;

  // Bits 63:56 of the high macro are written as 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] high_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Give the interpolator's read priority over a node write
  assign node_wr_ready = ~rd_valid;
  assign ce   = rd_valid | node_wr_valid;
  assign we   = ~rd_valid & node_wr_valid;
  assign addr = rd_valid ? rd_addr : node_wr_addr;

  // Store node bits 63:0 and 119:64 in two macros
  sram_256x64 u_node_low (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (node_wr_data[63:0]),
    .rdata (low_rdata)
  );

  sram_256x64 u_node_high (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata ({8'd0, node_wr_data[119:64]}),
    .rdata (high_rdata)
  );

  assign rd_data = {high_rdata[55:0], low_rdata};

endmodule
