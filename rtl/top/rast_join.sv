// Join of the eight gray lanes into the serializer stream.
module rast_join (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // LANES
  input  logic [7:0]       lane_valid,
  input  logic [7:0][31:0] lane_data,
  output logic             pop,            // one beat from every lane

  // BAND CREDIT TO THE BROADCASTER
  output logic             band_credit,

  // SERIALIZER STREAM
  output logic [255:0]     ser_tdata,
  output logic             ser_tlast,
  output logic             ser_tvalid,
  input  logic             ser_tready
);

  // BEAT
  // Disabled lanes carry zero beats of their own, so every lane takes part in
  // every beat.
  logic [2:0] held;
  logic [6:0] beat;
  logic       beat_last;

  assign pop       = (lane_valid == 8'hFF) && !held[2];
  assign beat_last = (beat == 7'd127);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat        <= 7'd0;
      band_credit <= 1'b0;
    end else begin
      if (pop) begin
        beat <= beat + 7'd1;
      end
      band_credit <= pop && beat_last;
    end
  end

  // OUTPUT REGISTER AND SKID
  rast_out_buffer #(.WIDTH(257), .SKID(2)) u_out_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (pop),
    .push_data ({beat_last, lane_data}),
    .held      (held),
    .out_valid (ser_tvalid),
    .out_data  ({ser_tlast, ser_tdata}),
    .out_ready (ser_tready)
  );

endmodule
