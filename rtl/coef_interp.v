// Coefficient map interpolator

module coef_interp (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         map_request,
  input  wire [15:0]  map_request_index,
  input  wire         frame_start,
  output wire         next_free,
  output wire         hold_writes,
  output wire         table_rd_valid,
  output wire [7:0]   table_rd_addr,
  input  wire [119:0] table_rd_data,
  output wire         map_valid,
  input  wire         map_take,
  output wire [19:0]  map_a00,
  output wire [19:0]  map_a01,
  output wire [19:0]  map_a10,
  output wire [19:0]  map_a11,
  output wire [19:0]  map_b0,
  output wire [19:0]  map_b1,
  output wire         map_ok,
  output wire [15:0]  map_scan_index,
  output wire         err_map
);

  // Largest |a10| that keeps one output row within 62 source rows
  localparam signed [19:0] A10_LIMIT = 20'sd31868;

  // Requests waiting for the datapath, two at most
  reg  [1:0]   pending_count;
  reg  [15:0]  pending_index0;
  reg  [15:0]  pending_index1;

  // Sequence state
  reg          computing;
  reg          holding;
  reg          open_pending;
  reg          check_pending;
  reg          ok_reg;
  reg          err_reg;
  reg          read_active;
  reg  [7:0]   read_addr;
  reg  [2:0]   issue_coef;
  reg  [1:0]   issue_node;

  // Pipeline flags
  reg          data_valid;
  reg  [2:0]   data_coef;
  reg  [1:0]   data_node;
  reg          mult_valid;
  reg          mult_first;
  reg          mult_last;
  reg          mult_final;
  reg          acc_valid;
  reg          acc_first;
  reg          acc_last;
  reg          acc_final;

  // Datapath
  reg  signed [19:0] coef;
  reg         [8:0]  weight;
  reg  signed [27:0] product;
  reg  signed [27:0] sum;
  reg         [15:0] scan_index;
  reg  signed [19:0] result_a00;
  reg  signed [19:0] result_a01;
  reg  signed [19:0] result_a10;
  reg  signed [19:0] result_a11;
  reg  signed [19:0] result_b0;
  reg  signed [19:0] result_b1;

  // Finished maps in frame order, the first one offered to the coordinate generator
  reg          first_valid;
  reg          first_ok;
  reg  [15:0]  first_scan_index;
  reg  [119:0] first_map;
  reg          second_valid;
  reg          second_ok;
  reg  [15:0]  second_scan_index;
  reg  [119:0] second_map;

  wire         start;
  wire         pending_push;
  wire         pending_pop;
  wire [15:0]  pending_head;
  wire         pending_clk;
  wire         first_free;
  wire         first_from_second;
  wire         first_from_result;
  wire         second_free;
  wire         second_from_result;
  wire         result_moves;
  wire [119:0] result_map;
  wire         first_clk;
  wire         second_clk;
  wire         issue_final;
  wire [1:0]   next_node;
  wire [3:0]   node_i;
  wire [3:0]   node_j;
  wire [3:0]   node_i1;
  wire [3:0]   node_j1;
  wire [3:0]   frac_x;
  wire [3:0]   frac_y;
  wire [7:0]   next_addr;
  wire [4:0]   weight_x;
  wire [4:0]   weight_y;
  wire [8:0]   weight_full;
  reg  [19:0]  coef_select;
  wire signed [27:0] product_full;
  wire signed [27:0] sum_base;
  wire signed [27:0] sum_next;
  wire         range_ok;
  wire         datapath_active;
  wire         datapath_clk;
  wire         result_shift;
  wire         result_clk;
  wire         index_clk;

  // Queue the map requests of frames accepted at the port
  assign pending_push = map_request;
  assign pending_pop  = start;
  assign pending_head = pending_index0;

  always @(posedge clk) begin
    if (reset)
      pending_count <= 2'd0;
    else
      pending_count <= pending_count + {1'b0, pending_push} - {1'b0, pending_pop};
  end

  clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (pending_push | pending_pop),
    .force_open (reset),
    .scan_en    (scan_en),
    .gated_clk  (pending_clk)
  );

  always @(posedge pending_clk) begin
    if (pending_pop)
      pending_index0 <= (pending_count == 2'd2) ? pending_index1 : map_request_index;
    else if (pending_count == 2'd0)
      pending_index0 <= map_request_index;
    pending_index1 <= map_request_index;
  end

  // Start a map once the datapath and the result registers are free
  assign start = (pending_count != 2'd0) & ~computing & ~holding;

  // Hold node writes from a frame's acceptance until its map has read the table
  assign hold_writes = map_request | (pending_count != 2'd0);

  // Split the scan position into node and fraction
  assign node_i  = scan_index[7:4];
  assign frac_x  = scan_index[3:0];
  assign node_j  = scan_index[15:12];
  assign frac_y  = scan_index[11:8];
  assign node_i1 = (node_i == 4'd15) ? 4'd15 : node_i + 4'd1;
  assign node_j1 = (node_j == 4'd15) ? 4'd15 : node_j + 4'd1;

  // Read the four nodes once for each coefficient, in the order (i,j), (i1,j), (i,j1), (i1,j1)
  assign issue_final = (issue_coef == 3'd5) & (issue_node == 2'd3);
  assign next_node   = issue_node + 2'd1;
  assign next_addr   = {next_node[1] ? node_j1 : node_j, next_node[0] ? node_i1 : node_i};

  always @(posedge clk) begin
    if (reset) begin
      computing   <= 1'b0;
      read_active <= 1'b0;
    end else if (start) begin
      computing   <= 1'b1;
      read_active <= 1'b1;
    end else begin
      if (read_active & issue_final)
        read_active <= 1'b0;
      if (check_pending)
        computing <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      issue_coef <= 3'd0;
      issue_node <= 2'd0;
    end else if (read_active) begin
      issue_node <= next_node;
      if (issue_node == 2'd3)
        issue_coef <= issue_coef + 3'd1;
    end
  end

  assign table_rd_valid = read_active;
  assign table_rd_addr  = read_addr;

  // Advance the pipeline flags
  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      mult_valid <= 1'b0;
      acc_valid  <= 1'b0;
    end else begin
      data_valid <= read_active;
      mult_valid <= data_valid;
      acc_valid  <= mult_valid;
    end
  end

  always @(posedge clk) begin
    data_coef  <= issue_coef;
    data_node  <= issue_node;
    mult_first <= (data_node == 2'd0);
    mult_last  <= (data_node == 2'd3);
    mult_final <= (data_node == 2'd3) & (data_coef == 3'd5);
    acc_first  <= mult_first;
    acc_last   <= mult_last;
    acc_final  <= mult_final;
  end

  // Pick this step's coefficient and bilinear weight
  always @(*) begin
    case (data_coef)
      3'd0:    coef_select = table_rd_data[19:0];
      3'd1:    coef_select = table_rd_data[39:20];
      3'd2:    coef_select = table_rd_data[59:40];
      3'd3:    coef_select = table_rd_data[79:60];
      3'd4:    coef_select = table_rd_data[99:80];
      default: coef_select = table_rd_data[119:100];
    endcase
  end

  assign weight_x    = data_node[0] ? {1'b0, frac_x} : 5'd16 - {1'b0, frac_x};
  assign weight_y    = data_node[1] ? {1'b0, frac_y} : 5'd16 - {1'b0, frac_y};
  assign weight_full = weight_x * weight_y;

  // Multiply, then accumulate with the rounding constant folded into the first term
  assign product_full = coef * $signed({1'b0, weight});
  assign sum_base     = acc_first ? 28'sd128 : sum;
  assign sum_next     = sum_base + product;

  assign datapath_active = start | read_active | data_valid | mult_valid | acc_valid;

  clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (datapath_active),
    .force_open (reset),
    .scan_en    (scan_en),
    .gated_clk  (datapath_clk)
  );

  always @(posedge datapath_clk) begin
    read_addr <= start ? {pending_head[15:12], pending_head[7:4]} : next_addr;
    coef      <= coef_select;
    weight    <= weight_full;
    product   <= product_full;
    sum       <= sum_next;
  end

  // Shift each finished coefficient into the result registers, a00 first
  assign result_shift = acc_valid & acc_last;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_shift),
    .force_open (reset),
    .scan_en    (scan_en),
    .gated_clk  (result_clk)
  );

  always @(posedge result_clk) begin
    result_b1  <= sum_next[27:8];
    result_b0  <= result_b1;
    result_a11 <= result_b0;
    result_a10 <= result_a11;
    result_a01 <= result_a10;
    result_a00 <= result_a01;
  end

  // Keep the frame's scan index with its map
  clock_gate u_index_gate (
    .clk        (clk),
    .enable     (start),
    .force_open (reset),
    .scan_en    (scan_en),
    .gated_clk  (index_clk)
  );

  always @(posedge index_clk) begin
    scan_index <= pending_head;
  end

  // Check the range and hold the map in the result registers until it moves on
  assign range_ok = ~result_a11[19] & (result_a10 <= A10_LIMIT) & (result_a10 >= -A10_LIMIT);

  always @(posedge clk) begin
    if (reset) begin
      check_pending <= 1'b0;
      holding       <= 1'b0;
      ok_reg        <= 1'b0;
      err_reg       <= 1'b0;
    end else begin
      check_pending <= acc_valid & acc_final;
      err_reg       <= check_pending & ~range_ok;
      if (check_pending) begin
        holding <= 1'b1;
        ok_reg  <= range_ok;
      end else if (result_moves) begin
        holding <= 1'b0;
      end
    end
  end

  // Move finished maps forward, keeping their order
  assign first_free         = ~first_valid | map_take;
  assign first_from_second  = first_free & second_valid;
  assign first_from_result  = first_free & ~second_valid & holding;
  assign second_free        = ~second_valid | first_from_second;
  assign second_from_result = second_free & holding & ~first_from_result;
  assign result_moves       = first_from_result | second_from_result;
  assign result_map         = {result_b1, result_b0, result_a11, result_a10, result_a01, result_a00};

  always @(posedge clk) begin
    if (reset) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= first_from_second | first_from_result | (first_valid & ~map_take);
      second_valid <= second_from_result | (second_valid & ~first_from_second);
    end
  end

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_from_second | first_from_result),
    .force_open (reset),
    .scan_en    (scan_en),
    .gated_clk  (first_clk)
  );

  always @(posedge first_clk) begin
    first_ok         <= second_valid ? second_ok : ok_reg;
    first_scan_index <= second_valid ? second_scan_index : scan_index;
    first_map        <= second_valid ? second_map : result_map;
  end

  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_from_result),
    .force_open (reset),
    .scan_en    (scan_en),
    .gated_clk  (second_clk)
  );

  always @(posedge second_clk) begin
    second_ok         <= ok_reg;
    second_scan_index <= scan_index;
    second_map        <= result_map;
  end

  // Offer the first map once its frame has opened at the input, and open the next frame
  // only after the opened one has taken its map
  always @(posedge clk) begin
    if (reset)
      open_pending <= 1'b0;
    else if (frame_start)
      open_pending <= 1'b1;
    else if (map_take)
      open_pending <= 1'b0;
  end

  assign next_free      = ~open_pending;
  assign map_valid      = first_valid & open_pending;
  assign map_ok         = first_ok;
  assign err_map        = err_reg;
  assign map_scan_index = first_scan_index;
  assign map_a00        = first_map[19:0];
  assign map_a01        = first_map[39:20];
  assign map_a10        = first_map[59:40];
  assign map_a11        = first_map[79:60];
  assign map_b0         = first_map[99:80];
  assign map_b1         = first_map[119:100];

endmodule
