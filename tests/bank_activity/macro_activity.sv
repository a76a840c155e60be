// SRAM macro activity

`timescale 1ns/1ps

package macro_activity_pkg;
  int macros = 0;
endpackage

module macro_activity (
  input wire main_clk,
  input wire macro_clk,
  input wire ce,
  input wire we,
  input wire in_valid,
  input wire in_ready,
  input wire in_sof,
  input wire out_valid,
  input wire out_ready,
  input wire out_sof
);

  // Counts in the order cycles, accesses, writes, macro clock edges
  longint run[4];
  longint stream[4];
  longint at_last_beat[4];
  longint at_sof[$][4];
  longint unknown = 0;
  bit     streaming = 1'b0;

  initial macro_activity_pkg::macros++;

  // Sample at the falling edge, when the design's registers and the bench's drives are settled
  always @(negedge main_clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1 && in_sof === 1'b1)
      streaming = 1'b1;

    run[0]++;
    run[1] += (ce === 1'b1);
    run[2] += (ce === 1'b1 && we === 1'b1);
    if (streaming) begin
      stream[0]++;
      stream[1] += (ce === 1'b1);
      stream[2] += (ce === 1'b1 && we === 1'b1);
      if (ce !== 1'b0 && ce !== 1'b1 || ce === 1'b1 && we !== 1'b0 && we !== 1'b1)
        unknown++;
    end

    // Keep the counts at the last output beat and at each output start of frame
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      at_last_beat = stream;
      if (out_sof === 1'b1)
        at_sof.push_back(run);
    end
  end

  always @(posedge macro_clk) begin
    run[3]++;
    if (streaming)
      stream[3]++;
  end

  final begin
    longint frame[4];

    if (at_sof.size() >= 2)
      foreach (frame[k])
        frame[k] = at_sof[at_sof.size() - 1][k] - at_sof[at_sof.size() - 2][k];
    $display("MACRO %m run %0d %0d %0d %0d stream %0d %0d %0d %0d frame %0d %0d %0d %0d frames %0d unknown %0d",
             run[0], run[1], run[2], run[3], at_last_beat[0], at_last_beat[1], at_last_beat[2], at_last_beat[3],
             frame[0], frame[1], frame[2], frame[3], at_sof.size(), unknown);
    if (run[0] == 0)
      $error("macro activity: %m counted no clk cycles");
    if (run[1] == 0)
      $error("macro activity: %m was never read or written");
    if (at_sof.size() < 2)
      $error("macro activity: %m saw %0d output frames, two are needed", at_sof.size());
    if (unknown != 0)
      $error("macro activity: %m had an unknown chip or write enable in %0d cycles", unknown);
  end

endmodule

module run_activity (
  input wire clk
);

  longint cycles = 0;

  always @(negedge clk)
    cycles++;

  final begin
    $display("MACROS %0d cycles %0d", macro_activity_pkg::macros, cycles);
    if (macro_activity_pkg::macros == 0)
      $error("macro activity: no SRAM macro found");
    if (cycles == 0)
      $error("macro activity: no clk cycles counted");
  end

endmodule

// Watch the macro's own pins, whatever the wrapper around it does
bind fakeram_256x64 macro_activity u_activity (
  .main_clk  (descan_resampler.clk),
  .macro_clk (clk),
  .ce        (ce_in),
  .we        (we_in),
  .in_valid  (descan_resampler.s_axis_tvalid),
  .in_ready  (descan_resampler.s_axis_tready),
  .in_sof    (descan_resampler.s_axis_tuser[0]),
  .out_valid (descan_resampler.m_axis_tvalid),
  .out_ready (descan_resampler.m_axis_tready),
  .out_sof   (descan_resampler.m_axis_tuser[0])
);

bind descan_resampler run_activity u_run_activity (
  .clk (clk)
);
