// Input stream port

module stream_in (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    input  wire [127:0] s_axis_tdata,
    input  wire [16:0]  s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         enable,
    input  wire         next_free,
    input  wire         map_take,
    output reg          beat_valid,
    input  wire         beat_ready,
    output reg  [127:0] beat_data,
    output reg  [7:0]   beat_row,
    output reg  [4:0]   beat_index,
    output reg          frame_start,
    output reg          map_request,
    output reg  [15:0]  map_request_index,
    output reg          frame_end,
    output reg  [8:0]   frame_rows,
    output reg          err_no_sof,
    output reg          err_long_frame,
    output reg          err_short_frame,
    output reg          err_tlast_missing,
    output reg          err_tlast_early,
    output reg          stall_event
);

    localparam [1:0] STATE_NONE      = 2'd0;
    localparam [1:0] STATE_ACCEPTED  = 2'd1;
    localparam [1:0] STATE_DISCARDED = 2'd2;

    localparam [13:0] LAST_BEAT = 14'd8191;

    // Port registers
    reg         port_tvalid;
    reg         port_tready;
    reg [127:0] port_data;
    reg [16:0]  port_user;
    reg         port_last;

    // Skid queue
    reg [1:0]   queue_count;
    reg [146:0] queue_head;
    reg [146:0] queue_tail;

    // Maps of accepted frames not yet taken by the coordinate generator
    reg [1:0]   map_count;
    reg         map_taken;

    // Frame state
    reg [1:0]   frame_state;
    reg [13:0]  beat_count;
    reg         frame_open;

    wire         port_valid;
    wire         port_accept;
    wire [146:0] port_word;
    wire         queue_empty;
    wire [146:0] head_word;
    wire         head_valid;
    wire         head_sof;
    wire         head_kept;
    wire         head_last;
    wire         out_free;
    wire         ends_frame;
    wire         sof_discard;
    wire         sof_accept;
    wire         beat_accept;
    wire         beat_drop;
    wire         head_take;
    wire         load_out;
    wire [13:0]  place;
    wire         head_load;
    wire         tail_load;
    wire [1:0]   queue_count_next;
    wire [1:0]   map_count_next;
    wire         tready_next;
    wire         out_clk;
    wire         head_clk;
    wire         tail_clk;
    wire         request_clk;

    // Sample every input at the port
    always @(posedge clk) begin
        port_data <= s_axis_tdata;
        port_user <= s_axis_tuser;
        port_last <= s_axis_tlast;
    end

    always @(posedge clk) begin
        if (reset) begin
            port_tvalid <= 1'b0;
            port_tready <= 1'b0;
        end else begin
            port_tvalid <= s_axis_tvalid;
            port_tready <= s_axis_tready;
        end
    end

    assign port_valid = port_tvalid & port_tready;

    // Accept or discard a frame by the enable bit as its SOF beat moves, and keep the
    // decision with the beat, which can wait in the queue for up to a frame time
    assign port_accept = port_valid & port_user[0] & enable;
    assign port_word = {enable, port_last, port_user, port_data};

    // Pick the oldest beat, bypassing an empty queue
    assign queue_empty = (queue_count == 2'd0);
    assign head_word = queue_empty ? port_word : queue_head;
    assign head_valid = ~queue_empty | port_valid;
    assign head_sof = head_word[128];
    assign head_last = head_word[145];
    assign head_kept = head_word[146];

    // Classify the oldest beat. An accepted frame opens once the frame before it has taken
    // its map. The interpolator reports that place taken only from the cycle after
    // frame_start, so no SOF is accepted in that cycle.
    assign out_free = ~beat_valid | beat_ready;
    assign ends_frame = head_valid & head_sof & frame_open;
    assign sof_discard = head_valid & head_sof & ~head_kept;
    assign sof_accept = head_valid & head_sof & head_kept & next_free & ~frame_start & out_free;
    assign beat_accept = head_valid & ~head_sof & frame_open & out_free;
    assign beat_drop = head_valid & ~head_sof & ~frame_open;
    assign head_take = sof_discard | sof_accept | beat_accept | beat_drop;
    assign load_out = sof_accept | beat_accept;
    assign place = sof_accept ? 14'd0 : beat_count;

    // Move the queue
    assign head_load = head_take ? (queue_count == 2'd2 || (queue_count == 2'd1 && port_valid)) : (queue_empty & port_valid);
    assign tail_load = (queue_count == 2'd1) & ~head_take & port_valid;
    assign queue_count_next = queue_count + {1'b0, port_valid} - {1'b0, head_take};

    // Count the maps held for accepted frames, three at most. A taken map is counted off a
    // cycle late, which keeps the coordinate generator's state off the path to s_axis_tready.
    assign map_count_next = map_count + {1'b0, port_accept} - {1'b0, map_taken};

    // Keep room for the beat in the port register and the one that a raised ready can still
    // bring, in the queue and among the map places, because either beat can be an SOF
    assign tready_next = (({1'b0, queue_count_next} + {2'b00, s_axis_tready}) <= 3'd1)
                       & (({1'b0, map_count_next} + {2'b00, s_axis_tready}) <= 3'd2);

    always @(posedge clk) begin
        if (reset) begin
            queue_count <= 2'd0;
            map_count <= 2'd0;
            map_taken <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            map_count <= map_count_next;
            map_taken <= map_take;
            s_axis_tready <= tready_next;
        end
    end

    clock_gate u_head_gate (
        .clk        (clk),
        .enable     (head_load),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (head_clk)
    );

    always @(posedge head_clk) begin
        queue_head <= (queue_count == 2'd2) ? queue_tail : port_word;
    end

    clock_gate u_tail_gate (
        .clk        (clk),
        .enable     (tail_load),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (tail_clk)
    );

    always @(posedge tail_clk) begin
        queue_tail <= port_word;
    end

    // Track the open frame
    always @(posedge clk) begin
        if (reset) begin
            frame_state <= STATE_NONE;
            beat_count <= 14'd0;
            frame_open <= 1'b0;
        end else begin
            if (sof_accept) begin
                frame_state <= STATE_ACCEPTED;
            end else if (sof_discard) begin
                frame_state <= STATE_DISCARDED;
            end
            if (load_out) begin
                beat_count <= place + 14'd1;
            end
            if (sof_accept) begin
                frame_open <= 1'b1;
            end else if (ends_frame || (beat_accept && beat_count == LAST_BEAT)) begin
                frame_open <= 1'b0;
            end
        end
    end

    // Hand the placed beat to the row writer
    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= load_out | (beat_valid & ~beat_ready);
        end
    end

    clock_gate u_out_gate (
        .clk        (clk),
        .enable     (load_out),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (out_clk)
    );

    always @(posedge out_clk) begin
        beat_data <= head_word[127:0];
        beat_row <= place[12:5];
        beat_index <= place[4:0];
    end

    // Request the map of an accepted frame as its SOF beat moves
    always @(posedge clk) begin
        if (reset) begin
            map_request <= 1'b0;
        end else begin
            map_request <= port_accept;
        end
    end

    clock_gate u_request_gate (
        .clk        (clk),
        .enable     (port_accept),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (request_clk)
    );

    always @(posedge request_clk) begin
        map_request_index <= port_user[16:1];
    end

    // Report frame events
    always @(posedge clk) begin
        frame_rows <= ends_frame ? {1'b0, beat_count[12:5]} : 9'd256;
    end

    always @(posedge clk) begin
        if (reset) begin
            frame_start <= 1'b0;
            frame_end <= 1'b0;
            err_no_sof <= 1'b0;
            err_long_frame <= 1'b0;
            err_short_frame <= 1'b0;
            err_tlast_missing <= 1'b0;
            err_tlast_early <= 1'b0;
            stall_event <= 1'b0;
        end else begin
            frame_start <= sof_accept;
            frame_end <= ends_frame | (beat_accept & (beat_count == LAST_BEAT));
            err_no_sof <= beat_drop & (frame_state == STATE_NONE);
            err_long_frame <= beat_drop & (frame_state == STATE_ACCEPTED);
            err_short_frame <= ends_frame;
            err_tlast_missing <= load_out & (place[4:0] == 5'd31) & ~head_last;
            err_tlast_early <= load_out & (place[4:0] != 5'd31) & head_last;
            stall_event <= port_tvalid & ~port_tready;
        end
    end

endmodule
