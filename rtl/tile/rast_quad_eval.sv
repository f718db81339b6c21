// Quadratic edge area terms of one edge for consecutive boundaries of a pass.
module rast_quad_eval #(
  parameter int QUAD_EVALS = 3
) (
  input  logic                         clk,
  input  logic [18:0]                  distance,   // d = 4096 b - xmin of the pass's first boundary
  input  logic [11:0]                  code,       // reciprocal-slope code
  output logic [QUAD_EVALS-1:0][15:0]  area        // F at b, b + 1, ...
);

  // Unit q works on d + 4096 q, whose squared product expands to
  // d^2 M + 2^13 q d M + 2^24 q^2 M with M = 256 + m, so one squarer and two
  // products serve all units of the edge. The rounding half is folded into
  // d^2 M, and every unit shifts its sum by the same 28 - e.

  // STAGE 1: SQUARE

  logic [37:0] square1;
  logic [18:0] distance1;
  logic [7:0]  mantissa1;
  logic [3:0]  exponent1;

  always_ff @(posedge clk) begin
    square1 <= distance * distance;
    distance1 <= distance;
    mantissa1 <= code[7:0];
    exponent1 <= code[11:8];
  end

  // STAGE 2: SCALED SQUARE WITH ROUNDING HALF, FIRST-ORDER PRODUCT

  logic [43:0] rounding;
  logic [43:0] scaled;
  logic [30:0] scaled2;              // bits 43:13 of the scaled square
  logic [27:0] first_order2;         // d (256 + m)
  logic [7:0]  mantissa2;
  logic [3:0]  exponent2;

  assign rounding = 44'd1 << (5'd27 - {1'b0, exponent1});
  assign scaled = square1 * {1'b1, mantissa1} + rounding;

  always_ff @(posedge clk) begin
    scaled2 <= scaled[43:13];
    first_order2 <= distance1 * {1'b1, mantissa1};
    mantissa2 <= mantissa1;
    exponent2 <= exponent1;
  end

  // STAGE 3: PER-UNIT SUM AND SHIFT

  for (genvar unit = 0; unit < QUAD_EVALS; unit++) begin : g_unit
    logic [30:0] sum;
    logic [30:0] shifted;

    assign sum = scaled2 + 31'(unit * first_order2) + (31'(unit * unit * {1'b1, mantissa2}) << 11);
    assign shifted = sum >> (4'd15 - exponent2);

    always_ff @(posedge clk) begin
      area[unit] <= shifted[15:0];
    end
  end

endmodule
