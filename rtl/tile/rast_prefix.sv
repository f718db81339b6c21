// Span coverage from the edge area terms: pass merge, second differences, prefix sum and clamp.
module rast_prefix #(
  parameter int QUAD_EVALS = 3,
  localparam int COUNT_WIDTH = $clog2(QUAD_EVALS + 1)
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 issue_valid,
  input  logic                                 issue_first,
  input  logic                                 issue_last,
  input  logic                                 issue_row_first,
  input  logic [1:0]                           issue_span,
  input  logic [4:0]                           issue_row,
  input  logic [6:0]                           issue_height,
  input  logic [1:0][3:0]                      issue_start,
  input  logic [1:0][COUNT_WIDTH-1:0]          issue_count,
  input  logic [1:0][3:0]                      issue_quad_start,
  input  logic [1:0][3:0]                      issue_linear_start,
  input  logic [1:0][15:0]                     issue_linear_area,
  input  logic [1:0][QUAD_EVALS-1:0][15:0]     quad_area,          // evaluator results, three cycles after issue
  input  logic                                 issue_buffer,
  output logic                                 busy,
  output logic                                 span_valid,
  output logic                                 span_buffer,
  output logic [6:0]                           span_addr,
  output logic [127:0]                         span_cov,
  output logic [7:0]                           span_mask
);

  localparam int EVAL_LATENCY = 3;

  // ALIGNMENT WITH THE EVALUATORS

  logic [EVAL_LATENCY-1:0]                     delay_valid;
  logic [EVAL_LATENCY-1:0]                     delay_first;
  logic [EVAL_LATENCY-1:0]                     delay_last;
  logic [EVAL_LATENCY-1:0]                     delay_row_first;
  logic [EVAL_LATENCY-1:0]                     delay_buffer;
  logic [EVAL_LATENCY-1:0][1:0]                delay_span;
  logic [EVAL_LATENCY-1:0][4:0]                delay_row;
  logic [EVAL_LATENCY-1:0][6:0]                delay_height;
  logic [EVAL_LATENCY-2:0][1:0][3:0]           delay_start;
  logic [EVAL_LATENCY-2:0][1:0][COUNT_WIDTH-1:0] delay_count;
  logic [EVAL_LATENCY-2:0][1:0][3:0]           delay_quad_start;
  logic [EVAL_LATENCY-2:0][1:0][3:0]           delay_linear_start;
  logic [EVAL_LATENCY-1:0][1:0][15:0]          delay_linear_area;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[EVAL_LATENCY-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= {delay_first[EVAL_LATENCY-2:0], issue_first};
    delay_last <= {delay_last[EVAL_LATENCY-2:0], issue_last};
    delay_row_first <= {delay_row_first[EVAL_LATENCY-2:0], issue_row_first};
    delay_buffer <= {delay_buffer[EVAL_LATENCY-2:0], issue_buffer};
    delay_span <= {delay_span[EVAL_LATENCY-2:0], issue_span};
    delay_row <= {delay_row[EVAL_LATENCY-2:0], issue_row};
    delay_height <= {delay_height[EVAL_LATENCY-2:0], issue_height};
    delay_start <= {delay_start[EVAL_LATENCY-3:0], issue_start};
    delay_count <= {delay_count[EVAL_LATENCY-3:0], issue_count};
    delay_quad_start <= {delay_quad_start[EVAL_LATENCY-3:0], issue_quad_start};
    delay_linear_start <= {delay_linear_start[EVAL_LATENCY-3:0], issue_linear_start};
    delay_linear_area <= {delay_linear_area[EVAL_LATENCY-2:0], issue_linear_area};
  end

  logic                             merge_valid;
  logic                             merge_first;
  logic                             merge_last;
  logic                             merge_row_first;
  logic [1:0]                       merge_span;
  logic [1:0][15:0]                 merge_linear_area;

  assign merge_valid = delay_valid[EVAL_LATENCY-1];
  assign merge_first = delay_first[EVAL_LATENCY-1];
  assign merge_last = delay_last[EVAL_LATENCY-1];
  assign merge_row_first = delay_row_first[EVAL_LATENCY-1];
  assign merge_span = delay_span[EVAL_LATENCY-1];
  assign merge_linear_area = delay_linear_area[EVAL_LATENCY-1];

  // POSITION DECODE

  // The pass's position selects are decoded in the last cycle of the
  // alignment, which keeps the decode off the path into the differences.

  logic [1:0][8:0][QUAD_EVALS-1:0] merge_select;   // evaluator unit that writes the position
  logic [1:0][8:0]                 merge_quad;     // position right of xmin
  logic [1:0][8:0]                 merge_linear;   // position at or right of xmax

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_decode
    logic [3:0]             start;
    logic [COUNT_WIDTH-1:0] count;
    logic [3:0]             quad_start;
    logic [3:0]             linear_start;

    assign start = delay_start[EVAL_LATENCY-2][edge_index];
    assign count = delay_count[EVAL_LATENCY-2][edge_index];
    assign quad_start = delay_quad_start[EVAL_LATENCY-2][edge_index];
    assign linear_start = delay_linear_start[EVAL_LATENCY-2][edge_index];

    for (genvar position = 0; position < 9; position++) begin : g_position
      always_ff @(posedge clk) begin
        merge_quad[edge_index][position] <= 4'(position) >= quad_start;
        merge_linear[edge_index][position] <= 4'(position) >= linear_start;
        for (int unit = 0; unit < QUAD_EVALS; unit++) begin
          merge_select[edge_index][position][unit] <= (4'(position) == start + 4'(unit)) && (4'(unit) < 4'(count));
        end
      end
    end
  end

  // PASS MERGE INTO THE BOUNDARY AREAS

  // One register per edge and position serves as both the pass accumulator and
  // the finished span, because the next span's first pass follows the last pass
  // of a span directly. The passes of a row arrive back to back, so the
  // register never holds across an idle cycle and loads every cycle. Position 0
  // of span s > 0 is the carried position 8 of span s - 1.

  logic [1:0][8:0][15:0] boundary_area;
  logic [1:0][8:0][15:0] boundary_next;

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_merge
    for (genvar position = 0; position < 9; position++) begin : g_position
      logic [15:0] held;
      logic [15:0] merged;

      if (position == 0) begin : g_carry
        assign held = (merge_first && merge_span != 2'd0) ? boundary_area[edge_index][8] : boundary_area[edge_index][0];
      end else begin : g_hold
        assign held = boundary_area[edge_index][position];
      end

      always_comb begin
        merged = held;
        for (int unit = 0; unit < QUAD_EVALS; unit++) begin
          if (merge_select[edge_index][position][unit]) begin
            merged = quad_area[edge_index][unit];
          end
        end
      end

      always_comb begin
        if (merge_linear[edge_index][position]) begin
          boundary_next[edge_index][position] = merge_linear_area[edge_index];
        end else if (merge_quad[edge_index][position]) begin
          boundary_next[edge_index][position] = merged;
        end else begin
          boundary_next[edge_index][position] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    boundary_area <= boundary_next;
  end

  // CARRIED LOWER BOUNDARY

  // Boundary 8s - 1 and its linear flag are taken from position 7 with the
  // span's first pass, while the registers still hold the previous span.

  logic [1:0]       previous_linear;   // position 7 of the previous pass at or right of the linear boundary
  logic [1:0][15:0] lower_area;
  logic [1:0][15:0] lower_next;
  logic [1:0]       lower_linear;      // boundary 8s - 1 at or right of the linear boundary
  logic [1:0]       lower_linear_next;

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_lower
    always_comb begin
      if (!merge_first) begin
        lower_next[edge_index] = lower_area[edge_index];
        lower_linear_next[edge_index] = lower_linear[edge_index];
      end else if (merge_row_first) begin
        lower_next[edge_index] = '0;
        lower_linear_next[edge_index] = 1'b0;
      end else begin
        lower_next[edge_index] = boundary_area[edge_index][7];
        lower_linear_next[edge_index] = previous_linear[edge_index];
      end
    end

    always_ff @(posedge clk) begin
      previous_linear[edge_index] <= merge_linear[edge_index][7];
    end
  end

  always_ff @(posedge clk) begin
    lower_area <= lower_next;
    lower_linear <= lower_linear_next;
  end

  // SECOND DIFFERENCES

  // They are formed from the merged areas of each pass, so the registers hold
  // the finished span's differences one cycle after its last pass. Positions
  // at and right of the linear boundary all hold F there, so the linear
  // part's 64 h per column enters once, at the linear boundary.

  logic [15:0]      linear_slope;
  logic [7:0][15:0] difference_next;
  logic [7:0][15:0] second_difference;
  logic             difference_valid;
  logic [1:0]       difference_span;
  logic [4:0]       difference_row;
  logic             difference_row_first;
  logic             difference_buffer;

  assign linear_slope = {3'd0, delay_height[EVAL_LATENCY-1], 6'd0};

  for (genvar column = 0; column < 8; column++) begin : g_difference
    logic [1:0][15:0] edge_difference;
    logic [1:0]       linear_step;
    logic [15:0]      linear_term;

    for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_edge
      logic [15:0] below;
      logic [15:0] centre;
      logic        linear_below;
      logic        linear_here;

      // Column 0 of span 0 weights F(0) by -1. Its F(-1) is zero, because
      // span 0 always opens its row.
      if (column == 0) begin : g_carried
        assign below = lower_next[edge_index];
        assign centre = (merge_span == 2'd0) ? boundary_next[edge_index][0] : {boundary_next[edge_index][0][14:0], 1'b0};
        assign linear_below = lower_linear_next[edge_index];
      end else begin : g_inner
        assign below = boundary_next[edge_index][column - 1];
        assign centre = {boundary_next[edge_index][column][14:0], 1'b0};
        assign linear_below = merge_linear[edge_index][column - 1];
      end

      assign linear_here = merge_linear[edge_index][column];
      assign linear_step[edge_index] = linear_here && !linear_below;
      assign edge_difference[edge_index] = boundary_next[edge_index][column + 1] - centre + below;
    end

    assign linear_term = (linear_step[0] == linear_step[1]) ? 16'd0 : linear_step[0] ? linear_slope : 16'd0 - linear_slope;
    assign difference_next[column] = edge_difference[0] - edge_difference[1] + linear_term;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= merge_valid && merge_last;
    end
  end

  always_ff @(posedge clk) begin
    second_difference <= difference_next;
    difference_span <= merge_span;
    difference_row <= delay_row[EVAL_LATENCY-1];
    difference_row_first <= merge_row_first;
    difference_buffer <= delay_buffer[EVAL_LATENCY-1];
  end

  // LOCAL PREFIX SUM

  logic [7:0][15:0] pair_sum;
  logic [7:0][15:0] half_sum;
  logic [7:0][15:0] local_next;
  logic [7:0][15:0] local_sum;
  logic             local_valid;
  logic [1:0]       local_span;
  logic [4:0]       local_row;
  logic             local_row_first;
  logic             local_buffer;

  // Three levels of adds, over pairs, halves and the whole span.
  for (genvar column = 0; column < 8; column++) begin : g_local
    if (column % 2 == 1) begin : g_pair
      assign pair_sum[column] = second_difference[column - 1] + second_difference[column];
    end else begin : g_pair_pass
      assign pair_sum[column] = second_difference[column];
    end

    if (column % 4 >= 2) begin : g_half
      assign half_sum[column] = pair_sum[column - column % 4 + 1] + pair_sum[column];
    end else begin : g_half_pass
      assign half_sum[column] = pair_sum[column];
    end

    if (column >= 4) begin : g_span
      assign local_next[column] = half_sum[3] + half_sum[column];
    end else begin : g_span_pass
      assign local_next[column] = half_sum[column];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    local_sum <= local_next;
    local_span <= difference_span;
    local_row <= difference_row;
    local_row_first <= difference_row_first;
    local_buffer <= difference_buffer;
  end

  // CARRY, CLAMP AND MASK

  // The carry register and its add are the one-cycle loop of the prefix sum.
  // The carry takes c(8s + 7) before the clamp.

  logic [15:0]      carry;
  logic [15:0]      carry_in;
  logic [7:0][15:0] coverage_sum;
  logic [127:0]     coverage;
  logic [7:0]       coverage_mask;

  assign carry_in = local_row_first ? 16'd0 : carry;

  for (genvar column = 0; column < 8; column++) begin : g_column
    logic [15:0] clamped;

    assign coverage_sum[column] = carry_in + local_sum[column];

    always_comb begin
      if (coverage_sum[column][15]) begin
        clamped = 16'd0;
      end else if (coverage_sum[column] > 16'd4096) begin
        clamped = 16'd4096;
      end else begin
        clamped = coverage_sum[column];
      end
    end

    assign coverage[16*column +: 16] = clamped;
    assign coverage_mask[column] = |clamped;
  end

  always_ff @(posedge clk) begin
    if (local_valid) begin
      carry <= coverage_sum[7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= local_valid;
    end
  end

  always_ff @(posedge clk) begin
    span_addr <= {local_row, local_span};
    span_cov <= coverage;
    span_mask <= coverage_mask;
    span_buffer <= local_buffer;
  end

  assign busy = issue_valid || (|delay_valid) || difference_valid || local_valid || span_valid;

endmodule
