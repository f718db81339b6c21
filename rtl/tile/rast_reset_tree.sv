// Registered reset distribution from the tile pin to the flop groups.
module rast_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic rst_chain,
  output logic rst_control,
  output logic rst_front,
  output logic rst_merge,
  output logic rst_drain,
  output logic rst_ports         // valid and ready registers of the tile's ports
);

  logic rst_root;

  // PORT REGISTERS
  // The ports follow the pin, so they close on the first edge that samples it low. The groups behind
  // them take the registered copies two edges later, for timing.
  assign rst_ports = !rst_n;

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
