// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  parameter bit [15:0] PCLK_CHAINS = 16'h8000;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam int MARGIN = 16;
  localparam int MIN_COMPARED = 64;

  // Lengths and inversions traced from the netlist
  `include "chains.svh"

  localparam int SHIFTS_MAX = LONGEST_CHAIN + PATTERN_BITS + MARGIN + 1;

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

  logic [15:0]  clk_scan_in;
  logic [15:0]  pclk_scan_in;
  bit           pattern [CHAINS][PATTERN_BITS];
  logic         observed [CHAINS][SHIFTS_MAX];
  int           recorded [CHAINS];
  int           failed_chains;
  bit           clk_done;
  bit           pclk_done;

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

  assign scan_in = (clk_scan_in & ~PCLK_CHAINS) | (pclk_scan_in & PCLK_CHAINS);

  // Shift clk at 100 MHz. pclk runs at 13 ns, so that a flop on the other clock
  // drops or repeats bits of its chain instead of passing unnoticed.
  initial begin
    clk = 1'b0;
    #5;
    forever #5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #6.5 pclk = ~pclk;
  end

  // Build each chain's stream: a walking one, a walking zero, then an LFSR sequence
  function automatic void build_patterns();
    bit [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (index < 32) begin
          pattern[chain][index] = index == 8;
        end else if (index < 64) begin
          pattern[chain][index] = index != 40;
        end else begin
          lfsr = (lfsr >> 1) ^ ({32{lfsr[0]}} & 32'h8020_0003);
          pattern[chain][index] = lfsr[0];
        end
      end
    end
  endfunction

  function automatic int longest(input bit on_pclk);
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (PCLK_CHAINS[chain] == on_pclk && chain_length(chain) > length)
        length = chain_length(chain);
    return length;
  endfunction

  // Shift one clock's chains. Entry n of a chain's record is scan_out after n shifts.
  task automatic shift(input bit on_pclk, input int shifts);
    for (int step = 0; step <= shifts; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (PCLK_CHAINS[chain] == on_pclk) begin
          observed[chain][step] = scan_out[chain];
          recorded[chain] = step + 1;
          if (on_pclk)
            pclk_scan_in[chain] = step < PATTERN_BITS ? pattern[chain][step] : 1'b0;
          else
            clk_scan_in[chain] = step < PATTERN_BITS ? pattern[chain][step] : 1'b0;
        end
      end
      if (step < shifts) begin
        if (on_pclk)
          @(posedge pclk);
        else
          @(posedge clk);
        #2;
      end
      if (step > 0 && step % 500 == 0 && on_pclk)
        $display("scan: pclk chains, %0d of %0d shifts", step, shifts);
      else if (step > 0 && step % 500 == 0)
        $display("scan: clk chains, %0d of %0d shifts", step, shifts);
    end
  endtask

  // Count the stream bits that leave a chain wrong, for a given length and polarity
  int           compared;
  int           first_wrong;

  function automatic int mismatches(input int chain, input int length, input bit inverted);
    int wrong = 0;
    compared = 0;
    first_wrong = -1;
    for (int index = 0; index < PATTERN_BITS && length + index < recorded[chain]; index++) begin
      compared++;
      if (observed[chain][length + index] !== (pattern[chain][index] ^ inverted)) begin
        if (first_wrong < 0)
          first_wrong = index;
        wrong++;
      end
    end
    return wrong;
  endfunction

  // Find the length and polarity that scan_out actually shows. The loops end on
  // a flag rather than a return, which some simulators mishandle inside a loop.
  function automatic string diagnose(input int chain);
    string result;
    bit found;
    result = $sformatf("scan_out matches no chain of 1 to %0d flops", recorded[chain] - MIN_COMPARED);
    found = 1'b0;
    for (int length = 1; length < recorded[chain] && !found; length++) begin
      for (int inverted = 0; inverted < 2 && !found; inverted++) begin
        if (mismatches(chain, length, inverted[0]) == 0 && compared >= MIN_COMPARED) begin
          if (inverted)
            result = $sformatf("scan_out matches a %0d-flop inverting chain", length);
          else
            result = $sformatf("scan_out matches a %0d-flop non-inverting chain", length);
          found = 1'b1;
        end
      end
    end
    return result;
  endfunction

  function automatic void check(input int chain);
    int wrong;
    int first;
    int checked;
    string clock;
    string polarity;
    clock = PCLK_CHAINS[chain] ? "pclk" : "clk";
    polarity = "non-inverting";
    if (chain_inverted(chain))
      polarity = "inverting";
    wrong = mismatches(chain, chain_length(chain), chain_inverted(chain));
    first = first_wrong;
    checked = compared;
    if (chain_length(chain) > 0 && wrong == 0 && checked == PATTERN_BITS) begin
      $display("scan: chain %2d on %s, %0d flops, %s %0d bits passed", chain, clock, chain_length(chain),
               {polarity, ","}, checked);
    end else begin
      failed_chains++;
      if (first >= 0)
        $display("scan: chain %2d on %s, %0d flops, %s, FAILED: %0d of %0d bits wrong, first at bit %0d; %s",
                 chain, clock, chain_length(chain), polarity, wrong, checked, first, diagnose(chain));
      else
        $display("scan: chain %2d on %s, %0d flops, FAILED: %0d of %0d bits compared; %s",
                 chain, clock, chain_length(chain), checked, PATTERN_BITS, diagnose(chain));
    end
  endfunction

  initial begin
    int clk_shifts;
    int pclk_shifts;

    // Hold shift mode, resets released, every functional input low
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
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
    clk_scan_in = '0;
    pclk_scan_in = '0;
    build_patterns();

    clk_shifts = longest(1'b0) + PATTERN_BITS + MARGIN;
    pclk_shifts = longest(1'b1) + PATTERN_BITS + MARGIN;
    $display("scan: shifting %0d times on clk and %0d times on pclk", clk_shifts, pclk_shifts);
    fork
      begin
        shift(1'b0, clk_shifts);
        clk_done = 1'b1;
        $display("scan: clk chains shifted");
      end
      begin
        shift(1'b1, pclk_shifts);
        pclk_done = 1'b1;
        $display("scan: pclk chains shifted");
      end
    join

    for (int chain = 0; chain < CHAINS; chain++)
      check(chain);
    if (failed_chains == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failed_chains);
    $finish;
  end

  initial begin
    #1ms;
    $display("SCAN FAIL time-out");
    $finish;
  end

endmodule
