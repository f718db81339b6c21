// Simulation model of the 128x64 one-read one-write register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // POWER-UP CONTENTS
  // The design must never trust the contents after power-up, so the model starts from random words.
  initial begin
    for (int word = 0; word < 128; word++) begin
      memory[word] = {$urandom, $urandom};
    end
  end

  // WRITE PORT
  // Every write is reported to the testbench, which counts merges and clears per tile.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      rast_sim_pkg::note_write($sformatf("%m"), waddr_in, wmask_in, wdata_in);
    end
  end

  // READ PORT
  // Both clocks are the same net in the design, so a write seen here happens on this edge.
  always @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= 'x;
    end else if (wen_in && (waddr_in == raddr_in)) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
