// Row write queues under held banks

`timescale 1ns/1ps

module queue_tb;

  import dsr_model_pkg::*;

  localparam real PCLK_PERIOD = 5.0;
  localparam int  APB_WAIT_LIMIT = 200;
  localparam int  SHOWN = 20;
  localparam int  MAX_FRAMES = 8;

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

  // Run settings
  string     test_name;
  int        seed;
  real       clk_period;
  int        lanes;
  longint    watchdog_limit;
  longint    quiet_limit;

  // Run state
  bit [63:0] rng;
  bit [63:0] ready_rng;
  longint    cycle;
  int        errors;
  bit        started;
  bit        finishing;

  // Output ready in bursts: the chance per mille that a burst of low ready starts, and its longest length
  int        burst_permille;
  int        burst_max;
  int        burst_left;

  // Scoreboard, one entry per frame in the order sent
  dsr_frame  frames [MAX_FRAMES];
  dsr_map_t  maps [MAX_FRAMES];
  string     names [MAX_FRAMES];
  int        frames_sent;
  int        out_frame;
  int        out_index;
  longint    beats_checked;
  longint    last_out_cycle;
  bit        out_held;
  bit [145:0] out_held_beat;

  // Reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN)
      $display("queue_tb ERROR at cycle %0d: %s", cycle, text);
    else if (errors == SHOWN + 1)
      $display("queue_tb ERROR: further errors are counted, not shown");
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    $display("queue_tb: %s seed %0d, %0d frames sent, %0d out, %0d beats checked, %0d cycles",
             test_name, seed, frames_sent, out_frame, beats_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("queue_tb failed");
    end
    $finish;
  endtask

  // Random numbers

  function automatic bit [31:0] step(inout bit [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic bit [31:0] random32();
    return step(rng);
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    wait (started);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    wait (started);
    #(1.3);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // APB master, one access at a time. Inputs change 1 ns after a rising edge and the
  // response is sampled at the falling edge, so that no simulator orders them against the
  // design's own edge.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waits;
    bit ready;
    bit error;
    @(posedge pclk);
    #1.0;
    paddr = addr;
    pwrite = write;
    pwdata = wdata;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      ready = (pready === 1'b1);
      error = (pslverr !== 1'b0);
      rdata = prdata;
      @(posedge pclk);
      waits++;
    end while (!ready && waits < APB_WAIT_LIMIT);
    if (!ready)
      fail($sformatf("APB access to %h not done in %0d pclk cycles", addr, APB_WAIT_LIMIT));
    else if (error)
      fail($sformatf("APB access to %h ended with pslverr", addr));
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] ignored;
    apb_access(1'b1, addr, data, ignored);
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    apb_access(1'b0, addr, '0, data);
  endtask

  // Load the four nodes around a scan index with one map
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

  // Scan index of node column i, row j, with its own weights so that every frame has four nodes
  function automatic bit [15:0] scan_at(int i, int j, int fx, int fy);
    return {8'(16 * j + fy), 8'(16 * i + fx)};
  endfunction

  // Maps

  // Every output row reads source rows row and row + 1, and the column moves by half a
  // pixel per output row from column, so the reads hold the same two banks of each bank
  // column for about eight output rows in turn
  function automatic dsr_map_t held_rows_map(real row, real column);
    dsr_map_t map;
    map = '{a00: 0, a01: 65536, a10: 0, a11: 0, b0: to_s9_10(column), b1: to_s9_10(row)};
    return map;
  endfunction

  // Send one frame at full rate. From beat hold_at on, valid stays low until frame
  // hold_frame has sent out hold_beats beats.
  task automatic send_frame(input string name, input bit [15:0] scan, input dsr_map_t map,
                            input int hold_at = -1, input int hold_frame = 0, input int hold_beats = 0);
    dsr_frame   frame;
    bit [127:0] data;
    int         number;
    bit         moved;
    number = frames_sent;
    frame = new(number, scan);
    frames[number] = frame;
    maps[number] = map;
    names[number] = name;
    frames_sent++;
    $display("queue_tb: frame %0d (%s) sending, %s", number, name, map_text(map));
    for (int k = 0; k < FRAME_BEATS; k++) begin
      if (k == hold_at) begin
        s_axis_tvalid <= 1'b0;
        $display("queue_tb: frame %0d holds its input at beat %0d until frame %0d has sent %0d beats",
                 number, k, hold_frame, hold_beats);
        while (out_frame == hold_frame && out_index < hold_beats)
          @(posedge clk);
        $display("queue_tb: frame %0d input resumes at cycle %0d", number, cycle);
      end
      data = {random32(), random32(), random32(), random32()};
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= data;
      s_axis_tuser <= {(k == 0) ? scan : 16'(random32()), k == 0};
      s_axis_tlast <= (k % ROW_BEATS) == ROW_BEATS - 1;
      frame.place_beat(data);
      do begin
        @(negedge clk);
        moved = (s_axis_tready === 1'b1);
        @(posedge clk);
      end while (!moved);
    end
    s_axis_tvalid <= 1'b0;
  endtask

  // Check one output beat against the model
  function automatic void check_beat();
    dsr_frame   frame;
    bit [127:0] expected;
    bit [16:0]  user;
    bit         pending;
    if (out_frame >= frames_sent) begin
      fail("output beat with no frame sent");
      return;
    end
    frame = frames[out_frame];
    pending = 0;
    expected = frame.out_data(maps[out_frame], out_index, frame.complete_rows(), frame.input_ended, pending);
    user = {frame.scan_index, out_index == 0};
    if (pending)
      fail($sformatf("frame %0d beat %0d left before its source rows were sent", out_frame, out_index));
    else if (m_axis_tdata !== expected || m_axis_tuser !== user ||
             m_axis_tlast !== ((out_index % ROW_BEATS) == ROW_BEATS - 1))
      fail($sformatf("frame %0d (%s) beat %0d: data %h user %h last %b, expected %h user %h",
                     out_frame, names[out_frame], out_index, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                     expected, user));
    beats_checked++;
    out_index++;
    if (out_index == FRAME_BEATS) begin
      $display("queue_tb: frame %0d (%s) out at cycle %0d", out_frame, names[out_frame], cycle);
      out_frame++;
      out_index = 0;
    end
  endfunction

  // Output monitor and watchdog, at the falling edge before the edge that moves a beat
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        check_beat();
        last_out_cycle = cycle;
      end
      if (out_held && (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== out_held_beat))
        fail("output beat changed or fell before it moved");
      out_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      out_held_beat = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail("s_axis_tready or m_axis_tvalid is unknown");
    end
    if (!finishing && cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles, frame %0d at beat %0d", cycle, out_frame, out_index));
      finish_run();
    end
    if (!finishing && out_frame < frames_sent && cycle - last_out_cycle > quiet_limit) begin
      fail($sformatf("no output beat for %0d cycles, frame %0d at beat %0d", quiet_limit, out_frame, out_index));
      finish_run();
    end
  end

  // Output ready, low in random bursts
  always @(posedge clk) begin
    if (burst_left > 0) begin
      burst_left--;
      m_axis_tready <= 1'b0;
    end else if (int'(step(ready_rng) % 1000) < burst_permille) begin
      burst_left = int'(step(ready_rng) % 32'(burst_max));
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // Wait until every frame sent has come out
  task automatic wait_output();
    while (out_frame < frames_sent && !finishing)
      @(posedge clk);
  endtask

  // Frames that read only the last rows, each followed by a frame whose first rows fill the
  // slots that they release. The next frame's rows in the bank rows of the reads wait behind
  // reads of their bank column in every cycle, so its write queues fill.
  task automatic test_held_rows();
    dsr_map_t held_high;
    dsr_map_t held_low;
    dsr_map_t turned;
    dsr_map_t zoomed;
    bit [15:0] scans [4];
    held_high = held_rows_map(254.25 - 0.5 * (seed % 2), 1.5 + 4.0 * (seed % 4));
    held_low = held_rows_map(252.75, 9.5 + 4.0 * (seed % 3));
    turned = map_affine(3.0, 1.0, 1.0, 1.5, 24.0);
    zoomed = map_affine(-2.0, 1.6, 1.0, 0.0, -6.0);
    scans[0] = scan_at(1, 1, 3, 5);
    scans[1] = scan_at(4, 1, 7, 2);
    scans[2] = scan_at(7, 1, 1, 9);
    scans[3] = scan_at(10, 1, 12, 4);
    load_map(scans[0], held_high);
    load_map(scans[1], turned);
    load_map(scans[2], held_low);
    load_map(scans[3], zoomed);
    apb_write(REG_CTRL, 32'd1);
    repeat (12) @(posedge clk);
    send_frame("held high rows", scans[0], held_high);
    send_frame("turned", scans[1], turned);
    send_frame("held low rows", scans[2], held_low);
    send_frame("zoomed", scans[3], zoomed);
    wait_output();
  endtask

  // A frame that reads only its first two rows, with its input held after them until
  // its output is nearly done, so that its later rows still wait in the write queues
  // when its last group is granted
  task automatic test_dead_words();
    dsr_map_t first_rows;
    dsr_map_t turned;
    bit [15:0] scans [2];
    first_rows = held_rows_map(0.5, 5.5 + 4.0 * (seed % 4));
    turned = map_affine(-3.0, 1.0, 1.0, -1.0, 20.0);
    scans[0] = scan_at(2, 9, 6, 3);
    scans[1] = scan_at(5, 9, 2, 11);
    load_map(scans[0], first_rows);
    load_map(scans[1], turned);
    apb_write(REG_CTRL, 32'd1);
    repeat (12) @(posedge clk);
    send_frame("first rows", scans[0], first_rows, 3 * ROW_BEATS, 0, FRAME_BEATS - 3 * lanes * ROW_BEATS);
    send_frame("turned", scans[1], turned);
    wait_output();
  endtask

  // Large scale and shear within the range check, so that one group reads many banks
  task automatic test_wide();
    dsr_map_t wide;
    dsr_map_t sheared;
    bit [15:0] scans [2];
    wide = '{a00: 511000, a01: 0, a10: 0, a11: 131072, b0: to_s9_10(3.5), b1: to_s9_10(2.25)};
    sheared = '{a00: 262144, a01: 0, a10: 31000, a11: 65536, b0: to_s9_10(-20.0), b1: to_s9_10(1.5)};
    scans[0] = scan_at(8, 12, 4, 4);
    scans[1] = scan_at(11, 12, 9, 1);
    load_map(scans[0], wide);
    load_map(scans[1], sheared);
    apb_write(REG_CTRL, 32'd1);
    repeat (12) @(posedge clk);
    send_frame("wide", scans[0], wide);
    send_frame("sheared", scans[1], sheared);
    send_frame("wide again", scans[0], wide);
    wait_output();
  endtask

  initial begin
    bit [31:0] value;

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
    cycle = 0;
    errors = 0;
    frames_sent = 0;
    out_frame = 0;
    out_index = 0;
    beats_checked = 0;
    last_out_cycle = 0;
    burst_left = 0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "held_rows";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.7407;
    if (!$value$plusargs("burst_permille=%d", burst_permille))
      burst_permille = 0;
    if (!$value$plusargs("burst_max=%d", burst_max))
      burst_max = 24;
    rng = 64'h6A09_E667_F3BC_C908 ^ (64'(seed) << 23) ^ 64'(seed);
    ready_rng = 64'hBB67_AE85_84CA_A73B ^ (64'(seed) << 11);
    watchdog_limit = 30000;
    quiet_limit = 30000;
    $display("queue_tb: test %s, seed %0d, clk period %0.4f ns, output ready low in bursts of up to %0d cycles at %0d per mille",
             test_name, seed, clk_period, burst_max, burst_permille);
    started = 1;

    // Hold both resets for their minimum length
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // Read the lane count, which sets the watchdog
    apb_read(REG_PARAM, value);
    lanes = int'(value[7:0]);
    $display("queue_tb: PARAM gives %0d lanes", lanes);
    if (lanes < 4 || lanes > 10) begin
      fail($sformatf("PARAM gives %0d lanes, outside 4 to 10", lanes));
      finish_run();
    end
    watchdog_limit = cycle + 6 * (65536 / lanes + 12000) + 20000;

    if (test_name == "held_rows")
      test_held_rows();
    else if (test_name == "dead_words")
      test_dead_words();
    else if (test_name == "wide")
      test_wide();
    else
      fail($sformatf("unknown test %s", test_name));

    // Nothing may be left in flight
    repeat (200) @(posedge clk);
    if (m_axis_tvalid !== 1'b0)
      fail("output beat after the last frame");
    if (out_frame != frames_sent)
      fail($sformatf("%0d of %0d frames came out", out_frame, frames_sent));
    finish_run();
  end

endmodule
