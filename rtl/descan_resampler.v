// Descan resampler top level

// Lane count of a derivative, given by its design file, since the bench
// instantiates the slice without a parameter override
`ifndef DSR_LANES
`define DSR_LANES 6
`endif

module descan_resampler #(
    parameter LANES = `DSR_LANES
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [127:0] s_axis_tdata,
    input  wire [16:0]  s_axis_tuser,
    input  wire         s_axis_tlast,

    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [127:0] m_axis_tdata,
    output wire [16:0]  m_axis_tuser,
    output wire         m_axis_tlast,

    input  wire [11:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam OUT_BEATS = 16;

    // Reset synchronizers
    wire clk_reset;
    wire pclk_reset;

    reset_sync u_reset_clk (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset     (clk_reset)
    );

    reset_sync u_reset_pclk (
        .clk       (pclk),
        .rst_n     (presetn),
        .test_mode (test_mode),
        .reset     (pclk_reset)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'b0;

    // Control and status
    wire         enable;
    wire         node_wr_valid;
    wire         node_wr_ready;
    wire [7:0]   node_wr_addr;
    wire [119:0] node_wr_data;
    wire         err_no_sof;
    wire         err_long_frame;
    wire         err_short_frame;
    wire         err_tlast_missing;
    wire         err_tlast_early;
    wire         err_map;
    wire         stall_event;
    wire         conflict_event;

    apb_regs #(
        .LANES (LANES)
    ) u_apb (
        .pclk              (pclk),
        .pclk_reset        (pclk_reset),
        .clk               (clk),
        .clk_reset         (clk_reset),
        .scan_en           (scan_en),
        .paddr             (paddr),
        .psel              (psel),
        .penable           (penable),
        .pwrite            (pwrite),
        .pwdata            (pwdata),
        .prdata            (prdata),
        .pready            (pready),
        .pslverr           (pslverr),
        .err_no_sof        (err_no_sof),
        .err_long_frame    (err_long_frame),
        .err_short_frame   (err_short_frame),
        .err_tlast_missing (err_tlast_missing),
        .err_tlast_early   (err_tlast_early),
        .err_map           (err_map),
        .stall_event       (stall_event),
        .conflict_event    (conflict_event),
        .enable            (enable),
        .node_wr_valid     (node_wr_valid),
        .node_wr_ready     (node_wr_ready),
        .node_wr_addr      (node_wr_addr),
        .node_wr_data      (node_wr_data)
    );

    // Input port
    wire         next_free;
    wire         beat_valid;
    wire         beat_ready;
    wire [127:0] beat_data;
    wire [7:0]   beat_row;
    wire [4:0]   beat_index;
    wire         frame_start;
    wire         map_request;
    wire [15:0]  map_request_index;
    wire         hold_writes;
    wire         map_take;
    wire         frame_end;
    wire [8:0]   frame_rows;

    stream_in u_stream_in (
        .clk               (clk),
        .reset             (clk_reset),
        .scan_en           (scan_en),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tlast      (s_axis_tlast),
        .enable            (enable),
        .next_free         (next_free),
        .map_take          (map_take),
        .beat_valid        (beat_valid),
        .beat_ready        (beat_ready),
        .beat_data         (beat_data),
        .beat_row          (beat_row),
        .beat_index        (beat_index),
        .frame_start       (frame_start),
        .map_request       (map_request),
        .map_request_index (map_request_index),
        .frame_end         (frame_end),
        .frame_rows        (frame_rows),
        .err_no_sof        (err_no_sof),
        .err_long_frame    (err_long_frame),
        .err_short_frame   (err_short_frame),
        .err_tlast_missing (err_tlast_missing),
        .err_tlast_early   (err_tlast_early),
        .stall_event       (stall_event)
    );

    // Coefficient table and interpolator
    wire         table_rd_valid;
    wire [7:0]   table_rd_addr;
    wire [119:0] table_rd_data;
    wire         map_valid;
    wire [19:0]  map_a00;
    wire [19:0]  map_a01;
    wire [19:0]  map_a10;
    wire [19:0]  map_a11;
    wire [19:0]  map_b0;
    wire [19:0]  map_b1;
    wire         map_ok;
    wire [15:0]  map_scan_index;

    coef_table u_coef_table (
        .clk           (clk),
        .reset         (clk_reset),
        .scan_en       (scan_en),
        .node_wr_valid (node_wr_valid),
        .node_wr_ready (node_wr_ready),
        .node_wr_addr  (node_wr_addr),
        .node_wr_data  (node_wr_data),
        .rd_valid      (table_rd_valid),
        .hold_writes   (hold_writes),
        .rd_addr       (table_rd_addr),
        .rd_data       (table_rd_data)
    );

    coef_interp u_coef (
        .clk               (clk),
        .reset             (clk_reset),
        .scan_en           (scan_en),
        .map_request       (map_request),
        .map_request_index (map_request_index),
        .frame_start       (frame_start),
        .next_free         (next_free),
        .hold_writes       (hold_writes),
        .table_rd_valid    (table_rd_valid),
        .table_rd_addr     (table_rd_addr),
        .table_rd_data     (table_rd_data),
        .map_valid         (map_valid),
        .map_take          (map_take),
        .map_a00           (map_a00),
        .map_a01           (map_a01),
        .map_a10           (map_a10),
        .map_a11           (map_a11),
        .map_b0            (map_b0),
        .map_b1            (map_b1),
        .map_ok            (map_ok),
        .map_scan_index    (map_scan_index),
        .err_map           (err_map)
    );

    // Row writer
    wire [15:0]   write_valid;
    wire [15:0]   write_priority;
    wire [127:0]  write_entry;
    wire [1023:0] write_data;
    wire [15:0]   write_grant;
    wire          mark_tag;
    wire [8:0]    mark_row;
    wire          frame_read;
    wire          frame_read_tag;
    wire [17:0]   rows_complete;
    wire [17:0]   rows_expected;

    row_writer u_row_writer (
        .clk            (clk),
        .reset          (clk_reset),
        .scan_en        (scan_en),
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

    // Coordinate generator
    wire                group_valid;
    wire                group_take;
    wire [30*LANES-1:0] group_x;
    wire [30*LANES-1:0] group_y;
    wire [LANES-1:0]    group_lane_valid;
    wire                group_first;
    wire                group_last;
    wire                group_ok;
    wire                group_tag;
    wire [15:0]         group_scan_index;
    wire [12:0]         group_floor_start;
    wire [12:0]         group_floor_end;
    wire [12:0]         group_floor_next_start;
    wire [12:0]         group_floor_next_end;

    coord_gen #(
        .LANES (LANES)
    ) u_coord (
        .clk                    (clk),
        .reset                  (clk_reset),
        .scan_en                (scan_en),
        .map_valid              (map_valid),
        .map_take               (map_take),
        .map_a00                (map_a00),
        .map_a01                (map_a01),
        .map_a10                (map_a10),
        .map_a11                (map_a11),
        .map_b0                 (map_b0),
        .map_b1                 (map_b1),
        .map_ok                 (map_ok),
        .map_scan_index         (map_scan_index),
        .frame_read             (frame_read),
        .group_valid            (group_valid),
        .group_take             (group_take),
        .group_x                (group_x),
        .group_y                (group_y),
        .group_lane_valid       (group_lane_valid),
        .group_first            (group_first),
        .group_last             (group_last),
        .group_ok               (group_ok),
        .group_tag              (group_tag),
        .group_scan_index       (group_scan_index),
        .group_floor_start      (group_floor_start),
        .group_floor_end        (group_floor_end),
        .group_floor_next_start (group_floor_next_start),
        .group_floor_next_end   (group_floor_next_end)
    );

    // Fetch scheduler
    wire                credit_return;
    wire [15:0]         bank_ce;
    wire [15:0]         bank_we;
    wire [127:0]        bank_addr;
    wire [1023:0]       bank_wdata;
    wire [4*LANES-1:0]  rd_capture;
    wire [16*LANES-1:0] rd_bank;
    wire [8*LANES-1:0]  rd_pixel;
    wire                grp_done;
    wire [LANES-1:0]    grp_lane_valid;
    wire [4*LANES-1:0]  grp_zero;
    wire [8*LANES-1:0]  grp_fx;
    wire [8*LANES-1:0]  grp_fy;
    wire                grp_first;
    wire [15:0]         grp_scan_index;

    fetch_sched #(
        .LANES     (LANES),
        .OUT_BEATS (OUT_BEATS)
    ) u_sched (
        .clk                    (clk),
        .reset                  (clk_reset),
        .scan_en                (scan_en),
        .group_valid            (group_valid),
        .group_take             (group_take),
        .group_x                (group_x),
        .group_y                (group_y),
        .group_lane_valid       (group_lane_valid),
        .group_first            (group_first),
        .group_last             (group_last),
        .group_ok               (group_ok),
        .group_tag              (group_tag),
        .group_scan_index       (group_scan_index),
        .group_floor_start      (group_floor_start),
        .group_floor_end        (group_floor_end),
        .group_floor_next_start (group_floor_next_start),
        .group_floor_next_end   (group_floor_next_end),
        .write_valid            (write_valid),
        .write_priority         (write_priority),
        .write_entry            (write_entry),
        .write_data             (write_data),
        .write_grant            (write_grant),
        .rows_complete          (rows_complete),
        .rows_expected          (rows_expected),
        .mark_tag               (mark_tag),
        .mark_row               (mark_row),
        .frame_read             (frame_read),
        .frame_read_tag         (frame_read_tag),
        .credit_return          (credit_return),
        .bank_ce                (bank_ce),
        .bank_we                (bank_we),
        .bank_addr              (bank_addr),
        .bank_wdata             (bank_wdata),
        .rd_capture             (rd_capture),
        .rd_bank                (rd_bank),
        .rd_pixel               (rd_pixel),
        .grp_done               (grp_done),
        .grp_lane_valid         (grp_lane_valid),
        .grp_zero               (grp_zero),
        .grp_fx                 (grp_fx),
        .grp_fy                 (grp_fy),
        .grp_first              (grp_first),
        .grp_scan_index         (grp_scan_index),
        .conflict_event         (conflict_event)
    );

    // Row window banks
    wire [1023:0] bank_rdata;

    genvar bank;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
            wire bank_clk;

            // Clock the macro only in the cycles in which it is read or written
            clock_gate u_clock_gate (
                .clk        (clk),
                .enable     (bank_ce[bank]),
                .force_open (clk_reset),
                .scan_en    (scan_en),
                .gated_clk  (bank_clk)
            );

            sram_256x64 u_bank (
                .clk   (bank_clk),
                .ce    (bank_ce[bank]),
                .we    (bank_we[bank]),
                .addr  (bank_addr[8*bank+7:8*bank]),
                .wdata (bank_wdata[64*bank+63:64*bank]),
                .rdata (bank_rdata[64*bank+63:64*bank])
            );
        end
    endgenerate

    // Read crossbar
    wire [LANES-1:0]    lane_start;
    wire [64*LANES-1:0] lane_pixels;
    wire [8*LANES-1:0]  lane_fx;
    wire [8*LANES-1:0]  lane_fy;
    wire                group_out_valid;
    wire                group_out_first;
    wire [15:0]         group_out_scan_index;

    read_xbar #(
        .LANES (LANES)
    ) u_xbar (
        .clk              (clk),
        .reset            (clk_reset),
        .scan_en          (scan_en),
        .bank_ce          (bank_ce),
        .bank_we          (bank_we),
        .bank_rdata       (bank_rdata),
        .rd_capture       (rd_capture),
        .rd_bank          (rd_bank),
        .rd_pixel         (rd_pixel),
        .grp_done         (grp_done),
        .grp_lane_valid   (grp_lane_valid),
        .grp_zero         (grp_zero),
        .grp_fx           (grp_fx),
        .grp_fy           (grp_fy),
        .grp_first        (grp_first),
        .grp_scan_index   (grp_scan_index),
        .lane_start       (lane_start),
        .lane_pixels      (lane_pixels),
        .lane_fx          (lane_fx),
        .lane_fy          (lane_fy),
        .group_valid      (group_out_valid),
        .group_first      (group_out_first),
        .group_scan_index (group_out_scan_index)
    );

    // Bilinear lanes
    wire [LANES-1:0]    lane_valid;
    wire [16*LANES-1:0] lane_result;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            bilinear_lane u_lane (
                .clk                (clk),
                .reset              (clk_reset),
                .scan_en            (scan_en),
                .start              (lane_start[lane]),
                .pixel_top_left     (lane_pixels[64*lane+15:64*lane]),
                .pixel_top_right    (lane_pixels[64*lane+31:64*lane+16]),
                .pixel_bottom_left  (lane_pixels[64*lane+47:64*lane+32]),
                .pixel_bottom_right (lane_pixels[64*lane+63:64*lane+48]),
                .fx                 (lane_fx[8*lane+7:8*lane]),
                .fy                 (lane_fy[8*lane+7:8*lane]),
                .result             (lane_result[16*lane+15:16*lane]),
                .result_valid       (lane_valid[lane])
            );
        end
    endgenerate

    // Output buffer
    out_buffer #(
        .LANES     (LANES),
        .OUT_BEATS (OUT_BEATS)
    ) u_out (
        .clk              (clk),
        .reset            (clk_reset),
        .scan_en          (scan_en),
        .grp_done         (grp_done),
        .group_valid      (group_out_valid),
        .group_first      (group_out_first),
        .group_scan_index (group_out_scan_index),
        .lane_valid       (lane_valid),
        .lane_result      (lane_result),
        .m_axis_tready    (m_axis_tready),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tuser     (m_axis_tuser),
        .m_axis_tlast     (m_axis_tlast),
        .credit_return    (credit_return)
    );

endmodule
