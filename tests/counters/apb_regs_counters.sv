// Saturating counters of the register file

module counter_rules (
  input wire        clk,
  input wire        reset,
  input wire        event_in,
  input wire [31:0] count
);

  // Keep what the counter saw at the last clk edge
  // The count itself starts from any value, so the proof reaches a full count
  // without 2^32 cycles.
  reg        edge_seen = 1'b0;
  reg [31:0] count_before;
  reg        event_before;
  reg        reset_before;

  always @(posedge clk) begin
    edge_seen <= 1'b1;
    count_before <= count;
    event_before <= event_in;
    reset_before <= reset;
  end

  // Check the count after every edge
  always @(*) begin
    if (edge_seen) begin
      if (reset_before)
        cleared: assert (count == 32'd0);
      else if (&count_before)
        held_full: assert (count == 32'hFFFF_FFFF);
      else if (event_before)
        counted: assert (count == count_before + 32'd1);
      else
        held: assert (count == count_before);
    end
  end

  // Reach the full count, an event on it, and the reset that clears it
  always @(*) begin
    if (edge_seen) begin
      reached_full: cover (!reset_before && event_before && count_before == 32'hFFFF_FFFE);
      event_at_full: cover (!reset_before && event_before && &count_before);
      cleared_full: cover (reset_before && &count_before);
    end
  end

endmodule

module apb_regs_counters (
  input wire         clk_reset,
  input wire         stall_event,
  input wire         conflict_event,
  input wire         pclk_reset,
  input wire [11:0]  paddr,
  input wire         psel,
  input wire         penable,
  input wire         pwrite,
  input wire [31:0]  pwdata,
  input wire [5:0]   errors,
  input wire         node_wr_ready
);

  reg          clk = 1'b0;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire         enable;
  wire         node_wr_valid;
  wire [7:0]   node_wr_addr;
  wire [119:0] node_wr_data;

  // Toggle clk on every solver step, since the clock gates need both phases
  (* gclk *) wire step;

  always @(posedge step) begin
    clk <= !clk;
  end

  // Hold pclk, which no counter uses
  apb_regs dut (
    .pclk              (1'b0),
    .pclk_reset        (pclk_reset),
    .clk               (clk),
    .clk_reset         (clk_reset),
    .scan_en           (1'b0),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .err_no_sof        (errors[0]),
    .err_long_frame    (errors[1]),
    .err_short_frame   (errors[2]),
    .err_tlast_missing (errors[3]),
    .err_tlast_early   (errors[4]),
    .err_map           (errors[5]),
    .stall_event       (stall_event),
    .conflict_event    (conflict_event),
    .enable            (enable),
    .node_wr_valid     (node_wr_valid),
    .node_wr_ready     (node_wr_ready),
    .node_wr_addr      (node_wr_addr),
    .node_wr_data      (node_wr_data)
  );

  counter_rules stall (
    .clk      (clk),
    .reset    (clk_reset),
    .event_in (stall_event),
    .count    (dut.stall_count)
  );

  counter_rules conflict (
    .clk      (clk),
    .reset    (clk_reset),
    .event_in (conflict_event),
    .count    (dut.conflict_count)
  );

endmodule
