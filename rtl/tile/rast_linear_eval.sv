// Linear edge area term at the first boundary at or right of the edge.
module rast_linear_eval (
  input  logic [6:0]  height,     // strip height, 1/64 pixel
  input  logic [19:0] distance,   // 8192 b - xt - xb
  output logic [15:0] area
);

  logic [22:0] product;

  assign product = height * distance + 23'd64;
  assign area = product[22:7];

endmodule
