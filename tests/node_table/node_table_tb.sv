// Node table under colliding node writes and reads
`timescale 1ns/1ps

module node_table_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         node_pending = 1'b0;
  logic [7:0]   node_addr = 8'd0;
  logic [119:0] node_data = '0;
  logic         rd_valid = 1'b0;
  logic         hold_writes = 1'b0;
  logic [7:0]   rd_addr = 8'd0;
  wire          node_wr_valid = node_pending & ~reset;
  wire          new_ready;
  wire [119:0]  new_data;
  int           scan_pct = 0;

  coef_table u_new (
    .clk(clk), .reset(reset), .scan_en(scan_en),
    .node_wr_valid(node_wr_valid), .node_wr_ready(new_ready), .node_wr_addr(node_addr), .node_wr_data(node_data),
    .rd_valid(rd_valid), .hold_writes(hold_writes), .rd_addr(rd_addr), .rd_data(new_data));

  always #0.37035 clk = ~clk;

  // Reference table and counters
  logic [119:0] table_ref [0:255];
  bit           written [0:255];
  logic         last_rd = 1'b0;
  logic [7:0]   last_rd_addr;
  logic         last_wr = 1'b0;
  int errors = 0, reads_checked = 0, writes = 0, held_writes = 0, write_then_read = 0, read_then_write = 0;
  int idle_then_read = 0, reset_reads = 0, reset_held_writes = 0, scan_cycles = 0, request_held_writes = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 10)
      $display("node_table: ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // Check the read data that the interpolator uses, one cycle after each read
  always @(negedge clk) begin
    if (last_rd && !reset && !scan_en) begin
      reads_checked++;
      if (written[last_rd_addr] && new_data !== table_ref[last_rd_addr])
        error($sformatf("read of node %0d: new %h expected %h", last_rd_addr, new_data, table_ref[last_rd_addr]));
    end
    if (new_ready !== (~rd_valid & ~hold_writes))
      error("node_wr_ready is not low exactly while a read or a held request waits");
  end

  // Check that an idle table holds its address and write enable
  // A reset clears the held write enable, so the cycle after one is not judged.
  logic [7:0] last_pin_addr;
  logic       last_pin_we;
  logic       last_pin_reset = 1'b1;
  int         idle_cycles = 0;

  always @(negedge clk) begin
    if (!reset && !last_pin_reset && u_new.u_node_low.u_macro.ce_in === 1'b0) begin
      idle_cycles++;
      if (u_new.u_node_low.u_macro.addr_in !== last_pin_addr || u_new.u_node_low.u_macro.we_in !== last_pin_we)
        error("the idle table's address or write enable changed");
    end
    last_pin_addr <= u_new.u_node_low.u_macro.addr_in;
    last_pin_we <= u_new.u_node_low.u_macro.we_in;
    last_pin_reset <= reset;
  end

  // Count the cases and keep the reference
  always @(posedge clk) begin
    if (scan_en) scan_cycles++;
    if (node_wr_valid && rd_valid) held_writes++;
    if (node_wr_valid && !rd_valid && hold_writes) request_held_writes++;
    if (node_wr_valid && !rd_valid && !hold_writes) begin
      writes++;
      table_ref[node_addr] <= node_data;
      written[node_addr] <= 1'b1;
      if (last_rd) read_then_write++;
    end
    if (rd_valid && last_wr) write_then_read++;
    if (rd_valid && !last_rd && !last_wr) idle_then_read++;
    if (reset && rd_valid) reset_reads++;
    if (reset && node_pending) reset_held_writes++;
    last_wr <= node_wr_valid && !rd_valid && !hold_writes;
    last_rd <= rd_valid;
    last_rd_addr <= rd_addr;
  end

  // Interpolator reads: bursts of 24 cycles with random gaps, some behind a few cycles of
  // held writes, as between a map request and its first read
  initial begin
    @(negedge reset);
    forever begin
      repeat ($urandom_range(0, 12)) @(posedge clk);
      if ($urandom_range(0, 1) == 0) begin
        #0.05;
        hold_writes = 1'b1;
        repeat ($urandom_range(1, 4)) @(posedge clk);
      end
      #0.05;
      hold_writes = 1'b0;
      for (int k = 0; k < 24; k++) begin
        #0.05;
        rd_valid = 1'b1;
        rd_addr = $urandom_range(0, 15);
        @(posedge clk);
      end
      #0.05;
      rd_valid = 1'b0;
    end
  end

  // Node writes: a held request, cleared in the cycle after the table takes it, as the APB side does
  always @(posedge clk) begin
    if (reset)
      node_pending <= 1'b0;
    else if (!node_pending && $urandom_range(0, 3) == 0) begin
      node_pending <= 1'b1;
      node_addr <= $urandom_range(0, 15);
      node_data <= {$urandom, $urandom, $urandom, $urandom};
    end else if (new_ready)
      node_pending <= 1'b0;
  end

  // Short resets and, when asked, scan_en pulses
  initial begin
    if (!$value$plusargs("scan_pct=%d", scan_pct))
      scan_pct = 0;
    repeat (4) @(posedge clk);
    #0.05;
    reset = 1'b0;
    for (int k = 0; k < 200000; k++) begin
      @(posedge clk);
      #0.05;
      if ($urandom_range(0, 4999) == 0) begin
        reset = 1'b1;
        repeat ($urandom_range(1, 3)) @(posedge clk);
        #0.05;
        reset = 1'b0;
      end
      scan_en = ($urandom_range(0, 999) < scan_pct);
    end
    $display("node_table: %0d reads checked, %0d node writes, %0d cycles a write waited behind a read, %0d behind a held request, %0d writes right after a read, %0d reads right after a write, %0d reads after an idle cycle, %0d reads at a reset edge, %0d reset edges with a write pending, %0d scan_en cycles, %0d idle cycles",
             reads_checked, writes, held_writes, request_held_writes, read_then_write, write_then_read, idle_then_read, reset_reads, reset_held_writes, scan_cycles, idle_cycles);
    for (int a = 0; a < 16; a++)
      if (written[a] && {u_new.u_node_high.u_macro.memory[a][55:0], u_new.u_node_low.u_macro.memory[a]} !== table_ref[a])
        error($sformatf("table entry %0d differs from the reference at the end", a));

    // Fail a run that never made the cases it is for
    if (held_writes == 0 || request_held_writes == 0 || read_then_write == 0 || write_then_read == 0 || reset_reads == 0 || idle_cycles == 0)
      error("a collision case never occurred");
    if (errors == 0)
      $display("node_table: PASS");
    else
      $error("node_table: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
