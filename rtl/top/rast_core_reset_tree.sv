// Registered distribution of the core reset to the tiles, the collector and the feeder.
module rast_core_reset_tree (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       fifo_reset,
  output logic [7:0] tile_reset_n,
  output logic [7:0] lane_reset,          // collector logic under each tile
  output logic       join_reset,          // collector logic at the middle of the row
  output logic       feeder_reset,
  output logic       feeder_abort         // FIFO reset without a core reset
);

  // Every leaf is four flops from the controller, so all groups leave reset
  // on the same edge. The tile path splits into halves and then quarters of
  // the row, so that no stage reaches further than about a quarter of it.

  // ROOT
  logic root_reset;
  logic root_fifo_reset;

  always_ff @(posedge clk) begin
    root_reset      <= core_reset;
    root_fifo_reset <= fifo_reset;
  end

  // HALVES
  logic [1:0] half_reset;                 // tiles 0 to 3, tiles 4 to 7
  logic       feeder_trunk;
  logic       feeder_fifo_trunk;
  logic       join_trunk;

  always_ff @(posedge clk) begin
    half_reset        <= {2{root_reset}};
    feeder_trunk      <= root_reset;
    feeder_fifo_trunk <= root_fifo_reset;
    join_trunk        <= root_reset;
  end

  // QUARTERS
  logic [3:0] quarter_reset;              // tiles 2q and 2q+1
  logic       feeder_branch;
  logic       feeder_fifo_branch;
  logic       join_branch;

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_reset[quarter] <= half_reset[quarter / 2];
    end
    feeder_branch      <= feeder_trunk;
    feeder_fifo_branch <= feeder_fifo_trunk;
    join_branch        <= join_trunk;
  end

  // LEAVES
  // An abort comes from the fabric pin, or is the tail of a core reset while
  // the tiles sweep, when the loader holds no band.
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_reset_n[tile] <= !quarter_reset[tile / 2];
      lane_reset[tile]   <= quarter_reset[tile / 2];
    end
    feeder_reset <= feeder_branch;
    feeder_abort <= feeder_fifo_branch && !feeder_branch;
    join_reset   <= join_branch;
  end

endmodule
