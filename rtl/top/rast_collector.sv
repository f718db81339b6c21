// Collector: eight lane slices under the tiles and the join at the middle of the south edge.
module rast_collector (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // GRAY PORTS OF THE TILES
  input  logic [7:0][31:0] gray_data,
  input  logic [7:0]       gray_valid,
  output logic [7:0]       gray_ready,

  // BAND MASKS FROM THE BROADCASTER
  input  logic             mask_push,
  input  logic [7:0]       mask_value,
  output logic             mask_credit,

  // SERIALIZER STREAM
  output logic [255:0]     ser_tdata,
  output logic             ser_tlast,
  output logic             ser_tvalid,
  input  logic             ser_tready
);

  // MASK PATH
  // The broadcaster sits at the west end, so the mask and its credit cross
  // half the row over two register stages each way.
  localparam int MASK_STAGES = 2;

  logic [MASK_STAGES-1:0]       push_stage;
  logic [MASK_STAGES-1:0][7:0]  value_stage;
  logic [MASK_STAGES-1:0]       credit_stage;
  logic                         join_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_stage   <= '0;
      credit_stage <= '0;
    end else begin
      push_stage   <= {push_stage[MASK_STAGES-2:0], mask_push};
      credit_stage <= {credit_stage[MASK_STAGES-2:0], join_credit};
    end
  end

  always_ff @(posedge clk) begin
    value_stage <= {value_stage[MASK_STAGES-2:0], mask_value};
  end

  assign mask_credit = credit_stage[MASK_STAGES-1];

  // LANES
  // One register stage for about every two tiles between a lane and the join.
  logic [7:0]       lane_valid;
  logic [7:0][31:0] lane_data;
  logic [7:0]       lane_pop;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    localparam int STAGES = (lane == 0 || lane == 7) ? 2 : ((lane == 3 || lane == 4) ? 0 : 1);

    rast_lane_slice #(.STAGES(STAGES)) u_slice (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .gray_data  (gray_data[lane]),
      .gray_valid (gray_valid[lane]),
      .gray_ready (gray_ready[lane]),
      .pop        (lane_pop[lane]),
      .head_valid (lane_valid[lane]),
      .head_data  (lane_data[lane])
    );
  end

  // JOIN
  rast_join u_join (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .mask_push   (push_stage[MASK_STAGES-1]),
    .mask_value  (value_stage[MASK_STAGES-1]),
    .mask_credit (join_credit),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_pop    (lane_pop),
    .ser_tdata   (ser_tdata),
    .ser_tlast   (ser_tlast),
    .ser_tvalid  (ser_tvalid),
    .ser_tready  (ser_tready)
  );

endmodule
