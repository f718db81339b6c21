// Join of the eight gray lanes into the serializer stream, with the band mask FIFO.
module rast_join (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // BAND MASKS
  input  logic            mask_push,
  input  logic [7:0]      mask_value,
  output logic            mask_credit,

  // LANES
  input  logic [7:0]      lane_valid,
  input  logic [7:0][31:0] lane_data,
  output logic [7:0]      lane_pop,

  // SERIALIZER STREAM
  output logic [255:0]    ser_tdata,
  output logic            ser_tlast,
  output logic            ser_tvalid,
  input  logic            ser_tready
);

  // MASK FIFO
  // The broadcaster holds four credits, so a push never finds the FIFO full.
  logic [3:0][7:0] masks;
  logic [1:0]      mask_write_pointer;
  logic [1:0]      mask_read_pointer;
  logic [2:0]      mask_count;
  logic            mask_valid;
  logic [7:0]      mask;
  logic            mask_pop;

  assign mask_valid = (mask_count != 3'd0);
  assign mask       = masks[mask_read_pointer];

  always_ff @(posedge clk) begin
    if (mask_push) begin
      masks[mask_write_pointer] <= mask_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_write_pointer <= 2'd0;
      mask_read_pointer  <= 2'd0;
      mask_count         <= 3'd0;
      mask_credit        <= 1'b0;
    end else begin
      if (mask_push) begin
        mask_write_pointer <= mask_write_pointer + 2'd1;
      end
      if (mask_pop) begin
        mask_read_pointer <= mask_read_pointer + 2'd1;
      end
      mask_count  <= mask_count + {2'd0, mask_push} - {2'd0, mask_pop};
      mask_credit <= mask_pop;
    end
  end

  // BEAT
  logic [2:0]   held;
  logic         fire;
  logic [6:0]   beat;
  logic         beat_last;
  logic [255:0] word;

  assign fire      = mask_valid && ((lane_valid | ~mask) == 8'hFF) && !held[2];
  assign beat_last = (beat == 7'd127);
  assign mask_pop  = fire && beat_last;
  assign lane_pop  = fire ? mask : 8'd0;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      word[32*lane +: 32] = mask[lane] ? lane_data[lane] : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 7'd0;
    end else if (fire) begin
      beat <= beat + 7'd1;
    end
  end

  // OUTPUT REGISTER AND SKID
  rast_out_buffer #(.WIDTH(257)) u_out_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (fire),
    .push_data ({beat_last, word}),
    .held      (held),
    .out_valid (ser_tvalid),
    .out_data  ({ser_tlast, ser_tdata}),
    .out_ready (ser_tready)
  );

endmodule
