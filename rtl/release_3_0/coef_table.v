// Coefficient node table

module coef_table (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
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
  wire        low_clk;
  wire        high_clk;
  wire        hold_clk;
  wire [63:0] low_rdata;
  reg         held_we;
  reg  [7:0]  held_addr;

  // Bits 63:56 of the high macro are written as 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] high_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Give the interpolator's read priority over a node write
  assign node_wr_ready = ~rd_valid;
  assign ce = rd_valid | node_wr_valid;

  // Hold the write enable and address of the last access while both macros are idle
  assign we   = ce ? ~rd_valid & node_wr_valid : held_we;
  assign addr = ce ? (rd_valid ? rd_addr : node_wr_addr) : held_addr;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (ce),
    .force_open (reset),
    .scan_en    (scan_en),
    .gated_clk  (hold_clk)
  );

  always @(posedge hold_clk) begin
    if (reset) begin
      held_we <= 1'b0;
    end else begin
      held_we <= we;
    end
  end

  always @(posedge hold_clk) begin
    held_addr <= addr;
  end

  // Clock each macro only in the cycles in which a node is read or written
  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (ce),
    .force_open (reset),
    .scan_en    (scan_en),
    .gated_clk  (low_clk)
  );

  clock_gate u_high_gate (
    .clk        (clk),
    .enable     (ce),
    .force_open (reset),
    .scan_en    (scan_en),
    .gated_clk  (high_clk)
  );

  // Store node bits 63:0 and 119:64 in two macros
  sram_256x64 u_node_low (
    .clk   (low_clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (node_wr_data[63:0]),
    .rdata (low_rdata)
  );

  sram_256x64 u_node_high (
    .clk   (high_clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata ({8'd0, node_wr_data[119:64]}),
    .rdata (high_rdata)
  );

  assign rd_data = {high_rdata[55:0], low_rdata};

endmodule
