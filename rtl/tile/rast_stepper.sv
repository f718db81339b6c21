// Edge stepper: rows top to bottom, spans left to right, one pass a cycle.
module rast_stepper #(
  parameter int QUAD_EVALS = 3,
  localparam int COUNT_WIDTH = $clog2(QUAD_EVALS + 1)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         record_valid,
  output logic                         record_take,
  input  logic                         record_buffer,       // buffer of the record's band
  input  logic [1:0][23:0]             record_top_x,
  input  logic [1:0][19:0]             record_slope,
  input  logic [1:0][11:0]             record_code,
  input  logic [4:0]                   record_first_row,
  input  logic [4:0]                   record_last_row,
  input  logic [6:0]                   record_first_height,
  input  logic [6:0]                   record_last_height,
  input  logic                         acc_select,
  input  logic                         swap_grant,
  output logic                         busy,
  output logic                         band_idle_next,      // no pass of the accumulating band left after this cycle
  output logic                         issue_valid,
  output logic                         issue_first,         // first pass of the span
  output logic                         issue_last,          // last pass of the span
  output logic                         issue_row_first,     // first span that the row visits
  output logic [1:0]                   issue_span,
  output logic [4:0]                   issue_row,
  output logic [6:0]                   issue_height,
  output logic [1:0][18:0]             issue_distance,      // d of the pass's first quadratic boundary
  output logic [1:0][11:0]             issue_code,
  output logic [1:0][3:0]              issue_start,         // span position of that boundary
  output logic [1:0][COUNT_WIDTH-1:0]  issue_count,         // quadratic boundaries in the pass
  output logic [1:0][3:0]              issue_quad_start,    // first span position right of xmin
  output logic [1:0][3:0]              issue_linear_start,  // first span position at or right of xmax
  output logic [1:0][15:0]             issue_linear_area,   // F at the linear start
  output logic                         issue_buffer         // buffer that the pass accumulates into
);

  localparam int MAX_PASSES = (9 + QUAD_EVALS - 1) / QUAD_EVALS;
  localparam int PASS_WIDTH = $clog2(MAX_PASSES + 1);

  // Boundary index clipped to -1..33, which keeps every span-relative test exact.
  function automatic logic [6:0] clip_boundary(input logic [12:0] boundary);
    if ($signed(boundary) < 13'sd0) begin
      return 7'h7f;
    end else if ($signed(boundary) > 13'sd33) begin
      return 7'd33;
    end else begin
      return boundary[6:0];
    end
  endfunction

  // Span position 0..9 of a clipped boundary index.
  function automatic logic [3:0] span_position(input logic [6:0] boundary, input logic [1:0] span);
    logic signed [7:0] offset;
    offset = $signed({boundary[6], boundary}) - $signed({3'd0, span, 3'd0});
    if (offset < 8'sd0) begin
      return 4'd0;
    end else if (offset > 8'sd9) begin
      return 4'd9;
    end else begin
      return offset[3:0];
    end
  endfunction

  // First evaluated position: boundary 8s is carried from span s - 1.
  function automatic logic [3:0] open_position(input logic [3:0] quad_start, input logic [1:0] span);
    if (span != 2'd0 && quad_start == 4'd0) begin
      return 4'd1;
    end else begin
      return quad_start;
    end
  endfunction

  function automatic logic [3:0] quad_count(input logic [3:0] open, input logic [3:0] linear_start);
    if (linear_start > open) begin
      return linear_start - open;
    end else begin
      return 4'd0;
    end
  endfunction

  function automatic logic [PASS_WIDTH-1:0] pass_total(input logic [3:0] left_count, input logic [3:0] right_count);
    logic [3:0] most;
    most = (left_count > right_count) ? left_count : right_count;
    if (most == 4'd0) begin
      return PASS_WIDTH'(1);
    end else begin
      return PASS_WIDTH'((most + 4'(QUAD_EVALS - 1)) / 4'(QUAD_EVALS));
    end
  endfunction

  // WALK: CURRENT RECORD AND ROW

  // The row's bottom x is xt + floor(s h / 64), formed as one sum in
  // 1/2^18 pixel so that the product and the add share one carry-save tree.

  logic                 walk_valid;
  logic                 walk_buffer;
  logic [1:0][23:0]     walk_x;
  logic [1:0][19:0]     walk_slope;
  logic [1:0][11:0]     walk_code;
  logic [4:0]           walk_row;
  logic [4:0]           walk_last_row;
  logic [6:0]           walk_first_height;
  logic [6:0]           walk_last_height;
  logic                 walk_first;
  logic                 walk_last;
  logic                 walk_emit;
  logic [1:0][23:0]     walk_bottom;
  logic [6:0]           walk_height;
  logic                 row_ready;

  assign walk_emit = walk_valid && row_ready;
  assign record_take = !walk_valid || (walk_emit && walk_last);

  assign walk_height = walk_first ? walk_first_height : walk_last ? walk_last_height : 7'd64;

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_walk
    logic signed [29:0] bottom_sum;

    assign bottom_sum = $signed({walk_x[edge_index], 6'd0}) + $signed(walk_slope[edge_index]) * $signed({1'b0, walk_height});
    assign walk_bottom[edge_index] = bottom_sum[29:6];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (record_take) begin
      walk_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_row <= '0;
      walk_first <= 1'b0;
      walk_last <= 1'b0;
    end else if (record_take) begin
      walk_row <= record_first_row;
      walk_first <= 1'b1;
      walk_last <= (record_first_row == record_last_row);
    end else if (walk_emit) begin
      walk_row <= walk_row + 5'd1;
      walk_first <= 1'b0;
      walk_last <= (walk_row + 5'd1 == walk_last_row);
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      walk_buffer <= record_buffer;
      walk_x <= record_top_x;
      walk_slope <= record_slope;
      walk_code <= record_code;
      walk_last_row <= record_last_row;
      walk_first_height <= record_first_height;
      walk_last_height <= record_last_height;
    end else if (walk_emit) begin
      walk_x <= walk_bottom;
    end
  end

  // ROW: TOP AND BOTTOM X

  logic                 row_valid;
  logic                 row_buffer;
  logic [1:0][23:0]     row_top;
  logic [1:0][23:0]     row_bottom;
  logic [1:0]           row_descending;    // negative slope, so xb is xmin
  logic [1:0][11:0]     row_code;
  logic [6:0]           row_height;
  logic [4:0]           row_index;
  logic                 column_ready;

  assign row_ready = !row_valid || column_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else if (row_ready) begin
      row_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready) begin
      row_buffer <= walk_buffer;
      row_top <= walk_x;
      row_bottom <= walk_bottom;
      row_descending[0] <= walk_slope[0][19];
      row_descending[1] <= walk_slope[1][19];
      row_code <= walk_code;
      row_height <= walk_height;
      row_index <= walk_row;
    end
  end

  logic [1:0][23:0] row_min;
  logic [1:0][23:0] row_max;

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_bound
    assign row_min[edge_index] = row_descending[edge_index] ? row_bottom[edge_index] : row_top[edge_index];
    assign row_max[edge_index] = row_descending[edge_index] ? row_top[edge_index] : row_bottom[edge_index];
  end

  // COLUMN: BOUNDARY INDICES AND SPAN RANGE

  logic                 column_valid;
  logic                 column_buffer;
  logic [1:0][6:0]      column_quad_first;     // least b with 4096 b > xmin, clipped
  logic [1:0][6:0]      column_linear_first;   // least b with 4096 b >= xmax, clipped
  logic [1:0][6:0]      column_ceiling;        // ceil(xmin / 4096), low bits
  logic [1:0][11:0]     column_gap;            // 4096 ceil(xmin / 4096) - xmin
  logic [1:0][19:0]     column_distance;       // 8192 b - xt - xb at the linear boundary
  logic [1:0][11:0]     column_code;
  logic [6:0]           column_height;
  logic [4:0]           column_index;
  logic [1:0]           column_low_span;
  logic [1:0]           column_high_span;
  logic                 span_ready;

  assign column_ready = !column_valid || span_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else if (column_ready) begin
      column_valid <= row_valid;
    end
  end

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_column
    logic [12:0] quad_first;
    logic [12:0] linear_first;
    logic        min_fraction;
    logic        max_fraction;

    assign min_fraction = |row_min[edge_index][11:0];
    assign max_fraction = |row_max[edge_index][11:0];
    assign quad_first = {row_min[edge_index][23], row_min[edge_index][23:12]} + 13'd1;
    assign linear_first = {row_max[edge_index][23], row_max[edge_index][23:12]} + {12'd0, max_fraction};

    always_ff @(posedge clk) begin
      if (column_ready) begin
        column_quad_first[edge_index] <= clip_boundary(quad_first);
        column_linear_first[edge_index] <= clip_boundary(linear_first);
        column_ceiling[edge_index] <= row_min[edge_index][18:12] + {6'd0, min_fraction};
        column_gap[edge_index] <= 12'd0 - row_min[edge_index][11:0];
        column_distance[edge_index] <= {linear_first[6:0], 13'd0} - row_top[edge_index][19:0] - row_bottom[edge_index][19:0];
      end
    end
  end

  logic [8:0] leftmost;
  logic [8:0] rightmost;

  assign leftmost = ($signed(row_min[0][23:15]) < $signed(row_min[1][23:15])) ? row_min[0][23:15] : row_min[1][23:15];
  assign rightmost = ($signed(row_max[0][23:15]) > $signed(row_max[1][23:15])) ? row_max[0][23:15] : row_max[1][23:15];

  always_ff @(posedge clk) begin
    if (column_ready) begin
      column_buffer <= row_buffer;
      column_code <= row_code;
      column_height <= row_height;
      column_index <= row_index;
      column_low_span <= leftmost[8] ? 2'd0 : (|leftmost[7:2]) ? 2'd3 : leftmost[1:0];
      column_high_span <= rightmost[8] ? 2'd0 : (|rightmost[7:2]) ? 2'd3 : rightmost[1:0];
    end
  end

  // SPAN: PASS COUNTS AND LINEAR AREAS

  logic                              span_valid;
  logic                              span_buffer;
  logic                              span_wait;
  logic [1:0][6:0]                   span_quad_first;
  logic [1:0][6:0]                   span_linear_first;
  logic [1:0][6:0]                   span_ceiling;
  logic [1:0][11:0]                  span_gap;
  logic [1:0][11:0]                  span_code;
  logic [1:0][15:0]                  span_linear_area;
  logic [6:0]                        span_height;
  logic [4:0]                        span_index;
  logic [1:0]                        span_high;
  logic [3:0][PASS_WIDTH-1:0]        span_passes;
  logic [1:0]                        span_current;
  logic [PASS_WIDTH-1:0]             span_pass;
  logic [1:0][15:0]                  linear_area;
  logic [3:0][PASS_WIDTH-1:0]        passes;

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_linear
    rast_linear_eval u_linear (
      .height   (column_height),
      .distance (column_distance[edge_index]),
      .area     (linear_area[edge_index])
    );
  end

  for (genvar span = 0; span < 4; span++) begin : g_passes
    logic [1:0][3:0] count;

    for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_edge
      logic [3:0] quad_start;
      logic [3:0] linear_start;

      assign quad_start = span_position(column_quad_first[edge_index], 2'(span));
      assign linear_start = span_position(column_linear_first[edge_index], 2'(span));
      assign count[edge_index] = quad_count(open_position(quad_start, 2'(span)), linear_start);
    end

    assign passes[span] = pass_total(count[0], count[1]);
  end

  // ITERATION

  // The last-pass flags are registered ahead, so the stall that runs back to
  // the record FIFO starts at a flip-flop.

  logic                              pass_last;
  logic                              span_last;
  logic [1:0]                        next_current;
  logic [PASS_WIDTH-1:0]             next_pass;
  logic [3:0][PASS_WIDTH-1:0]        next_passes;
  logic [1:0]                        next_high;
  logic                              next_pass_last;
  logic                              span_row_first;

  // A pass of the next band waits in this stage until the swap, and issues on the grant's own edge.
  assign span_wait = span_valid && span_buffer != acc_select && !swap_grant;
  assign span_ready = !span_valid || (span_last && !span_wait);

  always_comb begin
    if (span_ready) begin
      next_current = column_low_span;
      next_pass = '0;
      next_passes = passes;
      next_high = column_high_span;
    end else if (span_wait) begin
      next_current = span_current;
      next_pass = span_pass;
      next_passes = span_passes;
      next_high = span_high;
    end else if (pass_last) begin
      next_current = span_current + 2'd1;
      next_pass = '0;
      next_passes = span_passes;
      next_high = span_high;
    end else begin
      next_current = span_current;
      next_pass = span_pass + PASS_WIDTH'(1);
      next_passes = span_passes;
      next_high = span_high;
    end
  end

  assign next_pass_last = (next_pass + PASS_WIDTH'(1) == next_passes[next_current]);

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
    end else if (span_ready) begin
      span_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      span_current <= '0;
      span_pass <= '0;
      pass_last <= 1'b0;
      span_last <= 1'b0;
    end else begin
      span_current <= next_current;
      span_pass <= next_pass;
      pass_last <= next_pass_last;
      span_last <= next_pass_last && (next_current == next_high);
    end
  end

  always_ff @(posedge clk) begin
    if (span_ready) begin
      span_row_first <= 1'b1;
    end else if (pass_last && !span_wait) begin
      span_row_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (span_ready) begin
      span_buffer <= column_buffer;
      span_quad_first <= column_quad_first;
      span_linear_first <= column_linear_first;
      span_ceiling <= column_ceiling;
      span_gap <= column_gap;
      span_code <= column_code;
      span_linear_area <= linear_area;
      span_height <= column_height;
      span_index <= column_index;
      span_high <= column_high_span;
      span_passes <= passes;
    end
  end

  // PASS ISSUE

  logic [6:0] pass_offset;

  assign pass_offset = 7'(span_pass * QUAD_EVALS);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= span_valid && !span_wait;
    end
  end

  always_ff @(posedge clk) begin
    issue_buffer <= span_buffer;
    issue_first <= (span_pass == '0);
    issue_last <= pass_last;
    issue_row_first <= span_row_first;
    issue_span <= span_current;
    issue_row <= span_index;
    issue_height <= span_height;
  end

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_issue
    logic [3:0] quad_start;
    logic [3:0] linear_start;
    logic [3:0] open;
    logic [3:0] count;
    logic [6:0] start;
    logic [6:0] left;
    logic [6:0] first_boundary;

    assign quad_start = span_position(span_quad_first[edge_index], span_current);
    assign linear_start = span_position(span_linear_first[edge_index], span_current);
    assign open = open_position(quad_start, span_current);
    assign count = quad_count(open, linear_start);
    assign start = {3'd0, open} + pass_offset;
    assign left = {3'd0, count} - pass_offset;
    assign first_boundary = {2'd0, span_current, 3'd0} + start;

    always_ff @(posedge clk) begin
      issue_distance[edge_index] <= {first_boundary - span_ceiling[edge_index], span_gap[edge_index]};
      issue_code[edge_index] <= span_code[edge_index];
      issue_start[edge_index] <= start[3:0];
      issue_quad_start[edge_index] <= quad_start;
      issue_linear_start[edge_index] <= linear_start;
      issue_linear_area[edge_index] <= span_linear_area[edge_index];
      if ({3'd0, count} <= pass_offset) begin
        issue_count[edge_index] <= '0;
      end else if (left >= 7'(QUAD_EVALS)) begin
        issue_count[edge_index] <= COUNT_WIDTH'(QUAD_EVALS);
      end else begin
        issue_count[edge_index] <= left[COUNT_WIDTH-1:0];
      end
    end
  end

  assign busy = walk_valid || row_valid || column_valid || span_valid;
  assign band_idle_next = !(walk_valid && walk_buffer == acc_select) && !(row_valid && row_buffer == acc_select)
    && !(column_valid && column_buffer == acc_select) && (!span_valid || span_buffer != acc_select || span_last);

endmodule
