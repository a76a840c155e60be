// Grant to output register cycles

`timescale 1ns/1ps

module grant_latency_check #(
  parameter int LANES = 6
) (
  input wire               clk,
  input wire               reset,
  input wire               grant_done,
  input wire [4*LANES-1:0] grant,
  input wire [LANES-1:0]   grant_lane_valid,
  input wire               m_axis_tvalid,
  input wire               m_axis_tready
);

  localparam int SPECIFIED = 10;
  localparam int SHOWN = 10;

  typedef struct {
    longint cycle0;
    longint first_pixel;
    int     lanes;
    int     reads_cycle0 [LANES];
    bit     read_before [LANES];
  } group_t;

  group_t  groups [$];
  longint  lane_grant [LANES];
  longint  cycle = 0;
  longint  pixels_granted = 0;
  longint  beats_loaded = 0;
  bit      output_stalled = 1'b0;
  bit      load_before = 1'b1;
  int      minimum_judged;

  longint  groups_granted = 0;
  longint  beats_judged = 0;
  longint  beats_stalled = 0;
  longint  beats_without_read = 0;
  longint  reads_traced = 0;
  longint  pixels_traced = 0;
  longint  pixels_waiting = 0;
  longint  longest_wait = 0;
  longint  lanes_retried = 0;
  longint  longest_retry = 0;
  longint  misses = 0;
  longint  counts [longint];

  initial begin
    if (!$value$plusargs("grant_latency_minimum=%d", minimum_judged))
      minimum_judged = 1000;
    foreach (lane_grant[lane])
      lane_grant[lane] = -1;
  end

  function automatic void miss(string text);
    misses++;
    if (misses <= SHOWN)
      $display("GRANT LATENCY MISS at %0.3f ns: %s", $realtime, text);
    else if (misses == SHOWN + 1)
      $display("GRANT LATENCY MISS: further misses are counted, not shown");
  endfunction

  // Count clk edges, so that cycle n lies between edges n and n + 1
  always @(posedge clk)
    cycle++;

  // Sample at the falling edge, where every register of the cycle has settled
  always @(negedge clk) begin
    if (reset !== 1'b0) begin
      groups.delete();
      foreach (lane_grant[lane])
        lane_grant[lane] = -1;
      pixels_granted = 0;
      beats_loaded = 0;
      load_before = 1'b1;
      output_stalled = 1'b0;
    end else begin
      take_grants();
      take_output();
    end
  end

  // Note each lane's first read grant, and close the group at its last grant (cycle 0)
  task automatic take_grants();
    group_t group;

    for (int lane = 0; lane < LANES; lane++)
      if (|grant[4*lane +: 4] && lane_grant[lane] < 0)
        lane_grant[lane] = cycle;
    if ($isunknown(grant_done) || $isunknown(grant))
      miss("grant or grant_done is unknown");
    if (grant_done !== 1'b1)
      return;

    // Valid lanes start at lane 0, so lane L carries the group's pixel L
    group.cycle0 = cycle;
    group.first_pixel = pixels_granted;
    group.lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      group.reads_cycle0[lane] = 0;
      group.read_before[lane] = 1'b0;
      if (grant_lane_valid[lane] === 1'b1) begin
        if (group.lanes != lane)
          miss($sformatf("lane %0d valid above an invalid lane in the group of cycle %0d", lane, cycle));
        group.lanes++;
        group.reads_cycle0[lane] = $countones(grant[4*lane +: 4]);
        group.read_before[lane] = (lane_grant[lane] >= 0) && (lane_grant[lane] < cycle);
        if (group.read_before[lane]) begin
          lanes_retried++;
          if (cycle - lane_grant[lane] > longest_retry)
            longest_retry = cycle - lane_grant[lane];
        end
      end
    end
    foreach (lane_grant[lane])
      lane_grant[lane] = -1;
    if (group.lanes == 0) begin
      miss($sformatf("group of cycle %0d has no valid lane", cycle));
      return;
    end
    groups.push_back(group);
    pixels_granted += group.lanes;
    groups_granted++;
  endtask

  // Judge each beat that the output register loads by the group that completed it
  task automatic take_output();
    longint beat;
    longint last_pixel;
    longint pixel;
    int     pixels;
    int     reads;

    // A stall lets beats queue in the buffer, which delays every later beat
    if (pixels_granted > 0 && m_axis_tready !== 1'b1)
      output_stalled = 1'b1;
    if (m_axis_tvalid === 1'b1 && load_before) begin
      beat = beats_loaded++;
      last_pixel = 8 * beat + 7;
      while (groups.size() > 0 && groups[0].first_pixel + groups[0].lanes <= 8 * beat)
        void'(groups.pop_front());
      if (groups.size() == 0 || groups[$].first_pixel + groups[$].lanes <= last_pixel) begin
        miss($sformatf("beat %0d loaded in cycle %0d before the grant of its pixel %0d", beat, cycle, last_pixel));
      end else begin
        foreach (groups[g]) begin
          pixels = 0;
          reads = 0;
          for (int lane = 0; lane < groups[g].lanes; lane++) begin
            pixel = groups[g].first_pixel + lane;
            if (pixel >= 8 * beat && pixel <= last_pixel) begin
              pixels++;
              reads += groups[g].reads_cycle0[lane];
            end
          end
          if (groups[g].first_pixel + groups[g].lanes > last_pixel) begin
            judge(beat, groups[g].cycle0, pixels, reads);
            break;
          end
          pixels_waiting += pixels;
          if (cycle - groups[g].cycle0 > longest_wait)
            longest_wait = cycle - groups[g].cycle0;
        end
      end
    end
    load_before = (m_axis_tvalid !== 1'b1) || (m_axis_tready === 1'b1);
  endtask

  // The beat's last pixel was granted in cycle0 and reaches the output register now
  task automatic judge(longint beat, longint cycle0, int pixels, int reads);
    longint count = cycle - cycle0;

    if (output_stalled) begin
      beats_stalled++;
      return;
    end
    beats_judged++;
    pixels_traced += pixels;
    reads_traced += reads;
    if (reads == 0)
      beats_without_read++;
    if (!counts.exists(count))
      counts[count] = 0;
    counts[count]++;
    if (count > SPECIFIED)
      miss($sformatf("beat %0d reached the output register in cycle %0d, %0d cycles after the grant in cycle %0d, over the specified %0d",
                     beat, cycle, count, cycle0, SPECIFIED));
    else if (count < SPECIFIED)
      miss($sformatf("beat %0d reached the output register in cycle %0d, %0d cycles after the grant in cycle %0d, fewer than the specified %0d",
                     beat, cycle, count, cycle0, SPECIFIED));
  endtask

  // Report the counts and give the verdict
  final begin
    string seen;
    string faults;

    seen = "";
    faults = "";
    foreach (counts[count])
      seen = {seen, $sformatf(" %0d cycles x %0d,", count, counts[count])};
    if (seen == "")
      seen = " none,";
    $display("GRANT LATENCY: %0d groups granted, %0d beats loaded into the output register, %0d judged, %0d left out after an output stall",
             groups_granted, beats_loaded, beats_judged, beats_stalled);
    $display("GRANT LATENCY: grant to output register with the output ready:%s specified %0d",
             seen, SPECIFIED);
    $display("GRANT LATENCY: %0d pixels and %0d read requests granted in cycle 0 traced to the output register, %0d beats completed by a group without a read",
             pixels_traced, reads_traced, beats_without_read);
    $display("GRANT LATENCY: %0d pixels waited for the rest of their beat (up to %0d cycles), %0d lanes also had reads granted before cycle 0 (up to %0d cycles before)",
             pixels_waiting, longest_wait, lanes_retried, longest_retry);

    if (misses > 0)
      faults = {faults, $sformatf(" %0d misses,", misses)};
    if (beats_judged < minimum_judged)
      faults = {faults, $sformatf(" %0d beats judged, fewer than %0d,", beats_judged, minimum_judged)};
    if (reads_traced == 0)
      faults = {faults, " no read traced,"};
    if (pixels_granted != 8 * beats_loaded)
      faults = {faults, $sformatf(" %0d pixels granted against %0d beats loaded,", pixels_granted, beats_loaded)};
    if (faults == "") begin
      $display("GRANT LATENCY PASS");
    end else begin
      $display("GRANT LATENCY FAIL:%s", faults.substr(0, faults.len() - 2));
      $error("grant latency check failed");
    end
  end

endmodule

bind descan_resampler grant_latency_check #(.LANES(LANES)) u_grant_latency_check (
  .clk              (clk),
  .reset            (clk_reset),
  .grant_done       (u_sched.grant_done),
  .grant            (u_sched.grant),
  .grant_lane_valid (u_sched.grant_lane_valid),
  .m_axis_tvalid    (m_axis_tvalid),
  .m_axis_tready    (m_axis_tready)
);
