// Fetch scheduler

module fetch_sched #(
    parameter LANES = 8,
    parameter OUT_BEATS = 16
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  group_valid,
    output wire                  group_take,
    // The scheduler needs only the integer part and the eight weight bits of each coordinate
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [30*LANES-1:0]   group_x,
    input  wire [30*LANES-1:0]   group_y,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [LANES-1:0]      group_lane_valid,
    input  wire                  group_first,
    input  wire                  group_last,
    input  wire                  group_ok,
    input  wire                  group_tag,
    input  wire [15:0]           group_scan_index,
    input  wire [12:0]           group_floor_start,
    input  wire [12:0]           group_floor_end,
    input  wire [12:0]           group_floor_next_start,
    input  wire [12:0]           group_floor_next_end,
    input  wire [15:0]           write_valid,
    input  wire [15:0]           write_priority,
    input  wire [127:0]          write_entry,
    input  wire [1023:0]         write_data,
    output wire [15:0]           write_grant,
    input  wire [17:0]           rows_complete,
    input  wire [17:0]           rows_expected,
    output reg                   mark_tag,
    output reg  [8:0]            mark_row,
    output reg                   frame_read,
    output reg                   frame_read_tag,
    input  wire                  credit_return,
    output reg  [15:0]           bank_ce,
    output wire [15:0]           bank_we,
    output wire [127:0]          bank_addr,
    output wire [1023:0]         bank_wdata,
    output reg  [4*LANES-1:0]    rd_capture,
    output reg  [16*LANES-1:0]   rd_bank,
    output reg  [8*LANES-1:0]    rd_pixel,
    output reg                   grp_done,
    output reg  [LANES-1:0]      grp_lane_valid,
    output reg  [4*LANES-1:0]    grp_zero,
    output reg  [8*LANES-1:0]    grp_fx,
    output reg  [8*LANES-1:0]    grp_fy,
    output reg                   grp_first,
    output reg  [15:0]           grp_scan_index,
    output reg                   conflict_event
);

    localparam REQUESTS = 4 * LANES;
    localparam GROUPS = (256 + LANES - 1) / LANES;
    localparam LAST_LANES = 256 - (GROUPS - 1) * LANES;
    localparam [8:0] CREDITS = OUT_BEATS * 8;
    localparam [31:0] LANES_WIDE = LANES;
    localparam [8:0] LANES_CREDIT = LANES_WIDE[8:0];

    // Cycle -1: the next group, waiting for its rows and credits
    reg                   wait_valid;
    reg  [4*REQUESTS-1:0] wait_bank;
    reg  [8*REQUESTS-1:0] wait_entry;
    reg  [2*REQUESTS-1:0] wait_pixel;
    reg  [REQUESTS-1:0]   wait_inside;
    reg  [8*LANES-1:0]    wait_row_low;
    reg  [8*LANES-1:0]    wait_row_high;
    reg  [8*LANES-1:0]    wait_fx;
    reg  [8*LANES-1:0]    wait_fy;
    reg  [LANES-1:0]      wait_lane_valid;
    reg                   wait_first;
    reg                   wait_last;
    reg                   wait_ok;
    reg                   wait_tag;
    reg  [15:0]           wait_scan_index;
    reg  [3:0]            wait_lanes;
    reg  [12:0]           wait_floor_first;
    reg  [12:0]           wait_floor_last;
    reg  [12:0]           wait_floor_row;
    reg  [12:0]           wait_floor_next;

    // Cycle 0: the group being granted
    reg                   grant_valid;
    reg  [REQUESTS-1:0]   pending;
    reg  [4*REQUESTS-1:0] grant_bank;
    reg  [16*REQUESTS-1:0] grant_bank_hot;
    reg  [8*REQUESTS-1:0] grant_entry;
    reg  [2*REQUESTS-1:0] grant_pixel;
    reg  [REQUESTS-1:0]   grant_zero;
    reg  [8*LANES-1:0]    grant_fx;
    reg  [8*LANES-1:0]    grant_fy;
    reg  [LANES-1:0]      grant_lane_valid;
    reg                   grant_first;
    reg                   grant_last;
    reg                   grant_tag;
    reg  [15:0]           grant_scan_index;
    reg  [8:0]            grant_mark;

    // Credits and the low-water mark
    reg  [8:0]            credits;
    reg  [8:0]            wait_mark;
    reg                   wait_mark_valid;

    wire                  wait_load;
    wire                  enter;
    wire                  wait_clk;
    wire                  enter_clk;
    wire [12:0]           lane_floor [0:LANES-1];
    wire [4*REQUESTS-1:0] next_bank;
    wire [8*REQUESTS-1:0] next_entry;
    wire [2*REQUESTS-1:0] next_pixel;
    wire [REQUESTS-1:0]   next_inside;
    wire [8*LANES-1:0]    next_row_low;
    wire [8*LANES-1:0]    next_row_high;
    wire [8*LANES-1:0]    next_fx;
    wire [8*LANES-1:0]    next_fy;
    wire [12:0]           floor_first;
    wire [12:0]           floor_last;
    wire [12:0]           next_floor_row;
    wire [12:0]           next_floor_next;
    reg  [3:0]            next_lanes;
    reg  [8:0]            rows_done;
    reg  [8:0]            rows_final;
    wire [13:0]           rows_done_below;
    wire                  rows_ready;
    wire                  credit_ready;
    wire [REQUESTS-1:0]   request;
    wire [12:0]           floor_low;
    wire [8:0]            mark_candidate;
    wire [REQUESTS-1:0]   lower_block;
    wire [REQUESTS-1:0]   conflict_left;
    wire [REQUESTS-1:0]   first_of_bank;
    wire [REQUESTS-1:0]   held;
    wire [16*REQUESTS-1:0] wait_bank_hot;
    wire [REQUESTS-1:0]   grant;
    wire                  blocked;
    wire                  grant_done;
    wire                  frame_last;
    wire [15:0]           write_hold;
    reg  [15:0]           bank_read;
    reg  [127:0]          read_addr;
    wire [8:0]            mark_source;
    wire                  mark_update;
    wire [8:0]            mark_raised;
    wire [8:0]            credits_returned;
    wire [8:0]            credits_spent;

    genvar i;
    genvar j;

    // Accept a group when the wait stage is free or moves on
    assign wait_load = ~wait_valid | enter;
    assign group_take = group_valid & wait_load;

    // Form the four neighbors of each lane and their bank words
    genvar lane;
    genvar k;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : neighbor
            wire [12:0] x0;
            wire [12:0] y0;
            wire [7:0]  x1;
            wire [7:0]  y1;
            wire        x0_inside;
            wire        x1_inside;
            wire        y0_inside;
            wire        y1_inside;
            wire        lane_on;

            assign x0 = group_x[30*lane + 17 +: 13];
            assign y0 = group_y[30*lane + 17 +: 13];
            assign x1 = x0[7:0] + 8'd1;
            assign y1 = y0[7:0] + 8'd1;
            assign x0_inside = (x0[12:8] == 5'd0);
            assign x1_inside = ((x0[12:8] == 5'd0) && (x0[7:0] != 8'hff)) || (x0 == 13'h1fff);
            assign y0_inside = (y0[12:8] == 5'd0);
            assign y1_inside = ((y0[12:8] == 5'd0) && (y0[7:0] != 8'hff)) || (y0 == 13'h1fff);
            assign lane_on = group_lane_valid[lane] & group_ok;
            assign lane_floor[lane] = y0;

            assign next_fx[8*lane +: 8] = group_x[30*lane + 9 +: 8];
            assign next_fy[8*lane +: 8] = group_y[30*lane + 9 +: 8];
            assign next_row_low[8*lane +: 8] = y0[7:0];
            assign next_row_high[8*lane +: 8] = y1;

            for (k = 0; k < 4; k = k + 1) begin : corner
                wire [7:0] column;
                wire [5:0] row;

                assign column = k[0] ? x1 : x0[7:0];
                assign row = k[1] ? y1[5:0] : y0[5:0];
                assign next_bank[4*(4*lane + k) +: 4] = {row[1:0], column[3:2]};
                assign next_entry[8*(4*lane + k) +: 8] = {row[5:2], column[7:4]};
                assign next_pixel[2*(4*lane + k) +: 2] = column[1:0];
                assign next_inside[4*lane + k] = lane_on & (k[0] ? x1_inside : x0_inside) & (k[1] ? y1_inside : y0_inside);
            end
        end
    endgenerate

    // Bound the rows that the group reads by its first and last valid lanes, since y is linear in u
    assign floor_first = lane_floor[0];
    assign floor_last = group_lane_valid[LANES-1] ? lane_floor[LANES-1] : lane_floor[LAST_LANES-1];

    // Reduce the mark terms in pairs
    assign next_floor_row = ($signed(group_floor_start) < $signed(group_floor_end)) ? group_floor_start : group_floor_end;
    assign next_floor_next = ($signed(group_floor_next_start) < $signed(group_floor_next_end)) ? group_floor_next_start : group_floor_next_end;

    integer n;
    always @(*) begin
        next_lanes = 4'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            next_lanes = next_lanes + {3'd0, group_lane_valid[n]};
        end
    end

    // Register the wait stage
    clock_gate u_wait_gate (
        .clk        (clk),
        .enable     (group_take),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (wait_clk)
    );

    always @(posedge wait_clk) begin
        wait_bank <= next_bank;
        wait_entry <= next_entry;
        wait_pixel <= next_pixel;
        wait_inside <= next_inside;
        wait_row_low <= next_row_low;
        wait_row_high <= next_row_high;
        wait_fx <= next_fx;
        wait_fy <= next_fy;
        wait_lane_valid <= group_lane_valid;
        wait_first <= group_first;
        wait_last <= group_last;
        wait_ok <= group_ok;
        wait_tag <= group_tag;
        wait_scan_index <= group_scan_index;
        wait_lanes <= next_lanes;
        wait_floor_first <= floor_first;
        wait_floor_last <= floor_last;
        wait_floor_row <= next_floor_row;
        wait_floor_next <= next_floor_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            wait_valid <= 1'b0;
        end else begin
            wait_valid <= group_take | (wait_valid & ~enter);
        end
    end

    // Sample the row counts of the frame in progress. Counts one cycle old are safe, because
    // complete rows only rise and expected rows fall once, to their final value.
    always @(posedge clk) begin
        rows_done <= group_tag ? rows_complete[17:9] : rows_complete[8:0];
        rows_final <= group_tag ? rows_expected[17:9] : rows_expected[8:0];
    end

    // Check that every row the group reads is complete, or will never be
    assign rows_done_below = {5'd0, rows_done} - 14'd1;
    assign rows_ready = ~wait_ok
                      | (($signed({wait_floor_first[12], wait_floor_first}) < $signed(rows_done_below))
                         & ($signed({wait_floor_last[12], wait_floor_last}) < $signed(rows_done_below)))
                      | (($signed(wait_floor_first) >= $signed({4'd0, rows_final}))
                         & ($signed(wait_floor_last) >= $signed({4'd0, rows_final})))
                      | (rows_done >= rows_final);

    // Check the output credit against a full group, to keep the compare off the entry path
    assign credit_ready = (credits >= LANES_CREDIT);

    // Request only neighbors in complete rows of the frame
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : row_check
            wire low_in;
            wire high_in;

            assign low_in = ({1'b0, wait_row_low[8*lane +: 8]} < rows_final);
            assign high_in = ({1'b0, wait_row_high[8*lane +: 8]} < rows_final);
            assign request[4*lane + 0] = wait_inside[4*lane + 0] & low_in;
            assign request[4*lane + 1] = wait_inside[4*lane + 1] & low_in;
            assign request[4*lane + 2] = wait_inside[4*lane + 2] & high_in;
            assign request[4*lane + 3] = wait_inside[4*lane + 3] & high_in;
        end
    endgenerate

    // Clamp the group's mark candidate to 0 to 256
    assign floor_low = ($signed(wait_floor_row) < $signed(wait_floor_next)) ? wait_floor_row : wait_floor_next;
    assign mark_candidate = ~wait_ok ? 9'd256
                          : floor_low[12] ? 9'd0
                          : ($signed(floor_low) > $signed(13'd256)) ? 9'd256
                          : floor_low[8:0];

    // Enter cycle 0 when the group is ready and the granting stage is free or finishing
    assign enter = wait_valid & rows_ready & credit_ready & (~grant_valid | grant_done);

    // Register the group for granting, with its conflict matrix
    clock_gate u_enter_gate (
        .clk        (clk),
        .enable     (enter),
        .force_open (reset),
        .scan_en    (scan_en),
        .gated_clk  (enter_clk)
    );

    // Decode each request's bank here, off the grant path
    generate
        for (i = 0; i < REQUESTS; i = i + 1) begin : decode
            for (j = 0; j < 16; j = j + 1) begin : bank
                assign wait_bank_hot[16*i + j] = (wait_bank[4*i +: 4] == j);
            end
        end
    endgenerate

    always @(posedge enter_clk) begin
        grant_bank <= wait_bank;
        grant_bank_hot <= wait_bank_hot;
        grant_entry <= wait_entry;
        grant_pixel <= wait_pixel;
        grant_zero <= ~request;
        grant_fx <= wait_fx;
        grant_fy <= wait_fy;
        grant_lane_valid <= wait_lane_valid;
        grant_first <= wait_first;
        grant_last <= wait_last;
        grant_tag <= wait_tag;
        grant_scan_index <= wait_scan_index;
        grant_mark <= mark_candidate;
    end

    // Grant each request unless a lower pending request needs another entry of its bank,
    // or a priority write holds its bank. Requests of one lane never share a bank.
    assign write_hold = write_valid & write_priority;

    generate
        for (i = 0; i < REQUESTS; i = i + 1) begin : request_grant
            wire [REQUESTS-1:0] lower;

            wire [REQUESTS-1:0] pair_pending;

            for (j = 0; j < REQUESTS; j = j + 1) begin : pair
                if (j < i && (j / 4) != (i / 4)) begin : compare
                    reg conflict;

                    always @(posedge enter_clk) begin
                        conflict <= (wait_bank[4*j +: 4] == wait_bank[4*i +: 4]) && (wait_entry[8*j +: 8] != wait_entry[8*i +: 8]);
                    end

                    assign lower[j] = pending[j] & conflict;
                    assign pair_pending[j] = pending[j] & pending[i] & conflict;
                end else begin : none
                    assign lower[j] = 1'b0;
                    assign pair_pending[j] = 1'b0;
                end
            end

            assign lower_block[i] = |lower;
            assign conflict_left[i] = |pair_pending;
            assign first_of_bank[i] = pending[i] & ~lower_block[i];
            assign held[i] = |(write_hold & grant_bank_hot[16*i +: 16]);
            assign grant[i] = first_of_bank[i] & ~held[i];
        end
    endgenerate

    // Retire the group once nothing is left pending. A read stays pending exactly when it
    // conflicts with another pending read or a priority write holds its bank.
    assign blocked = (|conflict_left) | (|(write_hold & bank_read));
    assign grant_done = grant_valid & ~blocked;
    assign frame_last = grant_done & grant_last;

    always @(posedge clk) begin
        if (reset) begin
            grant_valid <= 1'b0;
            pending <= {REQUESTS{1'b0}};
        end else begin
            grant_valid <= enter | (grant_valid & ~grant_done);
            pending <= enter ? request : (pending & ~grant);
        end
    end

    // Find the banks that the pending reads use, and the entry that each bank reads. The
    // address skips the priority hold, because a held bank takes the write address anyway.
    integer b;
    integer r;
    always @(*) begin
        bank_read = 16'd0;
        read_addr = 128'd0;
        for (b = 0; b < 16; b = b + 1) begin
            for (r = 0; r < REQUESTS; r = r + 1) begin
                bank_read[b] = bank_read[b] | (pending[r] & grant_bank_hot[16*r + b]);
                read_addr[8*b +: 8] = read_addr[8*b +: 8] | ({8{first_of_bank[r] & grant_bank_hot[16*r + b]}} & grant_entry[8*r +: 8]);
            end
        end
    end

    // Give row writes the banks that no read takes. The lowest pending read of a bank is
    // always granted unless a priority write holds the bank.
    assign write_grant = write_valid & (write_hold | ~bank_read);

    // Register the bank requests
    wire [15:0] bank_access;

    assign bank_access = (bank_read & ~write_hold) | write_grant;

    always @(posedge clk) begin
        if (reset) begin
            bank_ce <= 16'd0;
        end else begin
            bank_ce <= bank_access;
        end
    end

    // Load a bank's address and write enable only when it is accessed, and its write data only
    // when it is written, so that an idle macro's inputs hold still
    generate
        for (i = 0; i < 16; i = i + 1) begin : bank_request
            wire        request_clk;
            wire        data_clk;
            reg         we;
            reg  [7:0]  addr;
            reg  [63:0] data;

            clock_gate u_request_gate (
                .clk        (clk),
                .enable     (bank_access[i]),
                .force_open (reset),
                .scan_en    (scan_en),
                .gated_clk  (request_clk)
            );

            always @(posedge request_clk) begin
                if (reset) begin
                    we <= 1'b0;
                end else begin
                    we <= write_grant[i];
                end
            end

            always @(posedge request_clk) begin
                addr <= write_grant[i] ? write_entry[8*i +: 8] : read_addr[8*i +: 8];
            end

            clock_gate u_data_gate (
                .clk        (clk),
                .enable     (write_grant[i]),
                .force_open (reset),
                .scan_en    (scan_en),
                .gated_clk  (data_clk)
            );

            always @(posedge data_clk) begin
                data <= write_data[64*i +: 64];
            end

            assign bank_we[i] = we;
            assign bank_addr[8*i +: 8] = addr;
            assign bank_wdata[64*i +: 64] = data;
        end
    endgenerate

    // Register the read metadata
    always @(posedge clk) begin
        rd_bank <= grant_bank;
        rd_pixel <= grant_pixel;
        grp_lane_valid <= grant_lane_valid;
        grp_zero <= grant_zero;
        grp_fx <= grant_fx;
        grp_fy <= grant_fy;
        grp_first <= grant_first;
        grp_scan_index <= grant_scan_index;
    end

    always @(posedge clk) begin
        if (reset) begin
            rd_capture <= {REQUESTS{1'b0}};
            grp_done <= 1'b0;
            conflict_event <= 1'b0;
        end else begin
            rd_capture <= grant;
            grp_done <= grant_done;
            conflict_event <= grant_valid & blocked;
        end
    end

    // Spend credits as groups enter, and take them back per output beat
    assign credits_returned = credits + (credit_return ? 9'd8 : 9'd0);
    assign credits_spent = credits_returned - {5'd0, wait_lanes};

    always @(posedge clk) begin
        if (reset) begin
            credits <= CREDITS;
        end else begin
            credits <= enter ? credits_spent : credits_returned;
        end
    end

    // Raise the mark from the oldest group not yet granted, which is the waiting group when
    // the granting stage is empty. Raising it only at entry would deadlock a map whose first
    // rows lie beyond the window.
    always @(posedge clk) begin
        if (reset) begin
            wait_mark_valid <= 1'b0;
        end else begin
            wait_mark_valid <= wait_valid & ~enter;
        end
    end

    always @(posedge clk) begin
        wait_mark <= mark_candidate;
    end

    assign mark_source = grant_valid ? grant_mark : wait_mark;
    assign mark_update = grant_valid | wait_mark_valid;
    assign mark_raised = (mark_update && mark_source > mark_row) ? mark_source : mark_row;

    always @(posedge clk) begin
        if (reset) begin
            mark_tag <= 1'b0;
            mark_row <= 9'd0;
            frame_read <= 1'b0;
            frame_read_tag <= 1'b0;
        end else begin
            mark_tag <= mark_tag ^ frame_last;
            mark_row <= frame_last ? 9'd0 : mark_raised;
            frame_read <= frame_last;
            frame_read_tag <= grant_tag;
        end
    end

endmodule
