// Registered reset distribution from the tile pin to the flop groups.
module rast_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic rst_chain,
  output logic rst_control,
  output logic rst_front,
  output logic rst_merge,
  output logic rst_drain
);

  logic rst_root;

  // PIN CAPTURE
  always_ff @(posedge clk) begin
    rst_root <= !rst_n;
  end

  // GROUP COPIES
  always_ff @(posedge clk) begin
    rst_chain   <= rst_root;
    rst_control <= rst_root;
    rst_front   <= rst_root;
    rst_merge   <= rst_root;
    rst_drain   <= rst_root;
  end

endmodule
