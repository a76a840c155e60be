// Discarded words of the row writer

module row_writer_discard (
  input wire          reset,
  input wire          beat_valid,
  input wire [127:0]  beat_data,
  input wire [7:0]    beat_row,
  input wire [4:0]    beat_index,
  input wire          frame_start,
  input wire          frame_end,
  input wire [8:0]    frame_rows,
  input wire [15:0]   write_grant,
  input wire          mark_tag,
  input wire [8:0]    mark_row,
  input wire          frame_read,
  input wire          frame_read_tag,
  input wire [3:0]    follow
);

  reg           clk = 1'b0;
  wire          beat_ready;
  wire [15:0]   write_valid;
  wire [15:0]   write_priority;
  wire [127:0]  write_entry;
  wire [1023:0] write_data;
  wire [17:0]   rows_complete;
  wire [17:0]   rows_expected;

  // Toggle the clock on every solver step, since the clock gates need both phases
  (* gclk *) wire step;

  always @(posedge step) begin
    clk <= !clk;
  end

  row_writer dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_row       (beat_row),
    .beat_index     (beat_index),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .frame_rows     (frame_rows),
    .write_valid    (write_valid),
    .write_priority (write_priority),
    .write_entry    (write_entry),
    .write_data     (write_data),
    .write_grant    (write_grant),
    .mark_tag       (mark_tag),
    .mark_row       (mark_row),
    .frame_read     (frame_read),
    .frame_read_tag (frame_read_tag),
    .rows_complete  (rows_complete),
    .rows_expected  (rows_expected)
  );

  // Start from a reset
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (reset);
    end
  end

  // Follow one word through each column queue
  // The word is chosen by the free input follow, so the proof covers every word.
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : column
      reg       following = 1'b0;
      reg [2:0] position;
      reg       tag;
      reg       killed;

      wire [2:0] count = dut.column[c].count;
      wire       push = dut.column[c].push;
      wire       pop = dut.column[c].pop;
      wire       live = dut.column[c].live;
      wire [3:0] entry_tag = dut.column[c].entry_tag;
      wire [3:0] entry_dead = dut.column[c].entry_dead;
      wire       kill = (frame_start && tag == !dut.write_tag) || (frame_read && tag == frame_read_tag);

      always @(posedge clk) begin
        if (reset) begin
          following <= 1'b0;
        end else if (!following) begin
          if (push && follow[c]) begin
            following <= 1'b1;
            position <= count - {2'b00, pop};
            tag <= dut.write_tag;
            killed <= 1'b0;
          end
        end else begin
          if (kill) begin
            killed <= 1'b1;
          end
          if (pop) begin
            if (position == 3'd0) begin
              following <= 1'b0;
            end
            position <= position - 3'd1;
          end
        end
      end

      // A discarded word never reaches a bank
      always @(posedge clk) begin
        if (started && !reset && following) begin
          never_written: assert (!(position == 3'd0 && (killed || kill) && live));
        end
      end

      // Reach a dropped word and a written one
      always @(posedge clk) begin
        if (started && !reset && following && position == 3'd0) begin
          dropped: cover (killed && pop);
          written: cover (!killed && live && pop);
        end
      end

      // Queue invariants
      always @(posedge clk) begin
        if (started && !reset) begin
          count_in_range: assert (count <= 3'd4);
          if (following) begin
            position_in_queue: assert (position < count);
            tag_kept: assert (entry_tag[position] == tag);
            dead_flag_kept: assert (!killed || entry_dead[position]);
          end
        end
      end
    end
  endgenerate

endmodule
