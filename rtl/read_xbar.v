// Read crossbar

module read_xbar #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire [15:0]          bank_ce,
    input  wire [15:0]          bank_we,
    input  wire [1023:0]        bank_rdata,
    input  wire [4*LANES-1:0]   rd_capture,
    input  wire [16*LANES-1:0]  rd_bank,
    input  wire [8*LANES-1:0]   rd_pixel,
    input  wire                 grp_done,
    input  wire [LANES-1:0]     grp_lane_valid,
    input  wire [4*LANES-1:0]   grp_zero,
    input  wire [8*LANES-1:0]   grp_fx,
    input  wire [8*LANES-1:0]   grp_fy,
    input  wire                 grp_first,
    input  wire [15:0]          grp_scan_index,
    output reg  [LANES-1:0]     lane_start,
    output wire [64*LANES-1:0]  lane_pixels,
    output reg  [8*LANES-1:0]   lane_fx,
    output reg  [8*LANES-1:0]   lane_fy,
    output reg                  group_valid,
    output reg                  group_first,
    output reg  [15:0]          group_scan_index
);

    localparam NEIGHBORS = 4 * LANES;

    // Flag the banks read in cycle 1
    reg  [15:0] bank_read;

    always @(posedge clk) begin
        if (reset) begin
            bank_read <= 16'd0;
        end else begin
            bank_read <= bank_ce & ~bank_we;
        end
    end

    // Capture read data behind a gate per bank
    wire [1023:0] read_data;

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_bank
            wire        read_clk;
            reg  [63:0] data;

            clock_gate u_read_gate (
                .clk        (clk),
                .enable     (bank_read[b]),
                .force_open (reset),
                .scan_en    (scan_en),
                .gated_clk  (read_clk)
            );

            always @(posedge read_clk) begin
                data <= bank_rdata[64*b+63:64*b];
            end

            assign read_data[64*b+63:64*b] = data;
        end
    endgenerate

    // Delay the neighbor selects to their stages
    reg  [NEIGHBORS-1:0]   capture_c2;
    reg  [NEIGHBORS-1:0]   capture_c3;
    reg  [NEIGHBORS-1:0]   capture_c4;
    reg  [4*NEIGHBORS-1:0] bank_c2;
    reg  [4*NEIGHBORS-1:0] bank_c3;
    reg  [2*NEIGHBORS-1:0] pixel_c2;
    reg  [2*NEIGHBORS-1:0] pixel_c3;
    reg  [2*NEIGHBORS-1:0] pixel_c4;

    always @(posedge clk) begin
        if (reset) begin
            capture_c2 <= {NEIGHBORS{1'b0}};
            capture_c3 <= {NEIGHBORS{1'b0}};
            capture_c4 <= {NEIGHBORS{1'b0}};
        end else begin
            capture_c2 <= rd_capture;
            capture_c3 <= capture_c2;
            capture_c4 <= capture_c3;
        end
    end

    always @(posedge clk) begin
        bank_c2 <= rd_bank;
        bank_c3 <= bank_c2;
        pixel_c2 <= rd_pixel;
        pixel_c3 <= pixel_c2;
        pixel_c4 <= pixel_c3;
    end

    // Delay the group fields, loading only behind a done token
    reg                  done_c2;
    reg                  done_c3;
    reg                  done_c4;
    reg  [LANES-1:0]     lane_valid_c2;
    reg  [LANES-1:0]     lane_valid_c3;
    reg  [LANES-1:0]     lane_valid_c4;
    reg  [NEIGHBORS-1:0] zero_c2;
    reg  [NEIGHBORS-1:0] zero_c3;
    reg  [NEIGHBORS-1:0] zero_c4;
    reg  [8*LANES-1:0]   fx_c2;
    reg  [8*LANES-1:0]   fx_c3;
    reg  [8*LANES-1:0]   fx_c4;
    reg  [8*LANES-1:0]   fy_c2;
    reg  [8*LANES-1:0]   fy_c3;
    reg  [8*LANES-1:0]   fy_c4;
    reg                  first_c2;
    reg                  first_c3;
    reg                  first_c4;
    reg  [15:0]          scan_index_c2;
    reg  [15:0]          scan_index_c3;
    reg  [15:0]          scan_index_c4;

    wire group_c2_clk;
    wire group_c3_clk;
    wire group_c4_clk;
    wire group_c5_clk;

    always @(posedge clk) begin
        if (reset) begin
            done_c2 <= 1'b0;
            done_c3 <= 1'b0;
            done_c4 <= 1'b0;
            group_valid <= 1'b0;
            lane_start <= {LANES{1'b0}};
        end else begin
            done_c2 <= grp_done;
            done_c3 <= done_c2;
            done_c4 <= done_c3;
            group_valid <= done_c4;
            lane_start <= done_c4 ? lane_valid_c4 : {LANES{1'b0}};
        end
    end

    clock_gate u_group_c2_gate (
        .clk        (clk),
        .enable     (grp_done),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (group_c2_clk)
    );

    clock_gate u_group_c3_gate (
        .clk        (clk),
        .enable     (done_c2),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (group_c3_clk)
    );

    clock_gate u_group_c4_gate (
        .clk        (clk),
        .enable     (done_c3),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (group_c4_clk)
    );

    clock_gate u_group_c5_gate (
        .clk        (clk),
        .enable     (done_c4),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (group_c5_clk)
    );

    always @(posedge group_c2_clk) begin
        lane_valid_c2 <= grp_lane_valid;
        zero_c2 <= grp_zero;
        fx_c2 <= grp_fx;
        fy_c2 <= grp_fy;
        first_c2 <= grp_first;
        scan_index_c2 <= grp_scan_index;
    end

    always @(posedge group_c3_clk) begin
        lane_valid_c3 <= lane_valid_c2;
        zero_c3 <= zero_c2;
        fx_c3 <= fx_c2;
        fy_c3 <= fy_c2;
        first_c3 <= first_c2;
        scan_index_c3 <= scan_index_c2;
    end

    always @(posedge group_c4_clk) begin
        lane_valid_c4 <= lane_valid_c3;
        zero_c4 <= zero_c3;
        fx_c4 <= fx_c3;
        fy_c4 <= fy_c3;
        first_c4 <= first_c3;
        scan_index_c4 <= scan_index_c3;
    end

    always @(posedge group_c5_clk) begin
        lane_fx <= fx_c4;
        lane_fy <= fy_c4;
        group_first <= first_c4;
        group_scan_index <= scan_index_c4;
    end

    // Select word by bank (stage A) and pixel by position (stage B)
    genvar n;
    generate
        for (n = 0; n < NEIGHBORS; n = n + 1) begin : g_neighbor
            wire       word_clk;
            wire       pixel_clk;
            wire       zero_fill = done_c4 & zero_c4[n];
            wire [3:0] bank_select = bank_c3[4*n+3:4*n];
            wire [1:0] pixel_select = pixel_c4[2*n+1:2*n];
            reg  [63:0] word;
            reg  [15:0] pixel;

            clock_gate u_word_gate (
                .clk        (clk),
                .enable     (capture_c3[n]),
                .force_open (reset),
                .scan_en    (scan_en),
                .gated_clk  (word_clk)
            );

            always @(posedge word_clk) begin
                word <= read_data[64*bank_select +: 64];
            end

            clock_gate u_pixel_gate (
                .clk        (clk),
                .enable     (capture_c4[n] | zero_fill),
                .force_open (reset),
                .scan_en    (scan_en),
                .gated_clk  (pixel_clk)
            );

            // Fill a neighbor that reads 0 when its group completes
            always @(posedge pixel_clk) begin
                if (zero_fill) begin
                    pixel <= 16'd0;
                end else begin
                    pixel <= word[16*pixel_select +: 16];
                end
            end

            assign lane_pixels[16*n+15:16*n] = pixel;
        end
    endgenerate

endmodule
