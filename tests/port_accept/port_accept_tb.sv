// Frame acceptance at the input port

`timescale 1ns/100fs

module port_accept_tb #(parameter int LANES = 6);

  import dsr_model_pkg::*;

  real clk_period = 0.703;
  localparam real PCLK_PERIOD = 5.0;
  localparam int  APB_WAIT_LIMIT = 64;
  localparam int  SHOWN = 12;
  localparam int  ENABLE_WINDOW = 8;
  localparam int  NODE_WINDOW = 32;
  localparam int  QUIET_LIMIT = 20000;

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

  // Leave the lane count to the design where a sign-off run reads it with its parameters set
`ifdef PORT_ACCEPT_DESIGN_LANES
  descan_resampler dut (
`else
  descan_resampler #(.LANES(LANES)) dut (
`endif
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

  // One frame offered at the port
  class frame_record;
    string     name;
    bit [15:0] scan;
    longint    offer_edge;
    longint    move_edge;
    realtime   move_time;
    bit        moved;
    bit        accepted;
    dsr_frame  frame;
    dsr_map_t  map;
    int        nodes [4];
    int        out_beats;
    int        wrong_beats;
    bit [15:0] first_pixel;

    function new(string name, bit [15:0] scan);
      this.name = name;
      this.scan = scan;
      offer_edge = -1;
      move_edge = -1;
      moved = 0;
      accepted = 0;
      out_beats = 0;
      wrong_beats = 0;
    endfunction
  endclass

  typedef struct {
    bit [127:0] data;
    bit         sof;
    bit         last;
    int         frame;
  } beat_t;

  // A change of CTRL.ENABLE: an SOF beat before begins sees the old value, one from settled on the new
  typedef struct {
    bit      value;
    realtime begins;
    realtime settled;
    string   what;
  } enable_event_t;

  // Run settings and state
  string         case_name;
  longint        cycle;
  longint        watchdog_limit;
  int            errors;
  int            test_faults;
  bit            finishing;
  bit [63:0]     rng;

  // Input
  beat_t           in_queue [$];
  beat_t           in_beat;
  bit              in_moved;
  dsr_stream_model port_model;
  frame_record     sent [$];
  frame_record     accepted [$];
  enable_event_t   enable_events [$];
  bit              ctrl_value;

  // Node table as written
  bit [119:0]    node_image [256];
  bit            node_known [256];

  // Output
  int            out_frame;
  int            out_index;
  int            extra_beats;
  longint        last_out_cycle;
  bit            out_held;
  bit [145:0]    out_held_beat;
  string         out_order;

  // Reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN)
      $display("PORT ACCEPT ERROR at cycle %0d: %s", cycle, text);
    else if (errors == SHOWN + 1)
      $display("PORT ACCEPT ERROR: further errors are counted, not shown");
  endfunction

  // A stimulus event inside a window where the order is free proves nothing
  function automatic void test_fault(string text);
    test_faults++;
    fail({"testbench: ", text});
  endfunction

  function automatic void note(string text);
    $display("port_accept: %s", text);
  endfunction

  function automatic bit [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic frame_record find_sent(string name);
    foreach (sent[k])
      if (sent[k].name == name)
        return sent[k];
    return null;
  endfunction

  function automatic string name_of_scan(bit [15:0] scan);
    foreach (sent[k])
      if (sent[k].scan == scan)
        return sent[k].name;
    return $sformatf("scan %h", scan);
  endfunction

  // Clocks
  initial begin
    // Take the clk period that a sign-off bench run gives
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.703;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(1.3);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // CTRL.ENABLE as an SOF beat moving at time t sees it
  function automatic bit enable_at(realtime t, string frame_name);
    bit value;
    value = 1'b0;
    foreach (enable_events[k]) begin
      if (t >= enable_events[k].settled)
        value = enable_events[k].value;
      else if (t >= enable_events[k].begins)
        test_fault($sformatf("SOF beat of frame %s moved at %0.3f ns, inside the window of %s", frame_name,
                             t, enable_events[k].what));
    end
    return value;
  endfunction

  // Map of a scan index from the node table as written so far
  function automatic dsr_map_t map_of(bit [15:0] scan, output int nodes [4]);
    int       fx;
    int       fy;
    dsr_map_t corner [4];
    scan_nodes(scan, nodes, fx, fy);
    foreach (nodes[p]) begin
      if (!node_known[nodes[p]])
        test_fault($sformatf("node %0d of scan %h was never written", nodes[p], scan));
      corner[p] = node_to_map(node_image[nodes[p]]);
    end
    return map_interp(corner[0], corner[1], corner[2], corner[3], fx, fy);
  endfunction

  // Take one beat that moves at the coming edge
  function automatic void take_input_beat(beat_t beat, longint edge_number, realtime edge_time);
    frame_record record;
    dsr_frame    started;
    bit          enable;
    if (!beat.sof) begin
      void'(port_model.beat(1'b0, beat.last, beat.data, 16'd0, 1'b0));
      return;
    end
    record = sent[beat.frame];
    record.moved = 1;
    record.move_edge = edge_number;
    record.move_time = edge_time;
    enable = enable_at(edge_time, record.name);
    started = port_model.beat(1'b1, beat.last, beat.data, record.scan, enable);
    if (started != null) begin
      record.accepted = 1;
      record.frame = started;
      record.map = map_of(record.scan, record.nodes);
      accepted.push_back(record);
    end
    note($sformatf("frame %s: SOF beat moved at cycle %0d (offered at %0d), CTRL.ENABLE %0d, %s", record.name,
                   edge_number, record.offer_edge, enable, started != null ? "accepted" : "discarded"));
  endfunction

  // Check one output beat against the accepted frame that it belongs to
  function automatic void take_output_beat();
    frame_record record;
    bit [127:0]  expected;
    bit [16:0]   user;
    bit          pending;
    if (m_axis_tuser[0] === 1'b1)
      out_order = {out_order, " ", name_of_scan(m_axis_tuser[16:1])};
    if (out_frame >= accepted.size()) begin
      extra_beats++;
      if (extra_beats == 1)
        fail($sformatf("output beat with user %h (%s) and no accepted frame left", m_axis_tuser,
                       name_of_scan(m_axis_tuser[16:1])));
      return;
    end
    record = accepted[out_frame];
    pending = 0;
    expected = record.frame.out_data(record.map, out_index, record.frame.complete_rows(), record.frame.input_ended,
                                     pending);
    user = {record.scan, out_index == 0};
    if (out_index == 0)
      record.first_pixel = m_axis_tdata[15:0];
    if (pending) begin
      record.wrong_beats++;
      fail($sformatf("frame %s beat %0d left before its source rows had moved", record.name, out_index));
    end else if (m_axis_tdata !== expected || m_axis_tuser !== user ||
                 m_axis_tlast !== ((out_index % ROW_BEATS) == ROW_BEATS - 1)) begin
      record.wrong_beats++;
      if (record.wrong_beats <= 3)
        fail($sformatf("frame %s beat %0d: data %h user %h (%s) last %b, expected %h user %h", record.name,
                       out_index, m_axis_tdata, m_axis_tuser, name_of_scan(m_axis_tuser[16:1]), m_axis_tlast,
                       expected, user));
    end
    record.out_beats++;
    out_index++;
    if (out_index == FRAME_BEATS) begin
      note($sformatf("frame %s out at cycle %0d, %0d of %0d beats wrong", record.name, cycle, record.wrong_beats,
                     FRAME_BEATS));
      out_frame++;
      out_index = 0;
    end
  endfunction

  // Input and output monitors, at the falling edge before the edge that moves a beat
  always @(negedge clk) begin
    in_moved = 0;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      in_moved = 1;
      take_input_beat(in_beat, cycle + 1, $realtime + clk_period / 2.0);
    end
    if (rst_n === 1'b1 && $isunknown({s_axis_tready, m_axis_tvalid}))
      fail("s_axis_tready or m_axis_tvalid is unknown");
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      take_output_beat();
      last_out_cycle = cycle;
    end
    if (out_held && (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== out_held_beat))
      fail("output beat changed or fell before it moved");
    out_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    out_held_beat = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    if (!finishing && cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles, %0d of %0d accepted frames out", cycle, out_frame, accepted.size()));
      finish_run();
    end
  end

  // Present the queued beats, each until it moves
  always @(posedge clk) begin
    cycle++;
    if (s_axis_tvalid !== 1'b1 || in_moved) begin
      if (in_queue.size() > 0) begin
        in_beat = in_queue.pop_front();
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= in_beat.data;
        s_axis_tuser <= {in_beat.sof ? sent[in_beat.frame].scan : 16'(random32()), in_beat.sof};
        s_axis_tlast <= in_beat.last;
        if (in_beat.sof)
          sent[in_beat.frame].offer_edge = cycle + 1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
    in_moved = 0;
  end

  // APB master: inputs change 1 ns after a rising edge, responses are sampled at the falling edge
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output realtime started, output realtime ended);
    int waits;
    bit ready;
    bit error;
    @(posedge pclk);
    #1.0;
    started = $realtime;
    paddr = addr;
    pwrite = write;
    pwdata = wdata;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      ready = (pready === 1'b1);
      error = (pslverr !== 1'b0);
      rdata = prdata;
      @(posedge pclk);
      if (ready || waits >= APB_WAIT_LIMIT)
        break;
      waits++;
    end
    ended = $realtime;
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
    realtime   started;
    realtime   ended;
    apb_access(1'b1, addr, data, ignored, started, ended);
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    realtime started;
    realtime ended;
    apb_access(1'b0, addr, '0, data, started, ended);
  endtask

  // Write CTRL.ENABLE and note the window in which an SOF beat may see either value
  task automatic write_enable(input bit value);
    bit [31:0]     ignored;
    enable_event_t change;
    apb_access(1'b1, REG_CTRL, 32'(value), ignored, change.begins, change.settled);
    ctrl_value = value;
    change.value = value;
    change.settled = change.settled + ENABLE_WINDOW * clk_period;
    change.what = $sformatf("the CTRL write of %0d", value);
    enable_events.push_back(change);
    note($sformatf("CTRL.ENABLE written %0d at cycle %0d", value, cycle));
  endtask

  // Write one node, and check that no moved SOF beat of a frame that reads it lies in its window
  task automatic write_node(input int index, input bit [119:0] node);
    bit [31:0] ignored;
    realtime   started;
    realtime   ended;
    apb_write(REG_NODE_ADDR, 32'(index));
    apb_write(REG_NODE_DATA0, node[31:0]);
    apb_write(REG_NODE_DATA1, node[63:32]);
    apb_write(REG_NODE_DATA2, node[95:64]);
    apb_write(REG_NODE_DATA3, {8'd0, node[119:96]});
    apb_access(1'b1, REG_NODE_WRITE, 32'd1, ignored, started, ended);
    node_image[index] = node;
    node_known[index] = 1;
    foreach (accepted[k])
      for (int p = 0; p < 4; p++)
        if (accepted[k].nodes[p] == index && ended > accepted[k].move_time &&
            ended <= accepted[k].move_time + NODE_WINDOW * clk_period)
          test_fault($sformatf("node %0d written %0.1f cycles after the SOF beat of frame %s moved", index,
                               (ended - accepted[k].move_time) / clk_period, accepted[k].name));
  endtask

  task automatic load_map(input bit [15:0] scan, input dsr_map_t map);
    int nodes [4];
    int fx;
    int fy;
    scan_nodes(scan, nodes, fx, fy);
    foreach (nodes[p])
      write_node(nodes[p], map_to_node(map));
  endtask

  // Split the nodes of a scan index by row. One row takes a11 = 1.0 and the other a negative a11,
  // so that the frame's map passes the range check at this index and fails it with bit 9 (bit 1
  // of fy) inverted. The inversion raises the negative row's weight from weight to weight + 2
  // sixteenths, and its a11 lies halfway between the bounds that the two weights give.
  task automatic load_split_map(input bit [15:0] scan, input dsr_map_t base);
    int       nodes [4];
    int       fx;
    int       fy;
    int       weight;
    int       unused [4];
    dsr_map_t positive;
    dsr_map_t negative;
    scan_nodes(scan, nodes, fx, fy);
    weight = scan[9] ? 16 - fy : fy;
    if (weight < 4 || weight > 14 || nodes[0] == nodes[2])
      test_fault($sformatf("no map of scan %h can turn on its bit 9", scan));
    positive = base;
    positive.a11 = 131072;
    negative = base;
    negative.a11 = -(131072 * ((16 - weight) * (weight + 2) + (14 - weight) * weight)) / (2 * weight * (weight + 2));
    foreach (nodes[p])
      write_node(nodes[p], map_to_node(((p >= 2) != scan[9]) ? negative : positive));
    if (!map_in_range(map_of(scan, unused)) || map_in_range(map_of(scan ^ 16'h0200, unused)))
      test_fault($sformatf("the range check does not turn on bit 9 of scan %h", scan));
  endtask

  // Hold presetn low for its minimum length, which clears CTRL.ENABLE
  task automatic pulse_presetn();
    enable_event_t change;
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    change.begins = $realtime;
    fork
      repeat (4) @(posedge pclk);
      repeat (16) @(posedge clk);
    join
    #1.0;
    presetn = 1'b1;
    ctrl_value = 1'b0;
    change.value = 1'b0;
    change.settled = $realtime + 4 * PCLK_PERIOD + ENABLE_WINDOW * clk_period;
    change.what = "presetn";
    enable_events.push_back(change);
    note($sformatf("presetn held low for 4 pclk cycles, released at cycle %0d", cycle));
  endtask

  // Queue a frame of beats. Pattern step puts 65535 in columns 0 to 37 and 0 beyond.
  function automatic frame_record offer(string name, bit [15:0] scan, int beats, bit step = 0);
    frame_record record;
    beat_t       beat;
    record = new(name, scan);
    sent.push_back(record);
    for (int k = 0; k < beats; k++) begin
      if (step)
        for (int p = 0; p < 8; p++)
          beat.data[16 * p +: 16] = (8 * (k % ROW_BEATS) + p <= 37) ? 16'hFFFF : 16'h0000;
      else
        beat.data = {random32(), random32(), random32(), random32()};
      beat.sof = (k == 0);
      beat.last = (k % ROW_BEATS) == ROW_BEATS - 1;
      beat.frame = sent.size() - 1;
      in_queue.push_back(beat);
    end
    return record;
  endfunction

  task automatic wait_moved(frame_record record);
    while (!record.moved && !finishing)
      @(posedge clk);
  endtask

  task automatic wait_after_move(frame_record record, int cycles);
    wait_moved(record);
    while (cycle < record.move_edge + cycles && !finishing)
      @(posedge clk);
  endtask

  task automatic wait_input_idle();
    while ((in_queue.size() > 0 || s_axis_tvalid === 1'b1) && !finishing)
      @(posedge clk);
  endtask

  // Wait until every accepted frame is out, or the output has been quiet too long
  task automatic wait_output_done();
    last_out_cycle = cycle;
    while (out_frame < accepted.size() && cycle - last_out_cycle < QUIET_LIMIT && !finishing)
      @(posedge clk);
    if (out_frame < accepted.size())
      fail($sformatf("output quiet for %0d cycles with frame %s at beat %0d", QUIET_LIMIT,
                     accepted[out_frame].name, out_index));
  endtask

  // Steps of cases a to d up to C's SOF beat
  task automatic frames_to_c(input bit [15:0] scans [7], input bit c_long, input bit enable_off_before_c,
                             output frame_record c);
    frame_record a;
    frame_record b;
    a = offer("A", scans[0], 2);
    wait_after_move(a, 160);
    b = offer("B", scans[1], 2);
    wait_moved(b);
    if (enable_off_before_c) begin
      wait_after_move(b, 60);
      write_enable(1'b0);
    end
    wait_after_move(b, 190);
    c = offer("C", scans[2], c_long ? 2 * ROW_BEATS : 2, c_long);
    wait_moved(c);
    if (c.move_edge != c.offer_edge)
      fail($sformatf("the SOF beat of C moved at cycle %0d, %0d cycles after it was offered", c.move_edge,
                     c.move_edge - c.offer_edge));
    if (out_frame != 0 || out_index != 0)
      fail("an output beat of A left before the SOF beat of C moved");
  endtask

  // Raise m_axis_tready shortly after a clk edge, so that the monitors and the design see the same edges
  task automatic release_output();
    @(posedge clk);
    #0.1;
    m_axis_tready = 1'b1;
    note($sformatf("m_axis_tready held at 1 from cycle %0d", cycle));
  endtask

  // Release the output, then send G once the input is idle
  task automatic release_and_send_g(input frame_record c, input bit [15:0] scan_g);
    frame_record g;
    wait_after_move(c, 5000);
    release_output();
    wait_input_idle();
    if (!ctrl_value)
      write_enable(1'b1);
    repeat (40) @(posedge clk);
    g = offer("G", scan_g, 2);
    wait_moved(g);
  endtask

  // Cases

  task automatic case_steps(input string name);
    bit [15:0]   scans [7];
    dsr_map_t    outside;
    dsr_map_t    old_map;
    dsr_map_t    new_map;
    dsr_map_t    rejected;
    frame_record first;
    frame_record next;
    frame_record c;
    frame_record late [5];
    frame_record queued [4];
    bit [15:0]   queued_scans [4];
    string       moves;
    int          moved;
    int          after_b;

    // Scan indices a, b, c and g, and three more for case e, each on nodes of its own
    scans[0] = {8'(16 * 2 + 5), 8'(16 * 1 + 3)};
    scans[1] = {8'(16 * 2 + 9), 8'(16 * 4 + 7)};
    scans[2] = {8'(16 * 2 + 2), 8'(16 * 7 + 11)};
    scans[3] = {8'(16 * 2 + 12), 8'(16 * 10 + 6)};
    scans[4] = {8'(16 * 6 + 4), 8'(16 * 1 + 8)};
    scans[5] = {8'(16 * 6 + 10), 8'(16 * 4 + 1)};
    scans[6] = {8'(16 * 6 + 7), 8'(16 * 7 + 14)};

    // Scan indices of case f: B inverts every bit of A, and D every bit of C but bit 9, which is 0
    // in both, because the maps of C and D wait in the interpolator's second request place
    queued_scans[0] = 16'h2C3B;
    queued_scans[1] = 16'hD3C4;
    queued_scans[2] = 16'h5569;
    queued_scans[3] = 16'hA896;

    // The admitted map reads only rows above the frame, so that a frame that stays open still comes out
    outside = '{a00: 131072, a01: 0, a10: 0, a11: 131072, b0: 0, b1: to_s9_10(-300.0)};
    old_map = '{a00: 131072, a01: 0, a10: 0, a11: 0, b0: 0, b1: to_s9_10(0.5)};
    new_map = old_map;
    new_map.b0 = to_s9_10(37.25);
    rejected = outside;
    rejected.a11 = -131072;

    if (name == "f") begin
      note($sformatf("loading the nodes of A to D by row, %s with a11 1.0 or negative", map_text(outside)));
      foreach (queued_scans[k])
        load_split_map(queued_scans[k], outside);
    end else begin
      note($sformatf("loading the nodes of a, b, c and g, %s", map_text(outside)));
      load_map(scans[0], outside);
      load_map(scans[1], outside);
      load_map(scans[2], (name == "d") ? old_map : outside);
      load_map(scans[3], outside);
    end
    if (name == "e") begin
      load_map(scans[4], outside);
      load_map(scans[5], outside);
      load_map(scans[6], outside);
    end
    write_enable(1'b1);
    repeat (40) @(posedge clk);

    case (name)
      "a": begin
        frames_to_c(scans, 0, 0, c);
        wait_after_move(c, 300);
        write_enable(1'b0);
        release_and_send_g(c, scans[3]);
      end
      "b": begin
        frames_to_c(scans, 0, 1, c);
        wait_after_move(c, 300);
        write_enable(1'b1);
        release_and_send_g(c, scans[3]);
      end
      "c": begin
        frames_to_c(scans, 0, 0, c);
        wait_after_move(c, 300);
        pulse_presetn();
        release_and_send_g(c, scans[3]);
      end
      "d": begin
        frames_to_c(scans, 1, 0, c);
        wait_after_move(c, 400);
        note($sformatf("rewriting the nodes of c, %s", map_text(new_map)));
        load_map(scans[2], new_map);
        note($sformatf("nodes of c rewritten by cycle %0d", cycle));
        release_and_send_g(c, scans[3]);
      end
      "e": begin
        first = offer("A", scans[0], 1);
        wait_after_move(first, 160);
        next = offer("B", scans[1], 1);
        wait_after_move(next, 190);
        after_b = 0;
        late[0] = offer("C", scans[2], 1);
        late[1] = offer("D", scans[4], 1);
        late[2] = offer("E", scans[5], 1);
        late[3] = offer("F", scans[6], 1);
        late[4] = offer("G", scans[3], 1);
        repeat (2000) @(posedge clk);
        foreach (late[k])
          if (late[k].moved)
            after_b++;
        note($sformatf("%0d SOF beats moved after B's with the output stalled, s_axis_tready %b", after_b,
                       s_axis_tready));
        if (out_frame != 0 || out_index != 0)
          fail("an output beat left while m_axis_tready was 0");
        if (after_b > 2)
          fail($sformatf("%0d SOF beats moved after the next frame's with the output stalled, at most 2 may",
                         after_b));

        // The maps of C and D were kept as their SOF beats moved, so nodes rewritten now must not reach them
        note($sformatf("rewriting the nodes of C and D, %s, which the range check rejects", map_text(rejected)));
        load_map(scans[2], rejected);
        load_map(scans[4], rejected);
        release_output();
        wait_input_idle();
      end
      "f": begin
        // Offer four one-beat frames back to back from an idle block. The port takes three SOF
        // beats in three cycles, so C's map request waits behind B's while A's map is computed,
        // and D's SOF beat moves once A's map has been taken, while B's is computed.
        foreach (queued[k])
          queued[k] = offer($sformatf("%c", 8'd65 + 8'(k)), queued_scans[k], 1);
        repeat (2000) @(posedge clk);
        moved = 0;
        moves = "";
        foreach (queued[k])
          if (queued[k].moved) begin
            moved++;
            moves = {moves, $sformatf(" %0d", queued[k].move_edge - queued[0].move_edge)};
          end
        note($sformatf("%0d SOF beats moved with the output stalled, at cycles%s from A's, s_axis_tready %b",
                       moved, moves, s_axis_tready));
        if (out_frame != 0 || out_index != 0)
          fail("an output beat left while m_axis_tready was 0");
        release_output();
        wait_input_idle();
      end
      default:
        fail($sformatf("unknown case %s", name));
    endcase
  endtask

  // Order of accepted frames that each case requires
  function automatic string required_order(string name);
    case (name)
      "a", "c", "d": return " A B C G";
      "b":           return " A B G";
      "e":           return " A B C D E F G";
      "f":           return " A B C D";
      default:       return "";
    endcase
  endfunction

  task automatic finish_run();
    string accepted_order;
    if (finishing)
      return;
    finishing = 1;
    accepted_order = "";
    foreach (accepted[k])
      accepted_order = {accepted_order, " ", accepted[k].name};
    note($sformatf("case %s, %0d lanes: accepted%s, frames out%s, %0d cycles", case_name, LANES,
                   accepted_order, out_order == "" ? " none" : out_order, cycle));
    if (accepted_order != required_order(case_name))
      fail($sformatf("accepted%s, the case requires%s", accepted_order, required_order(case_name)));
    if (out_order != accepted_order)
      fail($sformatf("frames out%s, accepted%s", out_order == "" ? " none" : out_order, accepted_order));
    foreach (accepted[k])
      if (accepted[k].out_beats != FRAME_BEATS || accepted[k].wrong_beats != 0)
        fail($sformatf("frame %s: %0d beats out, %0d wrong", accepted[k].name, accepted[k].out_beats,
                       accepted[k].wrong_beats));
    if (extra_beats > 0)
      fail($sformatf("%0d output beats beyond the accepted frames", extra_beats));
    if (errors == 0) begin
      $display("PORT ACCEPT PASS");
      $display("BENCH PASS");
    end else begin
      $display("PORT ACCEPT FAIL: %0d errors, %0d of them testbench faults", errors, test_faults);
      $display("BENCH FAIL");
      $error("port acceptance test failed");
    end
    $finish;
  endtask

  initial begin
    bit [31:0]   value;
    frame_record c;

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
    test_faults = 0;
    out_frame = 0;
    out_index = 0;
    extra_beats = 0;
    out_order = "";
    in_moved = 0;
    ctrl_value = 0;
    rng = 64'h3C6E_F372_FE94_F82B;
    port_model = new();
    if (!$value$plusargs("case=%s", case_name))
      case_name = "a";
    watchdog_limit = 12000 + 8 * (65536 / LANES + 3000);
    note($sformatf("case %s, %0d lanes, clk %0.3f ns, pclk %0.1f ns", case_name, LANES, clk_period, PCLK_PERIOD));

    // Hold both resets for their minimum length
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    apb_read(REG_PARAM, value);
    if (value[7:0] != LANES)
      fail($sformatf("PARAM gives %0d lanes, the testbench set %0d", value[7:0], LANES));

    case_steps(case_name);
    wait_output_done();
    repeat (500) @(posedge clk);

    // No accepted frame of case e may have taken the rejected map, nor one of case f a map
    // interpolated at another scan index
    if (case_name == "e" || case_name == "f") begin
      apb_read(REG_STATUS, value);
      note($sformatf("STATUS %h after every frame", value));
      if (value[MAP_REJECTED])
        fail((case_name == "e") ? "STATUS.MAP_REJECTED set: a map was read from nodes written after its SOF beat moved"
                                : "STATUS.MAP_REJECTED set: a map was interpolated at another scan index");
    end

    // Report C's first pixel against both maps in case d
    if (case_name == "d") begin
      c = find_sent("C");
      if (c != null && c.accepted)
        note($sformatf("frame C pixel (0, 0) is %0d; the map at its SOF gives 65535, the rewritten one 49151",
                       c.first_pixel));
    end
    finish_run();
  end

endmodule
