// Output beat buffer

module out_buffer #(
    parameter LANES = 8,
    parameter OUT_BEATS = 16
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                scan_en,
    input  wire                grp_done,
    input  wire                group_valid,
    input  wire                group_first,
    input  wire [15:0]         group_scan_index,
    input  wire [LANES-1:0]    lane_valid,
    input  wire [16*LANES-1:0] lane_result,
    output reg                 m_axis_tvalid,
    input  wire                m_axis_tready,
    output wire [127:0]        m_axis_tdata,
    output reg  [16:0]         m_axis_tuser,
    output reg                 m_axis_tlast,
    output reg                 credit_return
);

    localparam BEAT_BITS = $clog2(OUT_BEATS);
    localparam CANDIDATES = (LANES + 7) / 8;
    localparam PIXELS = 8 * OUT_BEATS;

    // Delay the first-group flag to the lane results
    reg        first_c6;
    reg        first_c7;
    reg        first_c8;
    reg [15:0] next_scan_index;
    wire       scan_index_clk;

    always @(posedge clk) begin
        if (reset) begin
            first_c6 <= 1'b0;
            first_c7 <= 1'b0;
            first_c8 <= 1'b0;
        end else begin
            first_c6 <= group_valid & group_first;
            first_c7 <= first_c6;
            first_c8 <= first_c7;
        end
    end

    // Hold the scan index of the next frame
    // It is taken at cycle 5 already, which is safe because the SOF beats of
    // two frames are 8,192 beats apart, far more than the buffer holds.
    clock_gate u_scan_index_gate (
        .clk        (clk),
        .enable     (group_valid & group_first),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (scan_index_clk)
    );

    always @(posedge scan_index_clk) begin
        next_scan_index <= group_scan_index;
    end

    // Count the pixels of a group
    reg [3:0] pixel_count;
    integer   i;

    always @(*) begin
        pixel_count = 4'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            pixel_count = pixel_count + {3'd0, lane_valid[i]};
        end
    end

    // Advance the pointers, in pixels for writes and beats for reads
    // TLAST comes from the count of beats sent. Every frame is whole rows, so
    // the count is 0 at each SOF beat, which a check below confirms.
    reg  [BEAT_BITS+3:0] write_pointer;
    reg  [BEAT_BITS:0]   read_pointer;
    reg  [4:0]           sent_beats;

    wire [2:0]           write_offset = write_pointer[2:0];
    wire [BEAT_BITS-1:0] write_beat = write_pointer[BEAT_BITS+2:3];
    wire [BEAT_BITS-1:0] read_beat = read_pointer[BEAT_BITS-1:0];
    wire                 beat_ready = write_pointer[BEAT_BITS+3:3] != read_pointer;
    wire                 load = ~m_axis_tvalid | m_axis_tready;
    wire                 move = load & beat_ready;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {(BEAT_BITS+4){1'b0}};
            read_pointer <= {(BEAT_BITS+1){1'b0}};
            sent_beats <= 5'd0;
            credit_return <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {{BEAT_BITS{1'b0}}, pixel_count};
            read_pointer <= read_pointer + {{BEAT_BITS{1'b0}}, move};
            sent_beats <= sent_beats + {4'd0, move};
            credit_return <= move;
        end
    end

    // Rotate lane results onto beat columns
    // Column s takes lane (s - offset) mod 8, plus 8 for each later candidate.
    // A candidate lands in the write beat, or one beat on where s < offset.
    reg [16*8*CANDIDATES-1:0] candidate_pixel;
    reg [8*CANDIDATES-1:0]    candidate_valid;
    reg [7:0]                 column_wraps;
    integer                   column;
    integer                   candidate;
    integer                   offset;
    integer                   lane;

    always @(*) begin
        candidate_pixel = {(16*8*CANDIDATES){1'b0}};
        candidate_valid = {(8*CANDIDATES){1'b0}};
        column_wraps = 8'd0;
        for (column = 0; column < 8; column = column + 1) begin
            for (offset = column + 1; offset < 8; offset = offset + 1) begin
                if (write_offset == offset[2:0]) begin
                    column_wraps[column] = 1'b1;
                end
            end
            for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1) begin
                for (offset = 0; offset < 8; offset = offset + 1) begin
                    lane = (column - offset + 8) % 8 + 8 * candidate;
                    if (write_offset == offset[2:0] && lane < LANES) begin
                        candidate_pixel[16*(CANDIDATES*column+candidate) +: 16] = lane_result[16*lane +: 16];
                        candidate_valid[CANDIDATES*column+candidate] = lane_valid[lane];
                    end
                end
            end
        end
    end

    // Write the pixel buffer
    wire [128*OUT_BEATS-1:0] buffer_data;
    wire [OUT_BEATS-1:0]     buffer_first;

    genvar b;
    genvar s;
    generate
        for (b = 0; b < OUT_BEATS; b = b + 1) begin : g_beat
            for (s = 0; s < 8; s = s + 1) begin : g_column
                reg  [15:0] pixel;
                reg                 hit;
                reg  [15:0]         hit_pixel;
                reg  [BEAT_BITS-1:0] landing_beat;
                wire                pixel_clk;
                integer             k;

                // Find the candidate that lands in this beat
                always @(*) begin
                    hit = 1'b0;
                    hit_pixel = candidate_pixel[16*CANDIDATES*s +: 16];
                    for (k = 0; k < CANDIDATES; k = k + 1) begin
                        landing_beat = write_beat + k[BEAT_BITS-1:0] + {{(BEAT_BITS-1){1'b0}}, column_wraps[s]};
                        if (candidate_valid[CANDIDATES*s+k] && landing_beat == b) begin
                            hit = 1'b1;
                            hit_pixel = candidate_pixel[16*(CANDIDATES*s+k) +: 16];
                        end
                    end
                end

                clock_gate u_pixel_gate (
                    .clk        (clk),
                    .enable     (hit),
                    .force_open (reset),
                    .scan_en    (scan_en),
                    .gated_clk  (pixel_clk)
                );

                always @(posedge pixel_clk) begin
                    pixel <= hit_pixel;
                end

                assign buffer_data[128*b+16*s +: 16] = pixel;

                // Mark the SOF beat in column 0
                if (s == 0) begin : g_first
                    reg first;

                    always @(posedge pixel_clk) begin
                        first <= first_c8 && write_offset == 3'd0 && write_beat == b;
                    end

                    assign buffer_first[b] = first;
                end
            end
        end
    endgenerate

    // Load the output register through gates opened by m_axis_tready
    // m_axis_tready reaches the gate enables without a register, because a
    // registered copy would send a beat twice or drop one.
    wire       start_of_frame = beat_ready & buffer_first[read_beat];
    wire [8:0] output_clk;

    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : g_output_gate
            clock_gate u_output_gate (
                .clk        (clk),
                .enable     (load),
                .force_open (reset),
                .scan_en    (scan_en),
                .gated_clk  (output_clk[g])
            );
        end

        for (g = 0; g < 8; g = g + 1) begin : g_output_pixel
            reg [15:0] pixel;

            always @(posedge output_clk[g]) begin
                pixel <= buffer_data[128*read_beat+16*g +: 16];
            end

            assign m_axis_tdata[16*g+15:16*g] = pixel;
        end
    endgenerate

    always @(posedge output_clk[8]) begin
        if (reset) begin
            m_axis_tvalid <= 1'b0;
        end else begin
            m_axis_tvalid <= beat_ready;
        end
        m_axis_tuser[0] <= start_of_frame;
        m_axis_tuser[16:1] <= start_of_frame ? next_scan_index : m_axis_tuser[16:1];
        m_axis_tlast <= sent_beats == 5'd31;
    end

    // Check latency, lane order and buffer room
    reg [6:0] done_history;
    /* verilator lint_off PROCASSINIT */
    reg       reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    // Arm the checks only once a reset has been seen, since the state before
    // the first reset is arbitrary
    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            done_history <= 7'd0;
        end else begin
            done_history <= {done_history[5:0], grp_done};
        end
    end

    wire [BEAT_BITS+3:0] buffered_pixels = write_pointer - {read_pointer, 3'b000};

    always @(posedge clk) begin
        if (!reset && reset_seen === 1'b1) begin
            // Results reach the pixel buffer 8 cycles after the grant register
            assert ((|lane_valid) == done_history[6]);
            // Valid lanes start at lane 0
            assert ((lane_valid & (lane_valid + 1'b1)) == {LANES{1'b0}});
            // The credits keep the buffer from overflowing
            assert ({1'b0, buffered_pixels} + {{BEAT_BITS{1'b0}}, 1'b0, pixel_count} <= PIXELS);
            // A frame starts on a beat that starts a row
            assert (!(first_c8 && (|lane_valid)) || write_offset == 3'd0);
            assert (!(move && start_of_frame) || sent_beats == 5'd0);
        end
    end

endmodule
