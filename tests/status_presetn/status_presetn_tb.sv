// STATUS reads across presetn

`timescale 1ns/100fs

module status_presetn_tb;

  import dsr_model_pkg::*;

  localparam real CLK_PERIOD = 0.741;
  localparam real PCLK_PERIOD = 5.0;
  localparam int  APB_WAIT_LIMIT = 32;
  localparam int  SHOWN = 20;
  localparam int  RST_N_CYCLES = 60;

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

  // Result of one access
  typedef struct {
    bit [31:0] rdata;
    bit        slverr;
    bit        done;
    int        waits;
    realtime   start;
    realtime   stop;
  } access_t;

  string     input_name;
  longint    cycle;
  int        errors;
  int        reads_checked;
  int        reads_wrong;
  bit [63:0] rng;
  realtime   presetn_rise;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN)
      $display("STATUS PRESETN ERROR at %0.3f ns: %s", $realtime, text);
    else if (errors == SHOWN + 1)
      $display("STATUS PRESETN ERROR: further errors are counted, not shown");
  endfunction

  function automatic void note(string text);
    $display("status_presetn: %s", text);
  endfunction

  function automatic bit [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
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

  always @(posedge clk)
    cycle++;

  // APB master. The access starts 1 ns after the rising edge at which it is called, whatever the
  // resets do, and holds its request until pready, as a master that does not see the slave's
  // reset would. Responses are sampled at the falling edge.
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

  // Send beats at full rate, each presented shortly after a clk edge and held until it moves. Beat
  // early_at of the frame carries s_axis_tlast too.
  task automatic send_frame(input bit [15:0] scan, input int beats, input int early_at);
    for (int k = 0; k < beats; k++) begin
      @(posedge clk);
      #0.1;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {random32(), random32(), random32(), random32()};
      s_axis_tuser = {(k == 0) ? scan : 16'(random32()), k == 0};
      s_axis_tlast = (k < FRAME_BEATS && (k % ROW_BEATS) == ROW_BEATS - 1) || k == early_at;
      do
        @(negedge clk);
      while (s_axis_tready !== 1'b1);
    end
    @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b0;
  endtask

  // Read STATUS and check it against expected
  task automatic status_read(input bit [31:0] expected, input string what);
    access_t result;
    apb_access(1'b0, REG_STATUS, '0, result);
    reads_checked++;
    if (!result.done || result.slverr || result.rdata !== expected) begin
      reads_wrong++;
      fail($sformatf("%s: STATUS read %h, pslverr %0d, done %0d after %0d wait states, ending %0.1f ns after presetn rose; expected %h",
                     what, result.rdata, result.slverr, result.done, result.waits, result.stop - presetn_rise,
                     expected));
    end else begin
      note($sformatf("%s: STATUS %h after %0d wait states, ending %0.1f ns after presetn rose", what, result.rdata,
                     result.waits, result.stop - presetn_rise));
    end
  endtask

  // Counted from the pclk edge at which it is called: presetn falls phase ns after edge low_after
  // and rises phase ns after the fourth edge from there, and a STATUS read starts 1 ns after
  // offset edges from the edge before the rise
  task automatic presetn_and_read(input int low_after, input real phase, input int offset, input bit [31:0] expected,
                                  input string what);
    fork
      begin
        repeat (low_after) @(posedge pclk);
        #(phase);
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        #(phase);
        presetn = 1'b1;
        presetn_rise = $realtime;
      end
      begin
        repeat (low_after + 4 + offset) @(posedge pclk);
        status_read(expected, what);
      end
    join
  endtask

  function automatic string start_text(int offset, real phase);
    if (offset < 0 || (offset == 0 && phase >= 1.0))
      return "starts while presetn is low";
    return $sformatf("starts %0d pclk cycles after presetn rose", offset);
  endfunction

  // Input 1: sticky bits set by traffic, then reads in and just after presetn
  task automatic input_sticky();
    bit [31:0] value;
    bit [15:0] scan;
    dsr_map_t  unit;
    real       phases [4];
    int        offset;
    phases = '{0.3, 0.9, 2.5, 4.2};
    scan = {8'(16 * 3 + 6), 8'(16 * 5 + 9)};
    unit = '{a00: 131072, a01: 0, a10: 0, a11: 131072, b0: 0, b1: 0};
    load_map(scan, unit);
    apb_write(REG_CTRL, 32'd1);
    repeat (20) @(posedge clk);

    // A frame with s_axis_tlast early in row 3, then a frame with one beat too many
    note("frame with an early TLAST and a long frame, 16,385 beats at full rate");
    send_frame(scan, FRAME_BEATS, 3 * ROW_BEATS + 5);
    send_frame(scan, FRAME_BEATS + 1, -1);
    repeat (40) @(posedge clk);
    apb_read(REG_STATUS, value);
    note($sformatf("STATUS %h after the frames, at cycle %0d", value, cycle));
    if (value !== 32'h012)
      fail($sformatf("STATUS %h after the frames, expected 012 (TLAST_EARLY and LONG_FRAME)", value));

    // Sweep the read's start over presetn at four phases of its edges against pclk
    foreach (phases[p])
      for (offset = -3; offset <= 2; offset++) begin
        @(posedge pclk);
        presetn_and_read(4, phases[p], offset, 32'h012,
                         $sformatf("presetn edges %0.1f ns after pclk, read %s", phases[p],
                                   start_text(offset, phases[p])));
        repeat (8) @(posedge pclk);
      end
  endtask

  // Input 2: presetn pulsed inside a long rst_n, with a STATUS read started while presetn is low
  task automatic input_clk_reset();
    bit [31:0] value;
    real       phases [2];
    phases = '{0.4, 2.7};
    foreach (phases[p])
      for (int offset = -3; offset <= -1; offset++) begin
        @(posedge pclk);
        fork
          begin
            #(1.7);
            rst_n = 1'b0;
            repeat (RST_N_CYCLES) @(posedge pclk);
            #(1.7);
            rst_n = 1'b1;
          end
          begin
            presetn_and_read(10 + 2 * p, phases[p], offset, 32'h100,
                             $sformatf("rst_n low, presetn edges %0.1f ns after pclk, read %s", phases[p],
                                       start_text(offset, phases[p])));
            if (rst_n !== 1'b0)
              fail("the read ended after rst_n rose");
          end
        join

        // CLK_RESET clears once the clk domain has left reset
        repeat (12) @(posedge pclk);
        apb_read(REG_STATUS, value);
        reads_checked++;
        if (value !== 32'h000) begin
          reads_wrong++;
          fail($sformatf("STATUS %h 12 pclk cycles after rst_n rose, expected 000", value));
        end
      end
  endtask

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    cycle = 0;
    errors = 0;
    reads_checked = 0;
    reads_wrong = 0;
    presetn_rise = 0;
    rng = 64'h5851_F42D_4C95_7F2D;
    if (!$value$plusargs("input=%s", input_name))
      input_name = "sticky";
    note($sformatf("input %s, clk %0.3f ns, pclk %0.1f ns", input_name, CLK_PERIOD, PCLK_PERIOD));

    // Hold both resets for their minimum length
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    if (input_name == "sticky")
      input_sticky();
    else if (input_name == "clk_reset")
      input_clk_reset();
    else
      fail($sformatf("unknown input %s", input_name));

    note($sformatf("input %s: %0d of %0d STATUS reads wrong", input_name, reads_wrong, reads_checked));
    if (reads_checked == 0)
      fail("no STATUS read checked");
    if (errors == 0) begin
      $display("STATUS PRESETN PASS");
    end else begin
      $display("STATUS PRESETN FAIL: %0d errors", errors);
      $error("STATUS test failed");
    end
    $finish;
  end

endmodule
