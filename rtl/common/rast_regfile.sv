// Wrapper of one 128x64 one-read one-write register file macro.
module rast_regfile (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [3:0]  write_mask      // one bit per 16-bit pixel
);

  logic [63:0] bit_mask;

  // PIXEL MASK EXPANSION
  assign bit_mask = {{16{write_mask[3]}}, {16{write_mask[2]}}, {16{write_mask[1]}}, {16{write_mask[0]}}};

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (bit_mask)
  );

endmodule
