// SRAM macro clock check

`timescale 1ns/1ps

module macro_clock_check (
  input wire        macro_clk,
  input wire        ce,
  input wire        we,
  input wire [7:0]  addr,
  input wire [63:0] wdata
);

  localparam int SHOWN = 5;

  // Take the clock, reset and test inputs at the block's ports, which keep their names in a netlist
  wire clk       = descan_resampler.clk;
  wire rst_n     = descan_resampler.rst_n;
  wire test_mode = descan_resampler.test_mode;
  wire scan_en   = descan_resampler.scan_en;

  string   name;
  bit      coefficient;

  longint  edges = 0;
  longint  accesses = 0;
  longint  writes = 0;
  longint  clocked = 0;
  longint  idle_checked = 0;
  longint  reset_edges = 0;
  longint  shift_edges = 0;
  longint  capture_edges = 0;
  longint  capture_accesses = 0;
  longint  capture_clocked = 0;
  longint  unchecked = 0;
  longint  held_word_changes = 0;
  longint  misses = 0;

  // Reset synchronizer of the clk domain, modeled from the ports
  logic    stage1 = 1'bx;
  logic    stage2 = 1'bx;
  realtime rst_n_change = -1.0;
  int      race_edges = 0;

  // Inputs at the edge under test and at the one before it
  bit          pending = 1'b0;
  realtime     edge_time;
  logic        edge_ce;
  logic        edge_we;
  logic [7:0]  edge_addr;
  logic [63:0] edge_wdata;
  logic        edge_scan;
  logic        edge_test;
  logic        edge_reset;
  bit          last_valid = 1'b0;
  bit          last_loads = 1'b0;
  logic        last_we;
  logic [7:0]  last_addr;
  logic [63:0] last_wdata;

  // Clean rising edges at the macro's clock pin, and edges from or to an unknown level
  realtime macro_edges [$];
  int      unknown_edges = 0;
  logic    macro_level = 1'b0;

  function automatic bit contains(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Show the first few misses of each kind
  int      shown [string];

  function automatic void miss(string kind, string detail = "");
    misses++;
    if (!shown.exists(kind))
      shown[kind] = 0;
    if (shown[kind] < SHOWN)
      $display("MACRO CLOCK MISS %s at %0.3f ns: %s%s", name, edge_time, kind, detail);
    shown[kind]++;
  endfunction

  initial begin
    name = $sformatf("%m");
    coefficient = contains(name, "u_node_");
  end

  always @(macro_clk) begin
    if (macro_level === 1'b0 && macro_clk === 1'b1)
      macro_edges.push_back($realtime);
    else if (macro_clk !== 1'b0 && macro_level !== 1'b1 && !(macro_level === 1'bx && macro_clk === 1'bx))
      unknown_edges++;
    macro_level = macro_clk;
  end

  always @(rst_n)
    rst_n_change = $realtime;

  // Sample the inputs as they stand before the edge, since every register updates after it
  always @(posedge clk) begin
    edge_time  = $realtime;
    edge_ce    = ce;
    edge_we    = we;
    edge_addr  = addr;
    edge_wdata = wdata;
    edge_scan  = scan_en;
    edge_test  = test_mode;
    edge_reset = stage2 | (test_mode & ~rst_n);
    pending    = 1'b1;
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // Judge the edge half a cycle later, when the macro's clock has risen or not
  always @(negedge clk) begin
    int  own;
    int  stray;
    bit  access;
    bit  edge_clocked;
    bit  known;
    bit  scan_known;
    bit  reset_known;

    if (pending) begin
      pending = 1'b0;
      own = 0;
      stray = 0;
      while (macro_edges.size() > 0) begin
        if (macro_edges[0] >= edge_time)
          own++;
        else
          stray++;
        void'(macro_edges.pop_front());
      end

      // Distrust the reset model for three edges after rst_n moves at an edge
      if (rst_n_change == edge_time)
        race_edges = 3;
      access = (edge_ce === 1'b1);
      edge_clocked = (own > 0);
      scan_known = (edge_scan === 1'b0 || edge_scan === 1'b1);
      reset_known = (edge_reset === 1'b0 || edge_reset === 1'b1) && race_edges == 0;
      known = scan_known && reset_known && (edge_ce === 1'b0 || edge_ce === 1'b1) && unknown_edges == 0;

      edges++;
      accesses += access;
      writes += access && edge_we === 1'b1;
      clocked += edge_clocked;

      // Check the clock pin against the gate's enables
      if (stray > 0)
        miss("clock edges in the low phase before this edge", $sformatf(" (%0d)", stray));
      if (own > 1)
        miss("clock edges in one cycle", $sformatf(" (%0d)", own));
      if (access && !edge_clocked)
        miss(edge_we === 1'b1 ? "write without a clock edge" : "read without a clock edge");
      if (edge_scan === 1'b1) begin
        shift_edges++;
        if (!edge_clocked || unknown_edges > 0)
          miss("no clean clock edge in scan shift");
      end else if (scan_known && reset_known && edge_reset === 1'b1) begin
        reset_edges++;
        if (!edge_clocked || unknown_edges > 0)
          miss("no clean clock edge in reset");
      end else if (known) begin
        if (edge_test === 1'b1) begin
          capture_edges++;
          capture_accesses += access;
          capture_clocked += edge_clocked;
        end
        if (!access && edge_clocked)
          miss("clock edge while idle");
      end else if (!access) begin
        unchecked++;
      end

      // Check that an idle macro's inputs hold the values of the edge before
      if (known && last_valid && !last_loads && edge_ce === 1'b0) begin
        idle_checked++;
        if (edge_we !== last_we)
          miss("write enable changed while idle", $sformatf(" (%b to %b)", last_we, edge_we));
        if (edge_addr !== last_addr)
          miss("address changed while idle", $sformatf(" (%h to %h)", last_addr, edge_addr));
        if (edge_wdata !== last_wdata) begin
          if (coefficient)
            held_word_changes++;
          else
            miss("write data changed while idle", $sformatf(" (%h to %h)", last_wdata, edge_wdata));
        end
      end

      // A reset or shift edge loads every register, so the next edge may see new inputs
      last_valid = known;
      last_loads = (edge_reset !== 1'b0 || edge_scan !== 1'b0);
      last_we = edge_we;
      last_addr = edge_addr;
      last_wdata = edge_wdata;
      unknown_edges = 0;
      if (race_edges > 0)
        race_edges--;
    end
  end

  final begin
    $display("MACRO CLOCKS %s: %0d edges, %0d accesses, %0d writes, %0d clocked, %0d idle held, %0d in reset, %0d in shift, %0d in capture, %0d capture accesses, %0d capture clocked, %0d unchecked, %0d held word changes, %0d misses",
             name, edges, accesses, writes, clocked, idle_checked, reset_edges, shift_edges, capture_edges,
             capture_accesses, capture_clocked, unchecked, held_word_changes, misses);
  end

endmodule

bind fakeram_256x64 macro_clock_check u_macro_clock_check (
  .macro_clk (clk),
  .ce        (ce_in),
  .we        (we_in),
  .addr      (addr_in),
  .wdata     (wd_in)
);
