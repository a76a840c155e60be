// SRAM macro clocks in every mode

`timescale 1ns/1ps

module macro_clocks_modes_tb;

  localparam real FUNC_PERIOD = 0.7407;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 5.0;
  localparam bit [11:0] REG_CTRL = 12'h008;
  localparam bit [11:0] REG_NODE_ADDR = 12'h010;
  localparam bit [11:0] REG_NODE_DATA0 = 12'h014;
  localparam bit [11:0] REG_NODE_WRITE = 12'h024;
  localparam longint CYCLE_LIMIT = 400000;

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

  real          clk_half;
  longint       cycle;
  int           beats_sent;
  int           frames_out;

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

  // Clocks
  initial begin
    clk = 1'b0;
    clk_half = FUNC_PERIOD / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle >= CYCLE_LIMIT) begin
      $display("MODES FAIL: no end after %0d cycles", cycle);
      $finish;
    end
  end

  // Count output frames, with the output always ready
  always @(posedge clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tuser[0] === 1'b1)
      frames_out++;

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // APB write, with inputs moved 1 ns after a pclk edge
  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    int waits;
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 64) begin
        $display("MODES FAIL: APB write of %h not ready after 64 pclk cycles", addr);
        $finish;
      end
    end while (pready !== 1'b1);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Load a node whose map is the identity, offset by the given number of rows
  task automatic load_node(input bit [7:0] index, input int rows);
    bit [119:0] node;
    node = '0;
    node[19:0] = 20'h20000;
    node[79:60] = 20'h20000;
    node[119:100] = 20'(rows * 1024);
    apb_write(REG_NODE_ADDR, 32'(index));
    for (int k = 0; k < 4; k++)
      apb_write(REG_NODE_DATA0 + 12'(4 * k), 32'(node >> (32 * k)));
    apb_write(REG_NODE_WRITE, 32'd1);
  endtask

  // Send one frame of a pattern at scan index 0, one beat a cycle where the port is ready
  task automatic send_frame();
    for (int beat = 0; beat < 8192; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {4{$urandom()}};
      s_axis_tuser = {16'd0, beat == 0};
      s_axis_tlast = (beat % 32 == 31);
      do begin
        @(posedge clk);
      end while (s_axis_tready !== 1'b1);
      @(negedge clk);
      beats_sent++;
    end
    s_axis_tvalid = 1'b0;
  endtask

  // Assert rst_n alone for the given number of clk cycles
  task automatic pulse_reset(input int count);
    rst_n = 1'b0;
    cycles(count);
    rst_n = 1'b1;
  endtask

  // Assert both resets for at least their minimum lengths, and shift in the first cycles
  task automatic reset_both(input int shift_cycles);
    rst_n = 1'b0;
    presetn = 1'b0;
    if (shift_cycles > 0)
      shift(shift_cycles);
    fork
      cycles(40);
      repeat (6) @(posedge pclk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    cycles(8);
  endtask

  // Shift for a number of cycles at the shift clock, with random scan inputs
  task automatic shift(input int count);
    scan_en = 1'b1;
    repeat (count) begin
      scan_in = 16'($urandom());
      @(negedge clk);
    end
    scan_en = 1'b0;
  endtask

  initial begin
    // Drive every input before the first edge
    cycle = 0;
    beats_sent = 0;
    frames_out = 0;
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
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Reset both domains in the functional mode
    $display("modes: functional reset");
    cycles(24);
    presetn = 1'b1;
    rst_n = 1'b1;
    cycles(8);

    // Write the four nodes around scan index 0, enable, and send a frame
    $display("modes: functional node writes and one frame");
    load_node(8'd0, 2);
    load_node(8'd1, 2);
    load_node(8'd16, 2);
    load_node(8'd17, 2);
    apb_write(REG_CTRL, 32'd1);
    send_frame();
    cycles(2000);

    // Reset with the synchronizers bypassed, the clk domain alone and then both domains with
    // the gates opened by scan_en. A shift also fills the pclk domain's chain, so both resets
    // follow it. The shift may also have written the macros, so the nodes and the enable are
    // written again.
    $display("modes: test_mode reset");
    test_mode = 1'b1;
    cycles(4);
    pulse_reset(40);
    cycles(8);
    reset_both(6);

    // Capture: test_mode with the gates following their enables, under traffic
    $display("modes: capture cycles under traffic");
    load_node(8'd0, 1);
    load_node(8'd1, 1);
    load_node(8'd16, 1);
    load_node(8'd17, 1);
    apb_write(REG_CTRL, 32'd1);
    send_frame();
    cycles(2000);

    // Shift at 100 MHz, with one or two capture cycles between the loads. The design's own
    // assertions hold in the functional mode only, so they stay off until the reset after it.
    $display("modes: shift at 100 MHz with capture cycles");
    $assertoff(0, dut);
    cycles(2);
    clk_half = SHIFT_PERIOD / 2.0;
    cycles(2);
    for (int load = 0; load < 8; load++) begin
      shift(64);
      cycles(1 + load % 2);
    end

    // Reset from the shifted state, then return to the functional mode
    $display("modes: test_mode reset after the shift");
    reset_both(0);
    clk_half = FUNC_PERIOD / 2.0;
    test_mode = 1'b0;
    cycles(8);
    $asserton(0, dut);

    $display("modes: %0d beats sent, %0d frames out, %0d clk cycles", beats_sent, frames_out, cycle);
    $display("MODES DONE");
    $finish;
  end

endmodule
