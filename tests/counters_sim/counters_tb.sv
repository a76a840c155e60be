// Counter saturation test

`timescale 1ns/1ps

module counters_tb;

  import dsr_model_pkg::*;

  localparam bit [31:0] FULL = 32'(COUNT_FULL);
  localparam real       CLK_PERIOD = 0.7407;
  localparam real       PCLK_PERIOD = 5.0;
  localparam bit        STALL = 1'b0;
  localparam bit        CONFLICT = 1'b1;
  localparam longint    CYCLE_LIMIT = 200000;

  typedef struct {
    bit [127:0] data;
    bit         sof;
    bit         last;
    bit [15:0]  scan;
  } in_beat_t;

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
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int           errors;
  int           lanes;
  longint       cycle;
  longint       stalls;
  longint       last_stall;
  longint       beats_in;
  longint       beats_out;
  in_beat_t     in_queue [$];
  bit           pushy;
  bit           out_ready;
  logic [31:0]  zero_state [2];
  bit [31:0]    loaded [2];
  longint       stalls_at_load;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Counter registers of the design under test: stored_count, store_count and
  // COUNTER_PLACE, written by run.sh for the RTL or found in the netlist
  `include "counter_access.svh"

  function automatic string counter_name(bit conflict);
    return conflict ? "CONFLICT_COUNT" : "STALL_COUNT";
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("counters: ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Count stall cycles at the ports, move the stream beats and drive the
  // next input beat. A polite input offers a beat only while s_axis_tready is
  // high, so that it never stalls. A pushy one offers every queued beat.
  always @(posedge clk) begin
    bit moved;
    cycle++;
    moved = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    if (rst_n === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) begin
      stalls++;
      last_stall = cycle;
    end
    if (moved) begin
      void'(in_queue.pop_front());
      beats_in++;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      beats_out++;
    if (cycle == CYCLE_LIMIT) begin
      fail($sformatf("no verdict after %0d clk cycles", cycle));
      $display("COUNTERS FAIL (%0d errors)", errors);
      $finish;
    end

    #0.1;
    m_axis_tready = out_ready;
    if (s_axis_tvalid === 1'b1 && !moved) begin
      // hold the offered beat until it moves
    end else if (in_queue.size() > 0 && (pushy || s_axis_tready === 1'b1)) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = in_queue[0].data;
      s_axis_tuser  = {in_queue[0].scan, in_queue[0].sof};
      s_axis_tlast  = in_queue[0].last;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  // APB master
  task automatic apb(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                     output bit [31:0] rdata);
    int waits;
    @(posedge pclk);
    #1.0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h hung", addr));
        break;
      end
    end
    rdata = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("APB access to %h ended with pslverr %b", addr, pslverr));
    if (!write && $isunknown(prdata))
      fail($sformatf("APB read of %h returned %h", addr, prdata));
    @(posedge pclk);
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    apb(1'b1, addr, data, unused);
  endtask

  // Read a counter and compare it with its expected value. A count that
  // passed the top and reads below its loaded value has wrapped.
  task automatic expect_count(input bit conflict, input bit [31:0] expected, input longint past_top,
                              input string what);
    bit [31:0] value;
    string     name;
    name = counter_name(conflict);
    apb(1'b0, conflict ? REG_CONFLICT_COUNT : REG_STALL_COUNT, '0, value);
    if (value === expected) begin
      $display("counters: %s reads 0x%08h %s", name, value, what);
    end else if (expected == FULL && past_top > 0 && value < loaded[conflict]) begin
      fail($sformatf("%s wrapped: it reads 0x%08h after passing 0xFFFFFFFF by at least %0d counts %s, expected 0xFFFFFFFF",
                     name, value, past_top, what));
    end else begin
      fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", name, value, what, expected));
    end
  endtask

  // Write a counter's register directly, in simulation only, so that the
  // test need not count 2^32 events to reach the top. The state is written
  // in the polarity that the register held after reset, when the count was 0.
  task automatic load_count(input bit conflict, input bit [31:0] value);
    @(posedge clk);
    #0.2;
    store_count(conflict, value ^ zero_state[conflict]);
    loaded[conflict] = value;
    if (conflict == STALL) begin
      if (cycle - last_stall < 8 && last_stall > 0)
        fail("bench: STALL_COUNT loaded within 8 cycles of a stall");
      stalls_at_load = stalls;
    end
    #0.1;
    if ((stored_count(conflict) ^ zero_state[conflict]) !== value)
      fail($sformatf("%s did not take the loaded value", counter_name(conflict)));
    $display("counters: %s loaded with 0x%08h, %0d below the top, by writing its register directly in the simulation",
             counter_name(conflict), value, FULL - value);
  endtask

  // Stall count that the model gives from the last load
  function automatic bit [31:0] stall_expected();
    return 32'(counter_value(longint'(loaded[STALL]) + (stalls - stalls_at_load)));
  endfunction

  function automatic longint stall_past_top();
    return longint'(loaded[STALL]) + (stalls - stalls_at_load) - longint'(FULL);
  endfunction

  // Stream helpers
  function automatic void push_frame(bit [15:0] scan);
    in_beat_t beat;
    for (int k = 0; k < FRAME_BEATS; k++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.sof  = (k == 0);
      beat.scan = (k == 0) ? scan : 16'($urandom);
      beat.last = (k % ROW_BEATS) == ROW_BEATS - 1;
      in_queue.push_back(beat);
    end
  endfunction

  task automatic wait_output(input longint beats);
    while (beats_out < beats)
      @(posedge clk);
    repeat (100) @(posedge clk);
  endtask

  // Wait until the input has taken no beat for a while although beats are queued
  task automatic wait_input_full();
    longint seen;
    int     still;
    seen = beats_in;
    still = 0;
    while (still < 300) begin
      @(posedge clk);
      if (beats_in != seen) begin
        seen = beats_in;
        still = 0;
      end else begin
        still++;
      end
    end
    if (in_queue.size() == 0)
      fail("bench: the input took a whole frame with the output stopped");
  endtask

  // Stall the input for at least hold cycles with the output stopped, then
  // let the output run until the stalled beat moves, and stop it again
  task automatic stall_episode(input int hold);
    longint start;
    start = stalls;
    pushy = 1'b1;
    while (stalls - start < hold)
      @(posedge clk);
    out_ready = 1'b1;
    pushy = 1'b0;
    while (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
      @(posedge clk);
    out_ready = 1'b0;
    repeat (50) @(posedge clk);
    $display("counters: %0d stall cycles at the ports", stalls - start);
  endtask

  // Node table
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
      apb_write(REG_NODE_WRITE, 32'd0);
    end
  endtask

  initial begin
    dsr_map_t  map_spread;
    dsr_map_t  map_plain;
    bit [15:0] scan_spread;
    bit [15:0] scan_plain;
    bit [31:0] value;
    longint    per_frame;
    longint    first_half;
    longint    frame_start;
    longint    episode_start;

    errors = 0;
    cycle = 0;
    stalls = 0;
    last_stall = 0;
    beats_in = 0;
    beats_out = 0;
    pushy = 1'b0;
    out_ready = 1'b1;
    stalls_at_load = 0;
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
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("counters: design %s", COUNTER_PLACE);

    // Release both resets after their minimum length
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    apb(1'b0, REG_ID, '0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    apb(1'b0, REG_PARAM, '0, value);
    lanes = value[7:0];
    $display("counters: %0d lanes", lanes);
    expect_count(STALL, 0, 0, "after reset");
    expect_count(CONFLICT, 0, 0, "after reset");

    // Note the stored state of a zero count
    zero_state[STALL] = stored_count(STALL);
    zero_state[CONFLICT] = stored_count(CONFLICT);
    if ($isunknown(zero_state[STALL]) || $isunknown(zero_state[CONFLICT]))
      fail($sformatf("counter state unknown after reset: stall %b, conflict %b",
                     zero_state[STALL], zero_state[CONFLICT]));
    $display("counters: stored state of a zero count: stall %h, conflict %h",
             zero_state[STALL], zero_state[CONFLICT]);

    // Maps. The spread map reads only rows 254 and 255, so its reads start
    // after the frame's last row write and its conflicts follow from the
    // map alone.
    map_spread = '{a00: 522977, a01: 48497, a10: 0, a11: 0, b0: 307, b1: 254 * 1024 + 256};
    map_plain = map_affine(0.0, 1.0, 1.0, 0.0, 0.0);
    scan_spread = {8'(16 * 4 + 12), 8'(16 * 4 + 3)};
    scan_plain = {8'(16 * 9 + 0), 8'(16 * 9 + 0)};
    load_map(scan_spread, map_spread);
    load_map(scan_plain, map_plain);
    apb_write(REG_CTRL, 32'd1);
    repeat (12) @(posedge clk);

    per_frame = frame_conflict_cycles(map_spread, lanes, FRAME_SIZE);
    first_half = 0;
    for (int v = 0; v < FRAME_SIZE / 2; v++)
      for (int u0 = 0; u0 < FRAME_SIZE; u0 += lanes)
        first_half += group_conflict_cycles(map_spread, lanes, u0, v, FRAME_SIZE);
    $display("counters: a spread frame makes %0d conflict cycles, %0d in its first 128 rows",
             per_frame, first_half);
    if (first_half < 6)
      fail("bench: the spread frame has too few conflicts to pass the top");

    // Count conflicts exactly up to 5 below the top
    $display("counters: conflicts of one frame up to 5 below the top");
    load_count(CONFLICT, FULL - 5 - 32'(per_frame));
    push_frame(scan_spread);
    wait_output(FRAME_BEATS);
    expect_count(CONFLICT, 32'(counter_value(longint'(loaded[CONFLICT]) + per_frame)), 0,
                 $sformatf("after %0d conflicts", per_frame));
    expect_count(STALL, 0, 0, "with no stall");

    // Pass the top with the next frame, and read in the middle and at the end
    $display("counters: conflicts past the top");
    frame_start = beats_out;
    push_frame(scan_spread);
    wait_output(frame_start + FRAME_BEATS / 2);
    expect_count(CONFLICT, FULL, first_half - 5, "halfway through the next frame");
    wait_output(frame_start + FRAME_BEATS);
    expect_count(CONFLICT, FULL, per_frame - 5, "at the end of the next frame");

    // Fill the input with the output stopped, without a stall
    $display("counters: stalls with the output stopped");
    out_ready = 1'b0;
    frame_start = beats_out;
    push_frame(scan_plain);
    wait_input_full();
    expect_count(STALL, 0, 0, "with the input full and no beat offered");

    // Count stalls exactly below the top
    load_count(STALL, FULL - 1000);
    stall_episode(40);
    if (stall_past_top() >= 0)
      fail("bench: the stall lasted too long to end below the top");
    expect_count(STALL, stall_expected(), 0, $sformatf("after %0d stalls", stalls - stalls_at_load));

    // Pass the top, then stall again and read during the stall and after it
    load_count(STALL, FULL - 3);
    stall_episode(40);
    expect_count(STALL, FULL, stall_past_top(), "after a stall past the top");
    episode_start = stalls;
    fork
      stall_episode(200);
      begin
        while (stalls - episode_start < 20)
          @(posedge clk);
        expect_count(STALL, FULL, stall_past_top(), "during a later stall");
      end
    join
    expect_count(STALL, FULL, stall_past_top(), "after the later stall");
    expect_count(CONFLICT, FULL, per_frame - 5, "after the stalls");

    // Drain the frame, then reset the clk domain alone
    out_ready = 1'b1;
    wait_output(frame_start + FRAME_BEATS);
    rst_n = 1'b0;
    fork
      repeat (16) @(posedge clk);
      repeat (3) @(posedge pclk);
    join
    #0.1;
    rst_n = 1'b1;
    repeat (12) @(posedge pclk);
    expect_count(STALL, 0, 0, "after rst_n");
    expect_count(CONFLICT, 0, 0, "after rst_n");

    // Count again from zero after the reset
    $display("counters: counting again after rst_n");
    loaded[STALL] = 0;
    loaded[CONFLICT] = 0;
    stalls_at_load = stalls;
    apb_write(REG_CTRL, 32'd1);
    repeat (12) @(posedge clk);
    frame_start = beats_out;
    push_frame(scan_spread);
    wait_output(frame_start + FRAME_BEATS);
    expect_count(CONFLICT, 32'(counter_value(per_frame)), 0, $sformatf("after %0d conflicts", per_frame));
    out_ready = 1'b0;
    frame_start = beats_out;
    push_frame(scan_plain);
    wait_input_full();
    stall_episode(40);
    expect_count(STALL, stall_expected(), 0, $sformatf("after %0d stalls", stalls - stalls_at_load));
    out_ready = 1'b1;
    wait_output(frame_start + FRAME_BEATS);

    $display("counters: %0d clk cycles", cycle);
    if (errors == 0)
      $display("COUNTERS PASS");
    else
      $display("COUNTERS FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
