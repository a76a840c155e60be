// Bilinear interpolation lane

module bilinear_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        start,
    input  wire [15:0] pixel_top_left,
    input  wire [15:0] pixel_top_right,
    input  wire [15:0] pixel_bottom_left,
    input  wire [15:0] pixel_bottom_right,
    input  wire [7:0]  fx,
    input  wire [7:0]  fy,
    output reg  [15:0] result,
    output reg         result_valid
);

    reg         horizontal_valid;
    reg         vertical_valid;
    reg  [23:0] top_sum;
    reg  [23:0] top_carry;
    reg  [23:0] bottom_sum;
    reg  [23:0] bottom_carry;
    reg  [7:0]  fy_held;
    reg  [95:0] vertical_rows;

    wire        horizontal_clk;
    wire        vertical_clk;
    wire        round_clk;

    // Pass the valid token down the stages
    always @(posedge clk) begin
        if (reset) begin
            horizontal_valid <= 1'b0;
            vertical_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            horizontal_valid <= start;
            vertical_valid <= horizontal_valid;
            result_valid <= vertical_valid;
        end
    end

    // Gate each stage by its token
    clock_gate u_horizontal_gate (
        .clk        (clk),
        .enable     (start),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (horizontal_clk)
    );

    clock_gate u_vertical_gate (
        .clk        (clk),
        .enable     (horizontal_valid),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (vertical_clk)
    );

    clock_gate u_round_gate (
        .clk        (clk),
        .enable     (vertical_valid),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (round_clk)
    );

    // Form one row per weight bit
    // A row takes the far value where its bit of the weight is set and the
    // near value where it is clear. The eight rows sum to
    // near*(255-f) + far*f, and a ninth row of near completes 256-f.
    function [287:0] weight_rows;
        input [31:0] near;
        input [31:0] far;
        input [7:0]  fraction;
        integer      j;
        begin
            weight_rows[287:256] = near;
            for (j = 0; j < 8; j = j + 1) begin
                weight_rows[32*j +: 32] = (fraction[j] ? far : near) << j;
            end
        end
    endfunction

    // Reduce rows in carry-save form
    // The rows stay in carry-save form across the stage registers, because
    // one full multiply-add per stage does not fit the period.
    function [63:0] compress;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        begin
            compress[31:0] = a ^ b ^ c;
            compress[63:32] = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    function [95:0] reduce_to_three;
        input [287:0] rows;
        reg   [63:0]  level1_a;
        reg   [63:0]  level1_b;
        reg   [63:0]  level1_c;
        reg   [63:0]  level2_a;
        reg   [63:0]  level2_b;
        reg   [63:0]  level3;
        begin
            level1_a = compress(rows[31:0], rows[63:32], rows[95:64]);
            level1_b = compress(rows[127:96], rows[159:128], rows[191:160]);
            level1_c = compress(rows[223:192], rows[255:224], rows[287:256]);
            level2_a = compress(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
            level2_b = compress(level1_b[63:32], level1_c[31:0], level1_c[63:32]);
            level3 = compress(level2_a[31:0], level2_a[63:32], level2_b[31:0]);
            reduce_to_three = {level2_b[63:32], level3};
        end
    endfunction

    function [63:0] reduce_to_two;
        input [287:0] rows;
        reg   [95:0]  three;
        begin
            three = reduce_to_three(rows);
            reduce_to_two = compress(three[31:0], three[63:32], three[95:64]);
        end
    endfunction

    // Interpolate along x
    // Both rows of a sum stay below 2^24, so bits 31:24 are always zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] top_rows = reduce_to_two(weight_rows({16'd0, pixel_top_left}, {16'd0, pixel_top_right}, fx));
    wire [63:0] bottom_rows = reduce_to_two(weight_rows({16'd0, pixel_bottom_left}, {16'd0, pixel_bottom_right}, fx));
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge horizontal_clk) begin
        top_sum <= top_rows[23:0];
        top_carry <= top_rows[55:32];
        bottom_sum <= bottom_rows[23:0];
        bottom_carry <= bottom_rows[55:32];
        fy_held <= fy;
    end

    // Interpolate along y
    wire [23:0] top = top_sum + top_carry;
    wire [23:0] bottom = bottom_sum + bottom_carry;

    always @(posedge vertical_clk) begin
        vertical_rows <= reduce_to_three(weight_rows({8'd0, top}, {8'd0, bottom}, fy_held));
    end

    // Round half up to 16 bits
    // Bits 15:0 of the rounded sum are dropped, since the result is its top half.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] rounded = vertical_rows[31:0] + vertical_rows[63:32] + vertical_rows[95:64] + 32'd32768;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge round_clk) begin
        result <= rounded[31:16];
    end

endmodule
