// Four-phase handshake between two clocks

module sync_handshake #(
  parameter WIDTH       = 8,
  parameter REPLY_WIDTH = 8
) (
  input  wire                   src_clk,
  input  wire                   src_reset,
  input  wire                   scan_en,
  input  wire                   src_start,
  input  wire [WIDTH-1:0]       src_data,
  output wire                   src_idle,
  output wire                   src_done,
  output wire [REPLY_WIDTH-1:0] src_reply,
  input  wire                   dst_clk,
  input  wire                   dst_reset,
  output wire                   dst_valid,
  output wire [WIDTH-1:0]       dst_data,
  input  wire                   dst_busy,
  input  wire [REPLY_WIDTH-1:0] dst_reply
);

  wire             load;
  wire             word_clk;
  wire             ack_seen;
  wire             req_seen;
  reg              req;
  reg              req_taken;
  reg              ack;
  reg  [WIDTH-1:0] word;

  // Source side

  assign src_idle = ~req & ~ack_seen;
  assign src_done = req & ack_seen;
  assign load = src_start & src_idle & ~src_reset;

  // Hold the word in an unreset register, because a source reset must not change it
  // while the destination may still read it. The gate therefore stays closed in reset.
  clock_gate u_word_gate (
    .clk        (src_clk),
    .enable     (load),
    .force_open (1'b0),
    .scan_en    (scan_en),
    .gated_clk  (word_clk)
  );

  always @(posedge word_clk) begin
    word <= src_data;
  end

  always @(posedge src_clk) begin
    if (src_reset)
      req <= 1'b0;
    else if (load)
      req <= 1'b1;
    else if (ack_seen)
      req <= 1'b0;
  end

  // Treat the acknowledge as high after a source reset until it is seen low,
  // so that a new request never overlaps the end of an abandoned one
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (src_clk),
    .reset (src_reset),
    .d     (ack),
    .q     (ack_seen)
  );

  assign src_reply = dst_reply;

  // Destination side

  // Treat the request as already taken after a destination reset, so that a
  // request pending across the reset is acknowledged without effect
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (dst_clk),
    .reset (dst_reset),
    .d     (req),
    .q     (req_seen)
  );

  always @(posedge dst_clk) begin
    if (dst_reset)
      req_taken <= 1'b1;
    else
      req_taken <= req_seen;
  end

  assign dst_valid = req_seen & ~req_taken;
  assign dst_data = word;

  // Raise the acknowledge once the destination is no longer busy, and keep it
  // high while a request withdrawn by a source reset is still being served
  always @(posedge dst_clk) begin
    if (dst_reset)
      ack <= 1'b0;
    else if (req_seen)
      ack <= ack | (req_taken & ~dst_busy);
    else
      ack <= dst_busy;
  end

endmodule
