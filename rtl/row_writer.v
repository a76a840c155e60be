// Row writer

module row_writer #(
    parameter DEPTH = 4
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          beat_valid,
    output wire          beat_ready,
    input  wire [127:0]  beat_data,
    input  wire [7:0]    beat_row,
    input  wire [4:0]    beat_index,
    input  wire          frame_start,
    input  wire          frame_end,
    input  wire [8:0]    frame_rows,
    output wire [15:0]   write_valid,
    output wire [15:0]   write_priority,
    output wire [127:0]  write_entry,
    output wire [1023:0] write_data,
    input  wire [15:0]   write_grant,
    input  wire          mark_tag,
    input  wire [8:0]    mark_row,
    input  wire          frame_read,
    input  wire          frame_read_tag,
    output wire [17:0]   rows_complete,
    output wire [17:0]   rows_expected
);

    localparam [31:0] DEPTH_WIDE = DEPTH;
    localparam [2:0] QUEUE_WORDS = DEPTH_WIDE[2:0];

    // A head word that has waited this many cycles takes its bank from the reads
    localparam [4:0] WAIT_LIMIT = 5'd16;

    // Input tag and frame contexts
    reg         write_tag;
    reg [1:0]   context_read;
    reg [17:0]  complete;
    reg [17:0]  expected;
    reg [13:0]  words_low;
    reg [13:0]  words_high;

    // Slot ownership
    reg [63:0]  slot_busy;
    reg [63:0]  slot_tag;
    reg [127:0] slot_high;

    // Column queue state, gathered from the generate blocks
    wire [11:0] queue_count;
    wire [3:0]  written;
    wire [3:0]  written_tag;
    wire [31:0] written_row;

    wire        new_tag;
    wire        read_now;
    wire [5:0]  beat_slot;
    wire        slot_taken;
    wire        slot_owned;
    wire [8:0]  complete_now;
    wire        row_allowed;
    wire [2:0]  count_even;
    wire [2:0]  count_odd;
    wire        room;
    wire        accept;
    wire        claim;
    wire [8:0]  mark_complete;
    wire [8:0]  release_limit;

    assign new_tag = ~write_tag;

    // Drop the input of a frame that has been fully read
    assign read_now = context_read[write_tag] | (frame_read & (frame_read_tag == write_tag));

    // Check the slot, the two-row window of the row count and the queue room
    assign beat_slot = beat_row[5:0];
    assign slot_taken = slot_busy[beat_slot];
    assign slot_owned = (slot_tag[beat_slot] == write_tag) && (slot_high[2*beat_slot +: 2] == beat_row[7:6]);
    assign complete_now = write_tag ? complete[17:9] : complete[8:0];
    assign row_allowed = ({2'b00, beat_row} <= ({1'b0, complete_now} + 10'd1));
    assign count_even = beat_index[0] ? queue_count[8:6] : queue_count[2:0];
    assign count_odd = beat_index[0] ? queue_count[11:9] : queue_count[5:3];
    assign room = (count_even < QUEUE_WORDS) && (count_odd < QUEUE_WORDS);

    // Hold the input in the cycle of frame_start, while the contexts switch
    assign beat_ready = ~frame_start & (read_now | ((~slot_taken | slot_owned) & row_allowed & room));
    assign accept = beat_valid & beat_ready & ~read_now;
    assign claim = accept & ~slot_taken;

    genvar c;
    genvar e;
    genvar g;
    generate
        for (c = 0; c < 4; c = c + 1) begin : column
            reg [2:0]   count;
            reg [4:0]   age;
            reg         urgent;
            reg         granted_last;
            reg         granted_tag;
            reg [7:0]   granted_row;

            wire        push;
            wire        live;
            wire        granted;
            wire        pop;
            wire        full_next;
            wire [63:0] push_data;
            wire [DEPTH-1:0] entry_dead;
            wire [DEPTH-1:0] entry_tag;
            wire [8*DEPTH-1:0] entry_row;
            wire [4*DEPTH-1:0] entry_half;
            wire [64*DEPTH-1:0] entry_data;

            assign push = accept & (beat_index[0] == c[1]);
            assign push_data = c[0] ? beat_data[127:64] : beat_data[63:0];
            assign live = (count != 3'd0) & ~entry_dead[0] & ~context_read[entry_tag[0]];
            assign granted = write_grant[c] | write_grant[4 + c] | write_grant[8 + c] | write_grant[12 + c];
            assign pop = (count != 3'd0) & (granted | ~live);

            // Offer the head word to the bank of its row
            for (g = 0; g < 4; g = g + 1) begin : bank
                assign write_valid[4*g + c] = live & (entry_row[1:0] == g);
                assign write_priority[4*g + c] = live & (entry_row[1:0] == g) & urgent;
                assign write_entry[8*(4*g + c) +: 8] = {entry_row[5:2], entry_half[3:0]};
                assign write_data[64*(4*g + c) +: 64] = entry_data[63:0];
            end

            // Shift the queue on a pop and append the pushed word
            for (e = 0; e < DEPTH; e = e + 1) begin : entry
                reg  [63:0] data;
                reg  [7:0]  row;
                reg  [3:0]  half;
                reg         tag;
                reg         dead;

                wire        here_without_pop;
                wire        load;
                wire        kill;
                wire        entry_clk;
                wire [63:0] next_data;
                wire [7:0]  next_row;
                wire [3:0]  next_half;
                wire        next_tag;
                wire        next_dead;

                assign here_without_pop = push & (count == e);
                assign load = pop | here_without_pop;

                // Kill the words of a fully read frame, and stale words of a tag taken again
                assign kill = (frame_start & (tag == new_tag)) | (frame_read & (tag == frame_read_tag));

                if (e == DEPTH - 1) begin : tail
                    assign next_data = push_data;
                    assign next_row = beat_row;
                    assign next_half = beat_index[4:1];
                    assign next_tag = write_tag;
                    assign next_dead = 1'b0;
                end else begin : inner
                    wire here_after_pop;
                    wire take_next;

                    assign here_after_pop = push & (count == e + 1);
                    assign take_next = pop & ~here_after_pop;
                    assign next_data = take_next ? entry_data[64*(e + 1) +: 64] : push_data;
                    assign next_row = take_next ? entry_row[8*(e + 1) +: 8] : beat_row;
                    assign next_half = take_next ? entry_half[4*(e + 1) +: 4] : beat_index[4:1];
                    assign next_tag = take_next ? entry_tag[e + 1] : write_tag;
                    assign next_dead = take_next & entry_dead[e + 1];
                end

                clock_gate u_entry_gate (
                    .clk        (clk),
                    .enable     (load),
                    .force_open (reset),
                    .scan_en    (scan_en),
                    .gated_clk  (entry_clk)
                );

                always @(posedge entry_clk) begin
                    data <= next_data;
                    row <= next_row;
                    half <= next_half;
                    tag <= next_tag;
                end

                always @(posedge clk) begin
                    if (reset) begin
                        dead <= 1'b0;
                    end else if (load) begin
                        dead <= next_dead;
                    end else begin
                        dead <= entry_dead[e];
                    end
                end

                assign entry_dead[e] = dead | kill;
                assign entry_tag[e] = tag;
                assign entry_row[8*e +: 8] = row;
                assign entry_half[4*e +: 4] = half;
                assign entry_data[64*e +: 64] = data;
            end

            // Count the words and age the head
            assign full_next = (count + {2'b00, push}) == QUEUE_WORDS;

            always @(posedge clk) begin
                if (reset) begin
                    count <= 3'd0;
                    age <= 5'd0;
                    urgent <= 1'b0;
                end else begin
                    count <= count - {2'b00, pop} + {2'b00, push};
                    if (pop || !live) begin
                        age <= 5'd0;
                    end else if (age != WAIT_LIMIT) begin
                        age <= age + 5'd1;
                    end
                    urgent <= ~pop & ((live & (age >= WAIT_LIMIT - 5'd1)) | full_next);
                end
            end

            // Remember the granted word for the row count
            always @(posedge clk) begin
                granted_tag <= entry_tag[0];
                granted_row <= entry_row[7:0];
            end

            always @(posedge clk) begin
                if (reset) begin
                    granted_last <= 1'b0;
                end else begin
                    granted_last <= live & granted;
                end
            end

            assign queue_count[3*c +: 3] = count;
            assign written[c] = granted_last;
            assign written_tag[c] = granted_tag;
            assign written_row[8*c +: 8] = granted_row;
        end
    endgenerate

    // Count complete rows per frame context. Only the two lowest incomplete rows can hold
    // buffered words, because a beat may not run more than one row ahead.
    genvar t;
    generate
        for (t = 0; t < 2; t = t + 1) begin : frame_context
            wire [8:0] rows;
            wire [7:0] high_row;
            wire [3:0] low_hit;
            wire [3:0] high_hit;
            wire [6:0] low_sum;
            wire [6:0] high_sum;
            wire       low_done;
            wire       high_done;
            wire       clear;

            assign rows = complete[9*t +: 9];
            assign high_row = rows[7:0] + 8'd1;
            for (c = 0; c < 4; c = c + 1) begin : hit
                assign low_hit[c] = written[c] & (written_tag[c] == t) & ~rows[8] & (written_row[8*c +: 8] == rows[7:0]);
                assign high_hit[c] = written[c] & (written_tag[c] == t) & (rows < 9'd255) & (written_row[8*c +: 8] == high_row);
            end

            assign low_sum = words_low[7*t +: 7] + {6'd0, low_hit[0]} + {6'd0, low_hit[1]} + {6'd0, low_hit[2]} + {6'd0, low_hit[3]};
            assign high_sum = words_high[7*t +: 7] + {6'd0, high_hit[0]} + {6'd0, high_hit[1]} + {6'd0, high_hit[2]} + {6'd0, high_hit[3]};
            assign low_done = (low_sum == 7'd64);
            assign high_done = (high_sum == 7'd64);
            assign clear = frame_start & (new_tag == t);

            always @(posedge clk) begin
                if (reset || clear) begin
                    complete[9*t +: 9] <= 9'd0;
                    words_low[7*t +: 7] <= 7'd0;
                    words_high[7*t +: 7] <= 7'd0;
                end else if (low_done && high_done) begin
                    complete[9*t +: 9] <= rows + 9'd2;
                    words_low[7*t +: 7] <= 7'd0;
                    words_high[7*t +: 7] <= 7'd0;
                end else if (low_done) begin
                    complete[9*t +: 9] <= rows + 9'd1;
                    words_low[7*t +: 7] <= high_sum;
                    words_high[7*t +: 7] <= 7'd0;
                end else begin
                    words_low[7*t +: 7] <= low_sum;
                    words_high[7*t +: 7] <= high_sum;
                end
            end

            always @(posedge clk) begin
                if (reset || clear) begin
                    expected[9*t +: 9] <= 9'd256;
                end else if (frame_end && write_tag == t) begin
                    expected[9*t +: 9] <= frame_rows;
                end
            end

            always @(posedge clk) begin
                if (reset || clear) begin
                    context_read[t] <= 1'b0;
                end else if (frame_read && frame_read_tag == t) begin
                    context_read[t] <= 1'b1;
                end
            end
        end
    endgenerate

    assign rows_complete = complete;
    assign rows_expected = expected;

    // Switch the input tag at each frame start
    always @(posedge clk) begin
        if (reset) begin
            write_tag <= 1'b1;
        end else if (frame_start) begin
            write_tag <= new_tag;
        end
    end

    // Release complete rows only, so that no buffered word of a released row remains
    assign mark_complete = mark_tag ? complete[17:9] : complete[8:0];
    assign release_limit = (mark_row < mark_complete) ? mark_row : mark_complete;

    // Claim a slot at its row's first beat, release it below the mark or when its frame is read
    genvar s;
    generate
        for (s = 0; s < 64; s = s + 1) begin : slot
            wire [8:0] slot_row;
            wire       below_mark;
            wire       frame_done;

            assign slot_row = {1'b0, slot_high[2*s +: 2], s[5:0]};
            assign below_mark = (slot_tag[s] == mark_tag) && (slot_row < release_limit);
            assign frame_done = frame_read && (slot_tag[s] == frame_read_tag);

            always @(posedge clk) begin
                if (reset) begin
                    slot_busy[s] <= 1'b0;
                    slot_tag[s] <= 1'b0;
                    slot_high[2*s +: 2] <= 2'd0;
                end else if (claim && beat_slot == s) begin
                    slot_busy[s] <= 1'b1;
                    slot_tag[s] <= write_tag;
                    slot_high[2*s +: 2] <= beat_row[7:6];
                end else if (below_mark || frame_done) begin
                    slot_busy[s] <= 1'b0;
                end
            end
        end
    endgenerate

endmodule
