// APB register file

module apb_regs #(
  parameter LANES = 8
) (
  input  wire         pclk,
  input  wire         pclk_reset,
  input  wire         clk,
  input  wire         clk_reset,
  input  wire         scan_en,
  input  wire [11:0]  paddr,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,
  input  wire         err_no_sof,
  input  wire         err_long_frame,
  input  wire         err_short_frame,
  input  wire         err_tlast_missing,
  input  wire         err_tlast_early,
  input  wire         err_map,
  input  wire         stall_event,
  input  wire         conflict_event,
  output wire         enable,
  output wire         node_wr_valid,
  input  wire         node_wr_ready,
  output wire [7:0]   node_wr_addr,
  output wire [119:0] node_wr_data
);

  localparam [31:0] ID_VALUE   = 32'h44535231;
  localparam [7:0]  OUT_BEATS  = 8'd16;

  localparam [11:0] ADDR_ID         = 12'h000;
  localparam [11:0] ADDR_PARAM      = 12'h004;
  localparam [11:0] ADDR_CTRL       = 12'h008;
  localparam [11:0] ADDR_STATUS     = 12'h00C;
  localparam [11:0] ADDR_NODE_ADDR  = 12'h010;
  localparam [11:0] ADDR_NODE_DATA0 = 12'h014;
  localparam [11:0] ADDR_NODE_DATA1 = 12'h018;
  localparam [11:0] ADDR_NODE_DATA2 = 12'h01C;
  localparam [11:0] ADDR_NODE_DATA3 = 12'h020;
  localparam [11:0] ADDR_NODE_WRITE = 12'h024;
  localparam [11:0] ADDR_STALL      = 12'h028;
  localparam [11:0] ADDR_CONFLICT   = 12'h02C;

  // Requests carried to the clk domain
  localparam [1:0] OP_CLEAR         = 2'd0;
  localparam [1:0] OP_NODE_WRITE    = 2'd1;
  localparam [1:0] OP_READ_STALL    = 2'd2;
  localparam [1:0] OP_READ_CONFLICT = 2'd3;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_WAIT = 2'd1;
  localparam [1:0] STATE_DONE = 2'd2;

  localparam WORD_WIDTH = 2 + 6 + 8 + 120;

  // Wait this many pclk cycles for the clk domain to leave reset before
  // refusing an access. The APB side sees the end of a clk reset 2 to 3
  // pclk cycles late, and an access just after the reset must still be served.
  localparam [2:0] HOLD_LIMIT = 3'd5;

  // pclk registers

  reg  [1:0]   state;
  reg          started;
  reg  [2:0]   hold_count;
  reg          pready_reg;
  reg          pslverr_reg;
  reg  [31:0]  prdata_reg;
  reg          ctrl_enable;
  reg  [7:0]   node_addr;
  reg  [31:0]  node_data0;
  reg  [31:0]  node_data1;
  reg  [31:0]  node_data2;
  reg  [23:0]  node_data3;

  wire [5:0]   status_seen;
  wire         clk_reset_seen;
  wire         handshake_idle;
  wire         handshake_done;
  wire         handshake_start;
  wire [31:0]  handshake_reply;
  wire [1:0]   access_op;
  wire [WORD_WIDTH-1:0] access_word;

  wire         sel_id;
  wire         sel_param;
  wire         sel_ctrl;
  wire         sel_status;
  wire         sel_node_addr;
  wire         sel_node_data0;
  wire         sel_node_data1;
  wire         sel_node_data2;
  wire         sel_node_data3;
  wire         sel_node_write;
  wire         sel_stall;
  wire         sel_conflict;
  wire         needs_clk;
  wire         setup;
  wire         finish;
  wire         write_local;
  wire [31:0]  read_value;
  wire         prdata_load;
  wire [31:0]  prdata_next;

  wire         prdata_clk;
  wire         node_addr_clk;
  wire         node_data0_clk;
  wire         node_data1_clk;
  wire         node_data2_clk;
  wire         node_data3_clk;

  // clk-domain state
  reg  [5:0]   sticky;
  reg  [31:0]  stall_count;
  reg  [31:0]  conflict_count;
  reg  [31:0]  snapshot;
  reg          node_pending;
  wire         request_valid;
  wire [WORD_WIDTH-1:0] request_word;
  wire [1:0]   request_op;
  wire [5:0]   request_clear;
  wire [5:0]   error_pulse;
  wire [5:0]   clear_mask;
  wire         stall_clk;
  wire         conflict_clk;
  wire         stall_full;
  wire         conflict_full;
  wire         snapshot_clk;
  wire         snapshot_load;

  // Decode the address
  assign sel_id         = (paddr == ADDR_ID);
  assign sel_param      = (paddr == ADDR_PARAM);
  assign sel_ctrl       = (paddr == ADDR_CTRL);
  assign sel_status     = (paddr == ADDR_STATUS);
  assign sel_node_addr  = (paddr == ADDR_NODE_ADDR);
  assign sel_node_data0 = (paddr == ADDR_NODE_DATA0);
  assign sel_node_data1 = (paddr == ADDR_NODE_DATA1);
  assign sel_node_data2 = (paddr == ADDR_NODE_DATA2);
  assign sel_node_data3 = (paddr == ADDR_NODE_DATA3);
  assign sel_node_write = (paddr == ADDR_NODE_WRITE);
  assign sel_stall      = (paddr == ADDR_STALL);
  assign sel_conflict   = (paddr == ADDR_CONFLICT);

  // Route STATUS writes, node writes and counter reads through the handshake
  assign needs_clk = pwrite ? (sel_status | sel_node_write) : (sel_stall | sel_conflict);

  assign access_op = pwrite ? (sel_node_write ? OP_NODE_WRITE : OP_CLEAR)
                            : (sel_conflict ? OP_READ_CONFLICT : OP_READ_STALL);

  // Select the read data of registers without wait states
  assign read_value = ({32{sel_id}}         & ID_VALUE)
                    | ({32{sel_param}}      & {16'd0, OUT_BEATS, LANES[7:0]})
                    | ({32{sel_ctrl}}       & {31'd0, ctrl_enable})
                    | ({32{sel_status}}     & {23'd0, clk_reset_seen, 2'd0, status_seen})
                    | ({32{sel_node_addr}}  & {24'd0, node_addr})
                    | ({32{sel_node_data0}} & node_data0)
                    | ({32{sel_node_data1}} & node_data1)
                    | ({32{sel_node_data2}} & node_data2)
                    | ({32{sel_node_data3}} & {8'd0, node_data3});

  // Sequence the access. An idle state starts on psel alone, so that an access
  // still held by the master across a pclk reset is served again.
  assign setup  = (state == STATE_IDLE) & psel;
  assign finish = (state == STATE_DONE) & psel & penable;
  assign handshake_start = psel & needs_clk & ~clk_reset_seen & handshake_idle
                         & (setup | ((state == STATE_WAIT) & ~started));

  always @(posedge pclk) begin
    if (pclk_reset) begin
      state       <= STATE_IDLE;
      started     <= 1'b0;
      pready_reg  <= 1'b0;
      pslverr_reg <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (psel) begin
            if (~needs_clk) begin
              state      <= STATE_DONE;
              pready_reg <= 1'b1;
            end else begin
              state      <= STATE_WAIT;
              started    <= handshake_start;
              hold_count <= 3'd0;
            end
          end
        end
        STATE_WAIT: begin
          if (clk_reset_seen & (started | (hold_count == HOLD_LIMIT))) begin
            state       <= STATE_DONE;
            pready_reg  <= 1'b1;
            pslverr_reg <= 1'b1;
          end else if (clk_reset_seen) begin
            hold_count <= hold_count + 3'd1;
          end else if (started & handshake_done) begin
            state      <= STATE_DONE;
            pready_reg <= 1'b1;
          end else if (handshake_start) begin
            started <= 1'b1;
          end
        end
        default: begin
          if (finish) begin
            state       <= STATE_IDLE;
            started     <= 1'b0;
            pready_reg  <= 1'b0;
            pslverr_reg <= 1'b0;
          end
        end
      endcase
    end
  end

  // Drop pready in the first cycle of a reset too, before the register clears
  assign pready  = pready_reg & ~pclk_reset;
  assign pslverr = pslverr_reg;
  assign prdata  = prdata_reg;

  // Load the read data at setup, or at the acknowledge of a counter read
  assign prdata_load = ~pwrite & ((setup & ~needs_clk)
                                | ((state == STATE_WAIT) & started & handshake_done & ~clk_reset_seen));
  assign prdata_next = (state == STATE_WAIT) ? handshake_reply : read_value;

  clock_gate u_prdata_gate (
    .clk        (pclk),
    .enable     (prdata_load),
    .force_open (pclk_reset),
    .scan_en    (scan_en),
    .gated_clk  (prdata_clk)
  );

  always @(posedge prdata_clk) begin
    if (pclk_reset)
      prdata_reg <= 32'd0;
    else
      prdata_reg <= prdata_next;
  end

  // Write the pclk registers at the end of the access
  assign write_local = finish & pwrite & ~pslverr_reg;

  always @(posedge pclk) begin
    if (pclk_reset)
      ctrl_enable <= 1'b0;
    else if (write_local & sel_ctrl)
      ctrl_enable <= pwdata[0];
  end

  clock_gate u_node_addr_gate (
    .clk        (pclk),
    .enable     (write_local & sel_node_addr),
    .force_open (pclk_reset),
    .scan_en    (scan_en),
    .gated_clk  (node_addr_clk)
  );

  always @(posedge node_addr_clk) begin
    if (pclk_reset)
      node_addr <= 8'd0;
    else
      node_addr <= pwdata[7:0];
  end

  clock_gate u_node_data0_gate (
    .clk        (pclk),
    .enable     (write_local & sel_node_data0),
    .force_open (pclk_reset),
    .scan_en    (scan_en),
    .gated_clk  (node_data0_clk)
  );

  always @(posedge node_data0_clk) begin
    if (pclk_reset)
      node_data0 <= 32'd0;
    else
      node_data0 <= pwdata;
  end

  clock_gate u_node_data1_gate (
    .clk        (pclk),
    .enable     (write_local & sel_node_data1),
    .force_open (pclk_reset),
    .scan_en    (scan_en),
    .gated_clk  (node_data1_clk)
  );

  always @(posedge node_data1_clk) begin
    if (pclk_reset)
      node_data1 <= 32'd0;
    else
      node_data1 <= pwdata;
  end

  clock_gate u_node_data2_gate (
    .clk        (pclk),
    .enable     (write_local & sel_node_data2),
    .force_open (pclk_reset),
    .scan_en    (scan_en),
    .gated_clk  (node_data2_clk)
  );

  always @(posedge node_data2_clk) begin
    if (pclk_reset)
      node_data2 <= 32'd0;
    else
      node_data2 <= pwdata;
  end

  clock_gate u_node_data3_gate (
    .clk        (pclk),
    .enable     (write_local & sel_node_data3),
    .force_open (pclk_reset),
    .scan_en    (scan_en),
    .gated_clk  (node_data3_clk)
  );

  always @(posedge node_data3_clk) begin
    if (pclk_reset)
      node_data3 <= 24'd0;
    else
      node_data3 <= pwdata[23:0];
  end

  // Read the clk-domain status bits one synchronizer per bit. The synchronizers are
  // not reset, so that a STATUS read just after a pclk reset sees the kept bits.
  sync_bit u_no_sof_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (sticky[0]),
    .q     (status_seen[0])
  );

  sync_bit u_long_frame_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (sticky[1]),
    .q     (status_seen[1])
  );

  sync_bit u_short_frame_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (sticky[2]),
    .q     (status_seen[2])
  );

  sync_bit u_tlast_missing_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (sticky[3]),
    .q     (status_seen[3])
  );

  sync_bit u_tlast_early_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (sticky[4]),
    .q     (status_seen[4])
  );

  sync_bit u_map_rejected_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (sticky[5]),
    .q     (status_seen[5])
  );

  // Follow the clk reset through a pclk reset too, so that CLK_RESET reads 1 whenever
  // the clk domain is in reset
  sync_bit u_clk_reset_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (clk_reset),
    .q     (clk_reset_seen)
  );

  // Cross requests to the clk domain
  assign access_word = {access_op, pwdata[5:0], node_addr, node_data3, node_data2, node_data1, node_data0};

  sync_handshake #(
    .WIDTH       (WORD_WIDTH),
    .REPLY_WIDTH (32)
  ) u_handshake (
    .src_clk   (pclk),
    .src_reset (pclk_reset),
    .scan_en   (scan_en),
    .src_start (handshake_start),
    .src_data  (access_word),
    .src_idle  (handshake_idle),
    .src_done  (handshake_done),
    .src_reply (handshake_reply),
    .dst_clk   (clk),
    .dst_reset (clk_reset),
    .dst_valid (request_valid),
    .dst_data  (request_word),
    .dst_busy  (node_pending),
    .dst_reply (snapshot)
  );

  // Split the request word in the clk domain
  assign request_op    = request_word[WORD_WIDTH-1:WORD_WIDTH-2];
  assign request_clear = request_word[WORD_WIDTH-3:WORD_WIDTH-8];

  // Take the enable level again whenever the clk domain leaves reset
  sync_bit u_enable_sync (
    .clk   (clk),
    .reset (clk_reset),
    .d     (ctrl_enable),
    .q     (enable)
  );

  // Collect sticky error bits, letting a new error win over a clear
  assign error_pulse = {err_map, err_tlast_early, err_tlast_missing,
                        err_short_frame, err_long_frame, err_no_sof};
  assign clear_mask  = (request_valid & (request_op == OP_CLEAR)) ? request_clear : 6'd0;

  always @(posedge clk) begin
    if (clk_reset)
      sticky <= 6'd0;
    else
      sticky <= (sticky & ~clear_mask) | error_pulse;
  end

  // Count stall and conflict cycles
  // A full count closes its own gate and so holds at all ones. The gate still
  // opens in reset, which clears the count.
  assign stall_full    = &stall_count;
  assign conflict_full = &conflict_count;

  clock_gate u_stall_gate (
    .clk        (clk),
    .enable     (stall_event & ~stall_full),
    .force_open (clk_reset),
    .scan_en    (scan_en),
    .gated_clk  (stall_clk)
  );

  always @(posedge stall_clk) begin
    if (clk_reset)
      stall_count <= 32'd0;
    else
      stall_count <= stall_count + 32'd1;
  end

  clock_gate u_conflict_gate (
    .clk        (clk),
    .enable     (conflict_event & ~conflict_full),
    .force_open (clk_reset),
    .scan_en    (scan_en),
    .gated_clk  (conflict_clk)
  );

  always @(posedge conflict_clk) begin
    if (clk_reset)
      conflict_count <= 32'd0;
    else
      conflict_count <= conflict_count + 32'd1;
  end

  // Sample a counter for the reply, held until the next request. The pclk side may load
  // the reply in the first pclk cycles of a clk reset, so the gate stays closed in reset.
  assign snapshot_load = request_valid & request_op[1];

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_load),
    .force_open (1'b0),
    .scan_en    (scan_en),
    .gated_clk  (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot <= request_op[0] ? conflict_count : stall_count;
  end

  // Present the node write until the table takes it; the handshake word stays
  // steady meanwhile because the acknowledge waits for it
  always @(posedge clk) begin
    if (clk_reset)
      node_pending <= 1'b0;
    else if (request_valid & (request_op == OP_NODE_WRITE))
      node_pending <= 1'b1;
    else if (node_wr_ready)
      node_pending <= 1'b0;
  end

  // Withdraw the write in the first reset cycle, before node_pending clears
  assign node_wr_valid = node_pending & ~clk_reset;
  assign node_wr_addr  = request_word[127:120];
  assign node_wr_data  = request_word[119:0];

endmodule
