// Counter reply held through rst_n

`timescale 1ns/100fs

module reply_hold_tb;

  import dsr_model_pkg::*;

  localparam real CLK_PERIOD = 0.6666;
  localparam real PCLK_PERIOD = 5.0;
  localparam int  APB_WAIT_LIMIT = 32;
  localparam int  SHOWN = 12;
  localparam int  STALL_SETTLED = 40;
  localparam int  STALL_LIMIT = 5000;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [16:0]  s_axis_tuser;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [16:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [15:0]  scan_out;

  descan_resampler dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  typedef struct {
    bit [31:0] rdata;
    bit        slverr;
    bit        done;
    int        waits;
    realtime   start;
    realtime   stop;
  } access_t;

  int        errors;
  longint    cycle;
  int        stall_run;

  // Sweep settings
  int        offsets;
  real       step_ns;
  real       first_ns;

  // Reply monitor: snapshot changes, prdata loads and the counts of the read in progress
  realtime   snapshot_changes [$];
  bit [31:0] prdata_before;
  realtime   pclk_rise;
  bit        counter_read;
  int        read_loads;
  real       read_nearest;
  realtime   read_start;
  realtime   read_load;
  bit [31:0] counts [$];

  // Tallies
  int        reads_early;
  int        reads_served;
  int        reads_refused;
  int        reads_wrong;
  int        reads_unloaded;
  int        reads_between;
  real       nearest_overall;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN)
      $display("REPLY HOLD ERROR at %0.3f ns: %s", $realtime, text);
    else if (errors == SHOWN + 1)
      $display("REPLY HOLD ERROR: further errors are counted, not shown");
  endfunction

  function automatic void note(string text);
    $display("reply_hold: %s", text);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(1.3);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Count stalled cycles at the port, and keep STALL_COUNT at each edge of a counter read
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0)
      stall_run++;
    else
      stall_run = 0;
    if (counter_read)
      counts.push_back(dut.u_apb.stall_count);
  end

  always @(dut.u_apb.snapshot)
    snapshot_changes.push_back($realtime);

  // A load of prdata shows as a change between two falling pclk edges, and happened at the rising
  // edge between them. Every counter read follows an ID read, so each of its loads changes prdata.
  always @(posedge pclk)
    pclk_rise = $realtime;

  always @(negedge pclk) begin
    realtime gap;
    if (dut.u_apb.prdata_reg !== prdata_before && counter_read) begin
      read_loads++;
      if (read_loads == 1)
        read_load = pclk_rise;
      gap = -1.0;
      foreach (snapshot_changes[k])
        if (snapshot_changes[k] <= pclk_rise)
          gap = pclk_rise - snapshot_changes[k];
      if (gap >= 0.0 && (read_nearest < 0.0 || gap < read_nearest))
        read_nearest = gap;
    end
    prdata_before = dut.u_apb.prdata_reg;
    while (snapshot_changes.size() > 8)
      void'(snapshot_changes.pop_front());
  end

  // APB master: starts 1 ns after the rising edge at which it is called, samples at falling edges
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output access_t result);
    bit ready;
    #1.0;
    result.start = $realtime;
    result.waits = 0;
    result.done = 0;
    paddr = addr;
    pwrite = write;
    pwdata = wdata;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      ready = (pready === 1'b1);
      result.slverr = (pslverr !== 1'b0);
      result.rdata = prdata;
      @(posedge pclk);
      if (ready) begin
        result.done = 1;
        break;
      end
      result.waits++;
      if (result.waits >= APB_WAIT_LIMIT)
        break;
    end
    result.stop = $realtime;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    access_t result;
    @(posedge pclk);
    apb_access(1'b1, addr, data, result);
    if (!result.done || result.slverr)
      fail($sformatf("APB write of %h: done %0d, pslverr %0d", addr, result.done, result.slverr));
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    access_t result;
    @(posedge pclk);
    apb_access(1'b0, addr, '0, result);
    if (!result.done || result.slverr)
      fail($sformatf("APB read of %h: done %0d, pslverr %0d", addr, result.done, result.slverr));
    data = result.rdata;
  endtask

  task automatic load_map(input bit [15:0] scan, input dsr_map_t map);
    int         nodes [4];
    int         fx;
    int         fy;
    bit [119:0] node;
    scan_nodes(scan, nodes, fx, fy);
    node = map_to_node(map);
    foreach (nodes[p]) begin
      apb_write(REG_NODE_ADDR, 32'(nodes[p]));
      apb_write(REG_NODE_DATA0, node[31:0]);
      apb_write(REG_NODE_DATA1, node[63:32]);
      apb_write(REG_NODE_DATA2, node[95:64]);
      apb_write(REG_NODE_DATA3, {8'd0, node[119:96]});
      apb_write(REG_NODE_WRITE, 32'd1);
    end
  endtask

  // Wait until the port has held s_axis_tready low for a while, so that the count moves every cycle
  task automatic wait_stall(input int index);
    int waited;
    waited = 0;
    while (stall_run < STALL_SETTLED && waited < STALL_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (stall_run < STALL_SETTLED)
      fail($sformatf("read %0d: s_axis_tready not held low within %0d cycles", index, STALL_LIMIT));
  endtask

  // One STALL_COUNT read with rst_n falling offset_ns after the read starts
  task automatic read_into_reset(input int index, input real offset_ns);
    access_t   result;
    bit [31:0] ignored;
    bit        counted;
    realtime   fall;
    realtime   sampled;
    wait_stall(index);

    // Let the count run a little longer each time, so that every request changes the snapshot
    repeat (index % 11) @(posedge pclk);
    apb_read(REG_ID, ignored);

    @(posedge pclk);
    counts.delete();
    read_loads = 0;
    read_nearest = -1.0;
    read_start = $realtime;
    counter_read = 1;
    fork
      apb_access(1'b0, REG_STALL_COUNT, '0, result);
      begin
        #(1.0 + offset_ns);
        rst_n = 1'b0;
        fall = $realtime;
      end
    join
    counter_read = 0;

    // Note whether rst_n fell between the snapshot's load and the reply's, where the word must hold
    sampled = -1.0;
    foreach (snapshot_changes[k])
      if (snapshot_changes[k] > read_start && sampled < 0.0)
        sampled = snapshot_changes[k];
    if (read_loads > 0 && sampled >= 0.0 && fall > sampled && fall < read_load)
      reads_between++;

    // Judge the reply
    if (!result.done) begin
      fail($sformatf("read %0d: no pready in %0d pclk cycles", index, APB_WAIT_LIMIT));
    end else if (result.slverr) begin
      reads_refused++;
    end else begin
      reads_served++;
      counted = 0;
      foreach (counts[k])
        if (counts[k] === result.rdata)
          counted = 1;
      if (!counted) begin
        reads_wrong++;
        fail($sformatf("read %0d, rst_n at +%0.3f ns: STALL_COUNT read %0d, which the count held at no clk edge of the access (%0d to %0d)",
                       index, offset_ns, result.rdata, counts.size() > 0 ? counts[0] : 0,
                       counts.size() > 0 ? counts[$] : 0));
      end
      if (read_loads == 0)
        reads_unloaded++;
    end
    if (read_nearest >= 0.0 && (nearest_overall < 0.0 || read_nearest < nearest_overall))
      nearest_overall = read_nearest;
    if (read_nearest >= 0.0 && read_nearest < CLK_PERIOD) begin
      reads_early++;
      fail($sformatf("read %0d, rst_n at +%0.3f ns: prdata loaded %0.3f ns after u_apb.snapshot changed, less than a clk period",
                     index, offset_ns, read_nearest));
    end

    // Hold rst_n past its minimum length, then let the port fill again
    fork
      repeat (24) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #0.2;
    rst_n = 1'b1;
  endtask

  initial begin
    bit [15:0] scan;
    dsr_map_t  outside;
    real       offset_ns;

    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    errors = 0;
    cycle = 0;
    stall_run = 0;
    counter_read = 0;
    prdata_before = '0;
    pclk_rise = 0;
    reads_early = 0;
    reads_served = 0;
    reads_refused = 0;
    reads_wrong = 0;
    reads_unloaded = 0;
    reads_between = 0;
    nearest_overall = -1.0;
    if (!$value$plusargs("offsets=%d", offsets))
      offsets = 400;
    if (!$value$plusargs("step_ns=%f", step_ns))
      step_ns = 0.023;
    if (!$value$plusargs("first_ns=%f", first_ns))
      first_ns = 12.0;
    note($sformatf("clk %0.4f ns, pclk %0.1f ns, %0d STALL_COUNT reads with rst_n falling %0.3f to %0.3f ns after each starts",
                   CLK_PERIOD, PCLK_PERIOD, offsets, first_ns, first_ns + (offsets - 1) * step_ns));

    // Hold both resets for their minimum length
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // Offer one-beat frames in every cycle with the output stopped, so that the port fills and holds
    // s_axis_tready low while s_axis_tvalid stays high
    scan = {8'(16 * 6 + 3), 8'(16 * 9 + 10)};
    outside = '{a00: 131072, a01: 0, a10: 0, a11: 131072, b0: 0, b1: to_s9_10(-300.0)};
    load_map(scan, outside);
    apb_write(REG_CTRL, 32'd1);
    @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = '0;
    s_axis_tuser = {scan, 1'b1};
    s_axis_tlast = 1'b0;

    for (int index = 0; index < offsets; index++) begin
      offset_ns = first_ns + index * step_ns;
      read_into_reset(index, offset_ns);
      if (index % 50 == 49)
        note($sformatf("%0d reads done, %0d served, %0d with pslverr, %0d loaded early", index + 1, reads_served,
                       reads_refused, reads_early));
    end

    note($sformatf("%0d reads: %0d served, %0d ended with pslverr; %0d loaded prdata less than a clk period after u_apb.snapshot changed, %0d returned a count held at no edge of the access",
                   offsets, reads_served, reads_refused, reads_early, reads_wrong));
    if (nearest_overall >= 0.0)
      note($sformatf("closest load of prdata after a change of u_apb.snapshot: %0.3f ns", nearest_overall));
    if (reads_unloaded > 0)
      fail($sformatf("%0d served reads showed no load of prdata", reads_unloaded));
    note($sformatf("%0d reads saw rst_n fall between the load of u_apb.snapshot and the load of prdata", reads_between));
    if (reads_between == 0)
      fail("no read saw rst_n fall between the load of u_apb.snapshot and the load of prdata");
    if (errors == 0) begin
      $display("REPLY HOLD PASS");
    end else begin
      $display("REPLY HOLD FAIL: %0d errors", errors);
      $error("reply hold test failed");
    end
    $finish;
  end

endmodule
