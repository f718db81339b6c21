// Collector: eight lane slices under the tiles and the join at the middle of the south edge.
module rast_collector (
  input  logic             clk,
  input  logic [7:0]       lane_reset,     // reset leaf under each tile
  input  logic             join_reset,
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

  // MASK CHAIN
  // The broadcaster sits at the west end. Each band's mask moves east one tile
  // per cycle in a stage under every tile, and each stage keeps the bits of the
  // lanes still to come. Band credits from the join move west through the
  // stages under tiles 3 to 0.
  logic [3:0] credit_stage;               // under tiles 0 to 3
  logic [3:0] credit_in;
  logic       band_credit;

  for (genvar lane = 0; lane < 8; lane++) begin : g_mask
    logic            push;
    logic [7-lane:0] value;                // bit 0 is this lane's

    if (lane == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (lane_reset[lane]) begin
          push <= 1'b0;
        end else begin
          push <= mask_push;
        end
      end

      always_ff @(posedge clk) begin
        value <= mask_value;
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (lane_reset[lane]) begin
          push <= 1'b0;
        end else begin
          push <= g_mask[lane-1].push;
        end
      end

      always_ff @(posedge clk) begin
        value <= g_mask[lane-1].value[8-lane:1];
      end
    end
  end

  assign credit_in = {band_credit, credit_stage[3:1]};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_reset[lane]) begin
        credit_stage[lane] <= 1'b0;
      end else begin
        credit_stage[lane] <= credit_in[lane];
      end
    end
  end

  assign mask_credit = credit_stage[0];

  // LANES
  // One register stage for about every two tiles between a lane and the join.
  logic [7:0]       lane_valid;
  logic [7:0][31:0] lane_data;
  logic             lane_pop;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    localparam int STAGES = (lane == 0 || lane == 7) ? 2 : ((lane == 3 || lane == 4) ? 0 : 1);

    rast_lane_slice #(.STAGES(STAGES)) u_slice (
      .clk         (clk),
      .tile_reset  (lane_reset[lane]),
      .join_reset  (join_reset),
      .scan_en     (scan_en),
      .gray_data   (gray_data[lane]),
      .gray_valid  (gray_valid[lane]),
      .gray_ready  (gray_ready[lane]),
      .band_push   (g_mask[lane].push),
      .band_enable (g_mask[lane].value[0]),
      .pop         (lane_pop),
      .head_valid  (lane_valid[lane]),
      .head_data   (lane_data[lane])
    );
  end

  // JOIN
  rast_join u_join (
    .clk         (clk),
    .reset       (join_reset),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .pop         (lane_pop),
    .band_credit (band_credit),
    .ser_tdata   (ser_tdata),
    .ser_tlast   (ser_tlast),
    .ser_tvalid  (ser_tvalid),
    .ser_tready  (ser_tready)
  );

endmodule
