// Registered distribution of the core reset to the tiles and the top groups.
module rast_core_reset_tree (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       fifo_reset,
  output logic [7:0] tile_reset_n,
  output logic       feeder_reset,
  output logic       feeder_fifo_reset,
  output logic       collector_reset
);

  // ROOT
  logic root_reset;
  logic root_fifo_reset;

  always_ff @(posedge clk) begin
    root_reset      <= core_reset;
    root_fifo_reset <= fifo_reset;
  end

  // BRANCHES
  // Every leaf is three flops from the controller, so all groups leave reset
  // on the same edge. A branch flop per leaf lets the far tiles get a stage halfway.
  logic [7:0] tile_branch;
  logic       feeder_branch;
  logic       feeder_fifo_branch;
  logic       collector_branch;

  always_ff @(posedge clk) begin
    tile_branch        <= {8{root_reset}};
    feeder_branch      <= root_reset;
    feeder_fifo_branch <= root_fifo_reset;
    collector_branch   <= root_reset;
  end

  // LEAVES
  always_ff @(posedge clk) begin
    tile_reset_n      <= ~tile_branch;
    feeder_reset      <= feeder_branch;
    feeder_fifo_reset <= feeder_fifo_branch;
    collector_reset   <= collector_branch;
  end

endmodule
