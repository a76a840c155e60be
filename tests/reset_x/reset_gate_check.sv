// Clock gates in reset

`timescale 1ns/1ps

module reset_gate_check (
  input wire clk,
  input wire gated_clk
);

  realtime main_edge = -1.0;
  realtime apb_edge = -1.0;
  realtime gated_edge = -1.0;
  logic    main_reset;
  logic    apb_reset;
  bit      exempt;

  // Leave out the gates of the handshake's request word and of the counter reply word,
  // which hold their words through a reset on purpose
  initial begin
    string path;
    string tails [2];
    path = $sformatf("%m");
    tails[0] = "u_handshake.u_word_gate.u_reset_gate_check";
    tails[1] = "u_apb.u_snapshot_gate.u_reset_gate_check";
    exempt = 1'b0;
    foreach (tails[k])
      if (path.len() >= tails[k].len() && path.substr(path.len() - tails[k].len(), path.len() - 1) == tails[k])
        exempt = 1'b1;
  end

  always @(posedge reset_x_tb.clk) main_edge = $realtime;
  always @(posedge reset_x_tb.pclk) apb_edge = $realtime;
  always @(posedge gated_clk) gated_edge = $realtime;

  // Sample the domain resets while the clock is low, as the gate's latch does
  always @(negedge clk) begin
    main_reset = reset_x_tb.dut.clk_reset;
    apb_reset = reset_x_tb.dut.pclk_reset;
  end

  // Find the gate's domain from the edge that it follows, then check that it passed
  always @(posedge clk) begin
    realtime now;
    logic    in_reset;
    now = $realtime;
    #0.01;
    in_reset = (main_edge == now) ? main_reset : (apb_edge == now) ? apb_reset : 1'bx;
    if (!exempt && in_reset === 1'b1)
      reset_x_tb.gate_edges++;
    if (!exempt && in_reset === 1'b1 && gated_edge != now) begin
      reset_x_tb.closed_gates++;
      if (reset_x_tb.closed_gates <= 10)
        $display("closed in reset at %0.3f ns (%s): %m", now, reset_x_tb.phase);
    end
  end

endmodule

bind clock_gate reset_gate_check u_reset_gate_check (
  .clk       (clk),
  .gated_clk (gated_clk)
);
