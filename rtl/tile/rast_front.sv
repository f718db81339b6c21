// Front datapath of the tile: flit decode, setup, stepper, evaluators and prefix.
module rast_front #(
  parameter int QUAD_EVALS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flit_valid,
  input  logic [129:0] flit_data,
  output logic         flit_pop,
  output logic         enable_write,
  output logic         enable_value,
  output logic         enable_tone,
  output logic         band_end,
  input  logic         enabled,
  input  logic         acc_select,
  output logic         swap_request,
  input  logic         swap_grant,
  output logic         pipe_empty,
  output logic         idle,
  output logic         span_valid,
  output logic [6:0]   span_addr,
  output logic [127:0] span_cov,
  output logic [7:0]   span_mask,
  output logic         span_buffer
);

  localparam int COUNT_WIDTH = $clog2(QUAD_EVALS + 1);

  // FLIT DECODE

  logic [1:0] kind;
  logic       is_record;
  logic       is_end;
  logic       is_origin;
  logic       is_enable;
  logic       setup_ready;
  logic       setup_busy;
  logic       stepper_busy;
  logic       pipe_busy;
  logic       record_pop;
  logic       end_pop;
  logic       end_held;         // end-of-band flit waiting for the swap
  logic       record_buffer;
  logic       setup_band_busy;
  logic       stepper_band_idle_next;
  logic       setup_valid;
  logic       setup_buffer;
  logic       stepper_take;

  assign kind = flit_data[129:128];
  assign is_record = flit_valid && !rst && kind == 2'd0;
  assign is_end = flit_valid && !rst && kind == 2'd1;
  assign is_origin = flit_valid && !rst && kind == 2'd2;
  assign is_enable = flit_valid && !rst && kind == 2'd3;

  // Origin and enable flits are popped at once, also while setup stalls.
  // Records popped earlier already hold their local coordinates and their
  // enable decision, and later ones see the new values.
  assign record_pop = is_record && (setup_ready || !enabled);
  assign end_pop = is_end && (!enabled || !end_held);
  assign flit_pop = record_pop || end_pop || is_origin || is_enable;

  assign enable_write = is_enable;
  assign enable_value = flit_data[0];
  assign enable_tone = flit_data[1];
  assign band_end = end_pop && enabled;

  // END OF BAND
  // The end-of-band flit of an enabled tile is held until the swap. Records popped meanwhile belong
  // to the next band and carry the other buffer, so they fill setup and the stepper, and the first
  // pass waits at the stepper's issue for the grant. The request is raised as the stepper issues the
  // band's last pass.
  assign record_buffer = acc_select ^ end_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_held <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      if (end_pop && enabled) begin
        end_held <= 1'b1;
      end else if (swap_grant) begin
        end_held <= 1'b0;
      end
      swap_request <= end_held && !swap_grant && !setup_band_busy && stepper_band_idle_next;
    end
  end

  assign pipe_empty = !pipe_busy;
  assign idle = !pipe_busy && !setup_busy && !stepper_busy && !end_held;

  // SETUP

  logic [1:0][23:0]     record_top_x;
  logic [1:0][19:0]     record_slope;
  logic [1:0][11:0]     record_code;
  logic [4:0]           record_first_row;
  logic [4:0]           record_last_row;
  logic [6:0]           record_first_height;
  logic [6:0]           record_last_height;

  rast_setup u_setup (
    .clk              (clk),
    .rst              (rst),
    .record_push      (record_pop && enabled),
    .record_buffer    (record_buffer),
    .acc_select       (acc_select),
    .origin_write     (is_origin),
    .payload          (flit_data[127:0]),
    .ready            (setup_ready),
    .busy             (setup_busy),
    .band_busy        (setup_band_busy),
    .take             (stepper_take),
    .out_valid        (setup_valid),
    .out_buffer       (setup_buffer),
    .out_top_x        (record_top_x),
    .out_slope        (record_slope),
    .out_code         (record_code),
    .out_first_row    (record_first_row),
    .out_last_row     (record_last_row),
    .out_first_height (record_first_height),
    .out_last_height  (record_last_height)
  );

  // STEPPER

  logic                         issue_valid;
  logic                         issue_first;
  logic                         issue_last;
  logic                         issue_row_first;
  logic [1:0]                   issue_span;
  logic [4:0]                   issue_row;
  logic [6:0]                   issue_height;
  logic [1:0][18:0]             issue_distance;
  logic [1:0][11:0]             issue_code;
  logic [1:0][3:0]              issue_start;
  logic [1:0][COUNT_WIDTH-1:0]  issue_count;
  logic [1:0][3:0]              issue_quad_start;
  logic [1:0][3:0]              issue_linear_start;
  logic [1:0][15:0]             issue_linear_area;
  logic                         issue_buffer;

  rast_stepper #(
    .QUAD_EVALS (QUAD_EVALS)
  ) u_stepper (
    .clk                 (clk),
    .rst                 (rst),
    .record_valid        (setup_valid),
    .record_take         (stepper_take),
    .record_buffer       (setup_buffer),
    .record_top_x        (record_top_x),
    .record_slope        (record_slope),
    .record_code         (record_code),
    .record_first_row    (record_first_row),
    .record_last_row     (record_last_row),
    .record_first_height (record_first_height),
    .record_last_height  (record_last_height),
    .acc_select          (acc_select),
    .swap_grant          (swap_grant),
    .busy                (stepper_busy),
    .band_idle_next      (stepper_band_idle_next),
    .issue_valid         (issue_valid),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_row_first     (issue_row_first),
    .issue_span          (issue_span),
    .issue_row           (issue_row),
    .issue_height        (issue_height),
    .issue_distance      (issue_distance),
    .issue_code          (issue_code),
    .issue_start         (issue_start),
    .issue_count         (issue_count),
    .issue_quad_start    (issue_quad_start),
    .issue_linear_start  (issue_linear_start),
    .issue_linear_area   (issue_linear_area),
    .issue_buffer        (issue_buffer)
  );

  // QUADRATIC EVALUATORS

  logic [1:0][QUAD_EVALS-1:0][15:0] quad_area;

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_quad
    rast_quad_eval #(
      .QUAD_EVALS (QUAD_EVALS)
    ) u_quad (
      .clk      (clk),
      .distance (issue_distance[edge_index]),
      .code     (issue_code[edge_index]),
      .area     (quad_area[edge_index])
    );
  end

  // PREFIX

  rast_prefix #(
    .QUAD_EVALS (QUAD_EVALS)
  ) u_prefix (
    .clk                (clk),
    .rst                (rst),
    .issue_valid        (issue_valid),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_row_first    (issue_row_first),
    .issue_span         (issue_span),
    .issue_row          (issue_row),
    .issue_height       (issue_height),
    .issue_start        (issue_start),
    .issue_count        (issue_count),
    .issue_quad_start   (issue_quad_start),
    .issue_linear_start (issue_linear_start),
    .issue_linear_area  (issue_linear_area),
    .quad_area          (quad_area),
    .issue_buffer       (issue_buffer),
    .busy               (pipe_busy),
    .span_valid         (span_valid),
    .span_buffer        (span_buffer),
    .span_addr          (span_addr),
    .span_cov           (span_cov),
    .span_mask          (span_mask)
  );

endmodule
