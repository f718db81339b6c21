// Fabric stream receiver: registered port, mid-band tracking and discard after a core reset.
module rast_fab_rx (
  input  logic         clk,
  input  logic         fab_reset,
  input  logic         fab_core_reset,
  input  logic         write_close,
  input  logic         write_reset,

  input  logic [127:0] fab_tdata,
  input  logic [2:0]   fab_tdest,
  input  logic         fab_tuser,
  input  logic         fab_tlast,
  input  logic         fab_tvalid,
  output logic         fab_tready,

  input  logic [3:0]   write_used,
  output logic         write_valid,
  output logic [132:0] write_data     // {tlast, tuser, tdest, tdata}
);

  logic ready;
  logic accept;
  logic keep;
  logic mid_band;
  logic discard;
  logic [3:0] occupancy;

  assign fab_tready = ready;
  assign accept     = fab_tvalid && ready;
  assign keep       = accept && !discard;

  // MID-BAND FLAG
  // Only the fabric pin clears the flag. A core reset in the middle of a band
  // drops what is left of that band, up to and including its fab_tlast.
  always_ff @(posedge clk) begin
    if (fab_reset) begin
      mid_band <= 1'b0;
      discard  <= 1'b0;
    end else if (fab_core_reset) begin
      discard <= mid_band;
    end else if (accept) begin
      mid_band <= !fab_tlast;
      if (fab_tlast) begin
        discard <= 1'b0;
      end
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    write_data <= {fab_tlast, fab_tuser, fab_tdest, fab_tdata};
  end

  always_ff @(posedge clk) begin
    if (write_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= keep;
    end
  end

  // READY
  // Counts the entries in the FIFO, the beat in the input register and the
  // beat taken on this edge.
  assign occupancy = write_used + {3'b000, write_valid} + {3'b000, keep};

  always_ff @(posedge clk) begin
    if (write_close) begin
      ready <= 1'b0;
    end else begin
      ready <= (occupancy < 4'd8);
    end
  end

endmodule
