// North memories of one tile: ports 0 and 1 hold buffer 0, ports 2 and 3 buffer 1.
module rast_tile_mem (
  input  logic         clk,
  input  logic [3:0]   mem_ren,
  input  logic [27:0]  mem_raddr,
  output logic [255:0] mem_rdata,
  input  logic [3:0]   mem_wen,
  input  logic [27:0]  mem_waddr,
  input  logic [15:0]  mem_wmask,
  input  logic [255:0] mem_wdata
);

  rast_regfile u_port0 (
    .clk           (clk),
    .read_enable   (mem_ren[0]),
    .read_address  (mem_raddr[6:0]),
    .read_data     (mem_rdata[63:0]),
    .write_enable  (mem_wen[0]),
    .write_address (mem_waddr[6:0]),
    .write_data    (mem_wdata[63:0]),
    .write_mask    (mem_wmask[3:0])
  );

  rast_regfile u_port1 (
    .clk           (clk),
    .read_enable   (mem_ren[1]),
    .read_address  (mem_raddr[13:7]),
    .read_data     (mem_rdata[127:64]),
    .write_enable  (mem_wen[1]),
    .write_address (mem_waddr[13:7]),
    .write_data    (mem_wdata[127:64]),
    .write_mask    (mem_wmask[7:4])
  );

  rast_regfile u_port2 (
    .clk           (clk),
    .read_enable   (mem_ren[2]),
    .read_address  (mem_raddr[20:14]),
    .read_data     (mem_rdata[191:128]),
    .write_enable  (mem_wen[2]),
    .write_address (mem_waddr[20:14]),
    .write_data    (mem_wdata[191:128]),
    .write_mask    (mem_wmask[11:8])
  );

  rast_regfile u_port3 (
    .clk           (clk),
    .read_enable   (mem_ren[3]),
    .read_address  (mem_raddr[27:21]),
    .read_data     (mem_rdata[255:192]),
    .write_enable  (mem_wen[3]),
    .write_address (mem_waddr[27:21]),
    .write_data    (mem_wdata[255:192]),
    .write_mask    (mem_wmask[15:12])
  );

endmodule
