// Coordinate generator

module coord_gen #(
    parameter LANES = 8
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  map_valid,
    output wire                  map_take,
    input  wire [19:0]           map_a00,
    input  wire [19:0]           map_a01,
    input  wire [19:0]           map_a10,
    input  wire [19:0]           map_a11,
    input  wire [19:0]           map_b0,
    input  wire [19:0]           map_b1,
    input  wire                  map_ok,
    input  wire [15:0]           map_scan_index,
    input  wire                  frame_read,
    output reg                   group_valid,
    input  wire                  group_take,
    output reg  [30*LANES-1:0]   group_x,
    output reg  [30*LANES-1:0]   group_y,
    output reg  [LANES-1:0]      group_lane_valid,
    output reg                   group_first,
    output reg                   group_last,
    output reg                   group_ok,
    output reg                   group_tag,
    output reg  [15:0]           group_scan_index,
    output reg  [12:0]           group_floor_start,
    output reg  [12:0]           group_floor_end,
    output reg  [12:0]           group_floor_next_start,
    output reg  [12:0]           group_floor_next_end
);

    localparam GROUPS = (256 + LANES - 1) / LANES;
    localparam LAST_LANES = 256 - (GROUPS - 1) * LANES;
    localparam [31:0] LAST_GROUP_WIDE = GROUPS - 1;
    localparam [5:0] LAST_GROUP = LAST_GROUP_WIDE[5:0];
    localparam [31:0] LAST_SETUP_WIDE = LANES - 1;
    localparam [3:0] LAST_SETUP = LAST_SETUP_WIDE[3:0];
    localparam [LANES-1:0] LAST_MASK = {LANES{1'b1}} >> (LANES - LAST_LANES);

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_SETUP = 2'd1;
    localparam [1:0] STATE_RUN   = 2'd2;
    localparam [1:0] STATE_DRAIN = 2'd3;

    // Sequence state
    reg [1:0]   state;
    reg [3:0]   setup_count;
    reg [5:0]   group_index;
    reg [7:0]   row_index;

    // Frame map, extended to s12.17
    reg [24:0]  column_x;
    reg [29:0]  column_y;
    reg [29:0]  step_row_x;
    reg [29:0]  step_row_y;

    // Lane multiples of the column steps, built by addition
    reg [24:0]  lane_x [0:LANES-1];
    reg [24:0]  lane_y [0:LANES-1];
    reg [24:0]  sum_x;
    reg [24:0]  sum_y;
    reg [29:0]  span_y;

    // Position of the current group and row
    reg [29:0]  start_x;
    reg [29:0]  start_y;
    reg [29:0]  row_x;
    reg [29:0]  row_y;
    reg [29:0]  row_end_y;
    reg [29:0]  next_y;
    reg [29:0]  next_end_y;

    wire        setup;
    wire        setup_done;
    wire        advance;
    wire        row_done;
    wire        frame_done;
    wire [29:0] b0_wide;
    wire [29:0] b1_wide;
    wire [29:0] row_x_next;
    wire [29:0] row_y_next;
    wire [29:0] step_x;
    wire [29:0] step_y;
    wire        map_clk;
    wire        lane_clk;
    wire        position_clk;
    wire        group_clk;

    assign map_take = map_valid & (state == STATE_IDLE);
    assign setup = (state == STATE_SETUP);
    assign setup_done = setup & (setup_count == LAST_SETUP);
    assign advance = (state == STATE_RUN) & (~group_valid | group_take);
    assign row_done = (group_index == LAST_GROUP);
    assign frame_done = row_done & (row_index == 8'd255);

    // Step through setup, the frame's groups, and the wait for its last grant
    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
            setup_count <= 4'd0;
            group_index <= 6'd0;
            row_index <= 8'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (map_valid) begin
                        state <= STATE_SETUP;
                    end
                    setup_count <= 4'd0;
                    group_index <= 6'd0;
                    row_index <= 8'd0;
                end
                STATE_SETUP: begin
                    setup_count <= setup_count + 4'd1;
                    if (setup_done) begin
                        state <= STATE_RUN;
                    end
                end
                STATE_RUN: begin
                    if (advance) begin
                        if (row_done) begin
                            group_index <= 6'd0;
                            row_index <= row_index + 8'd1;
                        end else begin
                            group_index <= group_index + 6'd1;
                        end
                        if (frame_done) begin
                            state <= STATE_DRAIN;
                        end
                    end
                end
                default: begin
                    if (frame_read) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Switch the frame tag with every map taken
    always @(posedge clk) begin
        if (reset) begin
            group_tag <= 1'b1;
        end else if (map_take) begin
            group_tag <= ~group_tag;
        end
    end

    // Take the map
    assign b0_wide = {{3{map_b0[19]}}, map_b0, 7'd0};
    assign b1_wide = {{3{map_b1[19]}}, map_b1, 7'd0};

    clock_gate u_map_gate (
        .clk        (clk),
        .enable     (map_take),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (map_clk)
    );

    always @(posedge map_clk) begin
        column_x <= {{5{map_a00[19]}}, map_a00};
        step_row_x <= {{10{map_a01[19]}}, map_a01};
        step_row_y <= {{10{map_a11[19]}}, map_a11};
        column_y <= {{10{map_a10[19]}}, map_a10};
        group_ok <= map_ok;
        group_scan_index <= map_scan_index;
    end

    // Build 0, a, 2a, ... (LANES-1)a in a shift chain, leaving LANES a in the sum
    clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (map_take | setup),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (lane_clk)
    );

    integer i;
    always @(posedge lane_clk) begin
        if (map_take) begin
            sum_x <= 25'd0;
            sum_y <= 25'd0;
        end else begin
            sum_x <= sum_x + column_x;
            sum_y <= sum_y + column_y[24:0];
            lane_x[LANES-1] <= sum_x;
            lane_y[LANES-1] <= sum_y;
            for (i = 0; i < LANES - 1; i = i + 1) begin
                lane_x[i] <= lane_x[i + 1];
                lane_y[i] <= lane_y[i + 1];
            end
            span_y <= {column_y[21:0], 8'd0} - column_y;
        end
    end

    // Move the position: setup, next group, or next row
    assign step_x = {{5{sum_x[24]}}, sum_x};
    assign step_y = {{5{sum_y[24]}}, sum_y};
    assign row_x_next = row_x + step_row_x;
    assign row_y_next = row_y + step_row_y;

    clock_gate u_position_gate (
        .clk        (clk),
        .enable     (map_take | setup | advance),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (position_clk)
    );

    always @(posedge position_clk) begin
        if (map_take) begin
            start_x <= b0_wide;
            start_y <= b1_wide;
            row_x <= b0_wide;
            row_y <= b1_wide;
        end else if (setup) begin
            row_end_y <= row_y + span_y;
            next_y <= row_y + step_row_y;
            next_end_y <= next_y + span_y;
        end else if (row_done) begin
            start_x <= row_x_next;
            start_y <= row_y_next;
            row_x <= row_x_next;
            row_y <= row_y_next;
            row_end_y <= row_end_y + step_row_y;
            next_y <= next_y + step_row_y;
            next_end_y <= next_end_y + step_row_y;
        end else begin
            start_x <= start_x + step_x;
            start_y <= start_y + step_y;
        end
    end

    // Form each lane's coordinates and the row-end values of the low-water mark
    clock_gate u_group_gate (
        .clk        (clk),
        .enable     (advance),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (group_clk)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_sum
            always @(posedge group_clk) begin
                group_x[30*lane +: 30] <= start_x + {{5{lane_x[lane][24]}}, lane_x[lane]};
                group_y[30*lane +: 30] <= start_y + {{5{lane_y[lane][24]}}, lane_y[lane]};
            end
        end
    endgenerate

    always @(posedge group_clk) begin
        group_lane_valid <= row_done ? LAST_MASK : {LANES{1'b1}};
        group_first <= (group_index == 6'd0) && (row_index == 8'd0);
        group_last <= frame_done;
        group_floor_start <= start_y[29:17];
        group_floor_end <= row_end_y[29:17];
        group_floor_next_start <= next_y[29:17];
        group_floor_next_end <= next_end_y[29:17];
    end

    always @(posedge clk) begin
        if (reset) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= advance | (group_valid & ~group_take);
        end
    end

endmodule
