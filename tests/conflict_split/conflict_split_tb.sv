// Conflict count over split groups

`timescale 1ns/1ps

module conflict_split_tb #(parameter int LANES = 9);

  import dsr_model_pkg::*;

  localparam real CLK_PERIOD = 0.7407;
  localparam real PCLK_PERIOD = 5.0;
  localparam int  APB_WAIT_LIMIT = 200;
  localparam int  CYCLE_LIMIT = 150000;
  localparam int  SHOWN = 10;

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

  descan_resampler #(.LANES(LANES)) dut (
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

  longint     cycle = 0;
  int         errors = 0;
  bit [63:0]  rng = 64'h2545_F491_4F6C_DD1D;
  int         out_beats = 0;
  bit [127:0] out_data [FRAME_BEATS];
  bit [16:0]  out_user [FRAME_BEATS];

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN)
      $display("CONFLICT SPLIT ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic bit [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  // Split a group that would complete two output beats. A group's waiting
  // pixels are its first column modulo 8, since rows are whole beats. The
  // first part ends one pixel short of the second beat's end, the rest
  // follows as a group of its own, and the next group starts where it would
  // have. Returns the parts' first columns and pixel counts.
  function automatic int group_parts(int lanes, int u0, output int first [2], output int width [2]);
    int valid;
    int waiting;
    valid = (FRAME_SIZE - u0 < lanes) ? FRAME_SIZE - u0 : lanes;
    waiting = u0 % 8;
    first[0] = u0;
    width[0] = valid;
    if (lanes <= 8 || waiting + valid < 16)
      return 1;
    width[0] = 15 - waiting;
    first[1] = u0 + width[0];
    width[1] = valid - width[0];
    return 2;
  endfunction

  // Predict the count over the split groups with the model's own group count
  function automatic longint split_conflict_cycles(dsr_map_t map, int lanes);
    longint total;
    int     parts;
    int     first [2];
    int     width [2];
    int     groups;
    total = 0;
    for (int v = 0; v < FRAME_SIZE; v++) begin
      groups = 0;
      for (int u0 = 0; u0 < FRAME_SIZE; u0 += lanes) begin
        parts = group_parts(lanes, u0, first, width);
        for (int p = 0; p < parts; p++)
          total += group_conflict_cycles(map, width[p], first[p], v, FRAME_SIZE);
        if (parts == 2 && width[1] != 1)
          fail($sformatf("split at column %0d leaves a rest of %0d pixels, the specification gives one",
                         u0, width[1]));
        groups += parts;
      end
      if (lanes > 8 && groups != 32)
        fail($sformatf("%0d groups in row %0d, the specification gives 32", groups, v));
    end
    return total;
  endfunction

  // APB master, one access at a time
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waits;
    @(posedge pclk);
    paddr <= addr;
    pwrite <= write;
    pwdata <= wdata;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    rdata = prdata;
    if (pready !== 1'b1)
      fail($sformatf("APB access to %h not done in %0d pclk cycles", addr, APB_WAIT_LIMIT));
    else if (pslverr !== 1'b0)
      fail($sformatf("APB access to %h ended with pslverr", addr));
    psel <= 1'b0;
    penable <= 1'b0;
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

  // Send one frame of random pixels at full rate
  task automatic send_frame(input bit [15:0] scan, input dsr_frame frame);
    bit [127:0] data;
    for (int k = 0; k < FRAME_BEATS; k++) begin
      data = {random32(), random32(), random32(), random32()};
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= data;
      s_axis_tuser <= {(k == 0) ? scan : 16'(random32()), k == 0};
      s_axis_tlast <= (k % ROW_BEATS) == ROW_BEATS - 1;
      frame.place_beat(data);
      do
        @(posedge clk);
      while (s_axis_tready !== 1'b1);
    end
    s_axis_tvalid <= 1'b0;
  endtask

  // Compare every output beat with the model, read after the whole input
  function automatic void check_pixels(string name, dsr_frame frame, dsr_map_t map, bit [15:0] scan);
    bit [127:0] expected;
    bit         pending;
    int         wrong;
    wrong = 0;
    for (int index = 0; index < FRAME_BEATS; index++) begin
      pending = 0;
      expected = frame.out_data(map, index, FRAME_SIZE, 1'b1, pending);
      if (out_data[index] !== expected || out_user[index] !== {scan, index == 0}) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("frame %s beat %0d: data %h user %h, expected %h user %h", name, index,
                         out_data[index], out_user[index], expected, {scan, index == 0}));
      end
    end
    if (wrong > 0)
      fail($sformatf("frame %s: %0d of %0d beats wrong", name, wrong, FRAME_BEATS));
  endfunction

  // Run one frame and compare the count's rise with the predictions
  task automatic run_frame(input string name, input bit [15:0] scan, input dsr_map_t map);
    dsr_frame  frame;
    bit [31:0] count_before;
    bit [31:0] count_after;
    longint    measured;
    longint    split;
    longint    whole;
    longint    expected;
    longint    start;

    split = split_conflict_cycles(map, LANES);
    whole = frame_conflict_cycles(map, LANES, FRAME_SIZE);
    expected = (LANES > 8) ? split : whole;
    if (LANES <= 8 && split != whole)
      fail($sformatf("frame %s: split groups give %0d at %0d lanes, whole groups %0d", name, split,
                     LANES, whole));

    apb_read(REG_CONFLICT_COUNT, count_before);
    $display("CONFLICT SPLIT: lanes %0d, frame %s (%s) running", LANES, name, map_text(map));
    frame = new(0, scan);
    out_beats = 0;
    start = cycle;
    send_frame(scan, frame);
    while (out_beats < FRAME_BEATS)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    if (out_beats != FRAME_BEATS)
      fail($sformatf("frame %s: %0d output beats, expected %0d", name, out_beats, FRAME_BEATS));
    apb_read(REG_CONFLICT_COUNT, count_after);
    check_pixels(name, frame, map, scan);

    measured = longint'(count_after - count_before);
    $display("CONFLICT SPLIT: lanes %0d, frame %s: CONFLICT_COUNT rose by %0d in %0d cycles; predicted %0d over split groups, %0d over whole groups",
             LANES, name, measured, cycle - start, split, whole);
    if (measured != expected) begin
      errors++;
      $display("CONFLICT SPLIT MISS: lanes %0d, frame %s: CONFLICT_COUNT rose by %0d, expected %0d over %s groups",
               LANES, name, measured, expected, (LANES > 8) ? "split" : "whole");
    end
  endtask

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

  // Output always ready, every beat kept
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (out_beats < FRAME_BEATS) begin
        out_data[out_beats] = m_axis_tdata;
        out_user[out_beats] = m_axis_tuser;
      end
      out_beats++;
    end
    if (cycle == CYCLE_LIMIT) begin
      fail($sformatf("no verdict after %0d cycles, %0d output beats of the frame", cycle, out_beats));
      $display("CONFLICT SPLIT FAIL: %0d errors", errors);
      $finish;
    end
  end

  initial begin
    bit [31:0] value;
    dsr_map_t  map_bench;
    dsr_map_t  map_shifted;
    bit [15:0] scan_bench;
    bit [15:0] scan_shifted;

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

    // Hold both resets for their minimum length
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // Check the lane count and an idle counter
    apb_read(REG_PARAM, value);
    if (value[7:0] != LANES)
      fail($sformatf("PARAM gives %0d lanes, the testbench set %0d", value[7:0], LANES));
    apb_read(REG_CONFLICT_COUNT, value);
    if (value != 0)
      fail($sformatf("CONFLICT_COUNT %0d before any frame", value));

    // Load the bench's conflict frame and the same frame 231 pixels left.
    // Lanes 3.99 pixels apart put lanes 0 and 4 on one bank at different
    // entries, and the frame reads only rows 254 and 255, so no row write
    // meets its reads.
    map_bench = '{a00: 522977, a01: 48497, a10: 0, a11: 0, b0: 307, b1: 254 * 1024 + 256};
    map_shifted = map_bench;
    map_shifted.b0 = -236544;
    scan_bench = {8'(16 * 4 + 12), 8'(16 * 4 + 3)};
    scan_shifted = {8'(16 * 9 + 5), 8'(16 * 11 + 7)};
    load_map(scan_bench, map_bench);
    load_map(scan_shifted, map_shifted);
    apb_write(REG_CTRL, 32'd1);
    repeat (12) @(posedge clk);

    run_frame("bench", scan_bench, map_bench);
    run_frame("shifted", scan_shifted, map_shifted);

    if (errors == 0)
      $display("CONFLICT SPLIT PASS");
    else
      $display("CONFLICT SPLIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
