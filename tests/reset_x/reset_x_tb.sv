// Outputs and clock gates in reset, in four states

`timescale 1ns/1ps

module reset_x_tb;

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

  int           unknowns;
  int           busy;
  int           closed_gates;
  int           gate_edges;
  int           reset_edges;
  bit           main_checking;
  bit           apb_checking;
  string        phase;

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
    forever #0.37035 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.7;
    forever #2.5 pclk = ~pclk;
  end

  // Check every output but the stream data at every edge once a reset has ended
  always @(posedge clk) begin
    if (main_checking && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser[0], scan_out})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("unknown at %0.3f ns (%s): s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser[0] %b scan_out %b",
                 $realtime, phase, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser[0], scan_out);
    end
  end

  always @(posedge pclk) begin
    if (apb_checking && $isunknown({prdata, pready, pslverr})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("unknown at %0.3f ns (%s): prdata %h pready %b pslverr %b", $realtime, phase, prdata, pready, pslverr);
    end
  end

  // Hold both stream handshakes low from the third clk edge of rst_n
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges > 3 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        busy++;
        if (busy <= 10)
          $display("not idle in reset at %0.3f ns (%s): s_axis_tready %b m_axis_tvalid %b",
                   $realtime, phase, s_axis_tready, m_axis_tvalid);
      end
    end else begin
      reset_edges = 0;
    end
  end

  // Report the stream data, which may stay unknown until the first beat
  task automatic show_data();
    int bits;
    bits = 0;
    for (int k = 0; k < 128; k++)
      bits += $isunknown(m_axis_tdata[k]);
    for (int k = 1; k < 17; k++)
      bits += $isunknown(m_axis_tuser[k]);
    $display("reset_x: %s, %0d of 144 bits of m_axis_tdata and m_axis_tuser[16:1] unknown, m_axis_tvalid %b",
             phase, bits, m_axis_tvalid);
  endtask

  task automatic apb(input bit write, input bit [11:0] addr, input bit [31:0] data);
    int waits;
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 32);
    @(posedge pclk);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Input beats with no SOF, which the port drops
  task automatic beats(input int count);
    for (int k = 0; k < count; k++) begin
      @(posedge clk);
      #0.1;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {4{32'h5A5A_0F0F}};
      s_axis_tuser = 17'd0;
      s_axis_tlast = (k % 32) == 31;
    end
    @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic settle(input string name);
    phase = name;
    main_checking = 1'b1;
    apb_checking = 1'b1;
    repeat (200) @(posedge clk);
    show_data();
  endtask

  initial begin
    unknowns = 0;
    busy = 0;
    closed_gates = 0;
    gate_edges = 0;
    reset_edges = 0;
    main_checking = 1'b0;
    apb_checking = 1'b0;
    phase = "power-up";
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

    // Release both resets after their minimum length
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("both resets released at %0.3f ns", $realtime);
    settle("after both resets");

    // Traffic that needs no node table
    phase = "register and stream traffic";
    apb(1'b0, 12'h000, 0);
    apb(1'b1, 12'h008, 1);
    apb(1'b0, 12'h00C, 0);
    apb(1'b0, 12'h028, 0);
    apb(1'b1, 12'h00C, 32'h3F);
    beats(40);
    settle("after traffic");

    // Each reset alone, with the other domain's outputs still checked
    phase = "during rst_n";
    rst_n = 1'b0;
    main_checking = 1'b0;
    fork
      repeat (16) @(posedge clk);
      repeat (3) @(posedge pclk);
    join
    #0.1;
    rst_n = 1'b1;
    settle("after rst_n");
    phase = "during presetn";
    presetn = 1'b0;
    apb_checking = 1'b0;
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    #0.1;
    presetn = 1'b1;
    settle("after presetn");

    $display("reset_x: %0d clock gate edges checked in reset, %0d closed", gate_edges, closed_gates);
    if (unknowns == 0 && busy == 0 && closed_gates == 0 && gate_edges > 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d edges with an unknown output, %0d with a stream handshake high in reset, %0d with a clock gate closed in reset",
               unknowns, busy, closed_gates);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
