// Record setup: origin subtract, row clip and first-row edge positions.
module rast_setup (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  record_push,       // record popped into setup
  input  logic                  record_buffer,     // buffer of the record's band
  input  logic                  acc_select,
  input  logic                  origin_write,
  input  logic [127:0]          payload,
  output logic                  ready,
  output logic                  busy,
  output logic                  band_busy,         // holds a record of the accumulating band
  input  logic                  take,
  output logic                  out_valid,
  output logic                  out_buffer,
  output logic [1:0][23:0]      out_top_x,         // Q.12 at the first row's top
  output logic [1:0][19:0]      out_slope,
  output logic [1:0][11:0]      out_code,
  output logic [4:0]            out_first_row,
  output logic [4:0]            out_last_row,
  output logic [6:0]            out_first_height,
  output logic [6:0]            out_last_height
);

  // ORIGIN

  logic [15:0] origin_x;
  logic [15:0] origin_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      origin_x <= '0;
      origin_y <= '0;
    end else if (origin_write) begin
      origin_x <= payload[15:0];
      origin_y <= payload[31:16];
    end
  end

  // STAGE 1: LOCAL COORDINATES

  logic                 valid1;
  logic                 buffer1;
  logic [15:0]          top1;
  logic [15:0]          bottom1;
  logic [1:0][15:0]     x1;
  logic [1:0][19:0]     slope1;
  logic [1:0][11:0]     code1;
  logic                 ready1;
  logic                 ready2;

  assign ready2 = !out_valid || take;
  assign ready1 = !valid1 || ready2;
  assign ready = ready1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else if (ready1) begin
      valid1 <= record_push;
    end
  end

  always_ff @(posedge clk) begin
    if (ready1) begin
      buffer1 <= record_buffer;
      top1 <= payload[15:0] - origin_y;
      bottom1 <= payload[31:16] - origin_y;
      x1[0] <= payload[47:32] - origin_x;
      x1[1] <= payload[63:48] - origin_x;
      slope1[0] <= payload[83:64];
      slope1[1] <= payload[103:84];
      code1[0] <= payload[115:104];
      code1[1] <= payload[127:116];
    end
  end

  // ROW CLIP

  logic        above;
  logic        empty;
  logic [4:0]  first_row;
  logic [6:0]  first_full;
  logic [15:0] first_extent;
  logic [6:0]  first_height;
  logic [15:0] bottom_less;
  logic        bottom_beyond;
  logic [4:0]  last_row;
  logic [6:0]  last_height;

  assign above = top1[15];
  assign empty = ($signed(bottom1) <= $signed(top1)) || ($signed(bottom1) <= 16'sd0) || ($signed(top1) >= 16'sd2048);

  assign first_row = above ? 5'd0 : top1[10:6];
  assign first_full = above ? 7'd64 : 7'd64 - {1'b0, top1[5:0]};
  assign first_extent = above ? bottom1 : bottom1 - top1;
  assign first_height = (first_extent < {9'd0, first_full}) ? first_extent[6:0] : first_full;

  assign bottom_less = bottom1 - 16'd1;
  assign bottom_beyond = |bottom_less[14:11];
  assign last_row = bottom_beyond ? 5'd31 : bottom_less[10:6];
  assign last_height = bottom_beyond ? 7'd64 : {1'b0, bottom_less[5:0]} + 7'd1;

  // FIRST-ROW EDGE X

  // The record's top edge x plus s (y0 - yt) / 64 is formed as one sum in
  // 1/2^18 pixel, so the floor is a plain bit select of the 30-bit result.
  // y0 - yt is -yt for a record that starts above the bin and 0 otherwise.

  logic [15:0]      above_top;
  logic [1:0][23:0] top_x;

  assign above_top = above ? top1 : 16'd0;

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_edge
    logic signed [29:0] start_sum;

    assign start_sum = $signed({{2{x1[edge_index][15]}}, x1[edge_index], 12'd0}) - $signed(slope1[edge_index]) * $signed(above_top);
    assign top_x[edge_index] = start_sum[29:6];
  end

  // STAGE 2: RECORD FOR THE STEPPER

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (ready2) begin
      out_valid <= valid1 && !empty;
    end
  end

  always_ff @(posedge clk) begin
    if (ready2) begin
      out_buffer <= buffer1;
      out_top_x <= top_x;
      out_slope <= slope1;
      out_code <= code1;
      out_first_row <= first_row;
      out_last_row <= last_row;
      out_first_height <= first_height;
      out_last_height <= last_height;
    end
  end

  assign busy = valid1 || out_valid;
  assign band_busy = (valid1 && buffer1 == acc_select) || (out_valid && out_buffer == acc_select);

endmodule
