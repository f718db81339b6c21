// Collector lane: gray port and band masks under the tile, registered stages to the join and the lane FIFO beside it.
module rast_lane_slice #(
  parameter int STAGES = 1                 // register stages between the tile side and the FIFO, 0 to 2
) (
  input  logic        clk,
  input  logic        tile_reset,          // reset leaf under the tile
  input  logic        join_reset,          // reset leaf at the join
  input  logic        scan_en,

  // GRAY PORT OF THE TILE
  input  logic [31:0] gray_data,
  input  logic        gray_valid,
  output logic        gray_ready,

  // BAND MASKS
  input  logic        band_push,
  input  logic        band_enable,         // this lane's bit of the band's mask

  // JOIN SIDE
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data
);

  // A credit comes back 2 x STAGES + 4 cycles after it is spent, so that many
  // entries keep the lane at one beat per cycle.
  localparam int DEPTH        = 2 * STAGES + 4;
  localparam int POINTER_BITS = (DEPTH > 4) ? 3 : 2;
  localparam int BANDS        = 4;         // masks in flight, as many as the broadcaster's credits

  logic [STAGES:0]       forward_valid;
  logic [STAGES:0][31:0] forward_data;
  logic [STAGES:0]       credit_return;

  // TILE SIDE
  // The lane takes the tile's beats in a band whose bit is set, and makes 128
  // zero beats itself in a band whose bit is clear, so the join needs no mask.
  logic             tile_clk;
  logic             ready;
  logic             take;
  logic             fill;
  logic             send;
  logic             beat_last;
  logic             band_done;
  logic             head_stays;            // current band enabled if it goes on
  logic             head_moves;            // next band enabled if the current one ends
  logic             room_kept;             // a credit left if no beat is sent
  logic             room_sent;             // a credit left after a beat is sent
  logic [3:0]       credits;
  logic [3:0]       credits_next;
  logic [6:0]       beat;
  logic [BANDS-1:0] band_valid;            // entry 0 is the current band
  logic [BANDS-1:0] band_bits;
  logic [BANDS-1:0] shifted_valid;
  logic [BANDS-1:0] shifted_bits;
  logic [BANDS-1:0] band_valid_next;
  logic [BANDS-1:0] band_bits_next;

  assign gray_ready = ready;
  assign take       = gray_valid && ready;
  assign fill       = band_valid[0] && !band_bits[0] && (credits != 4'd0);
  assign send       = take || fill;
  assign beat_last  = (beat == 7'd127);
  assign band_done  = send && beat_last;

  rast_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_reset || gray_valid || band_push || credit_return[STAGES] || (band_valid[0] && !band_bits[0])),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // BAND MASK FIFO
  // At the end of a band the entries shift down, and a new mask goes to the
  // first free entry.
  always_comb begin
    shifted_valid = band_done ? {1'b0, band_valid[BANDS-1:1]} : band_valid;
    shifted_bits  = band_done ? {1'b0, band_bits[BANDS-1:1]} : band_bits;
    for (int entry = 0; entry < BANDS; entry++) begin
      if (band_push && !shifted_valid[entry] && ((entry == 0) || shifted_valid[entry-1])) begin
        band_valid_next[entry] = 1'b1;
        band_bits_next[entry]  = band_enable;
      end else begin
        band_valid_next[entry] = shifted_valid[entry];
        band_bits_next[entry]  = shifted_bits[entry];
      end
    end
  end

  assign credits_next = credits - {3'd0, send} + {3'd0, credit_return[STAGES]};

  // CREDITS AND READY
  // ready is a flop for the tile's sake, loaded with its terms for the next
  // cycle. Both outcomes are formed ahead and picked by send, because
  // gray_valid arrives late from the tile.
  assign head_stays = band_valid[0] ? band_bits[0] : (band_push && band_enable);
  assign head_moves = band_valid[1] ? band_bits[1] : (band_push && band_enable);
  assign room_kept  = (credits != 4'd0) || credit_return[STAGES];
  assign room_sent  = (credits > 4'd1) || ((credits == 4'd1) && credit_return[STAGES]);

  always_ff @(posedge tile_clk) begin
    if (tile_reset) begin
      band_valid <= '0;
      band_bits  <= '0;
      beat       <= 7'd0;
      credits    <= 4'(DEPTH);
      ready      <= 1'b0;
    end else begin
      band_valid <= band_valid_next;
      band_bits  <= band_bits_next;
      beat       <= beat + {6'd0, send};
      credits    <= credits_next;
      ready      <= send ? (room_sent && (beat_last ? head_moves : head_stays)) : (room_kept && head_stays);
    end
  end

  // FORWARD STAGES
  // A stage flop takes the reset leaf at the nearer end of the lane.
  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_forward
    localparam bit NEAR_TILE = (2 * stage <= STAGES + 1);

    logic stage_reset;
    logic stage_load;
    logic stage_clk;

    assign stage_reset = NEAR_TILE ? tile_reset : join_reset;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_reset || stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (stage_reset) begin
        forward_valid[stage] <= 1'b0;
      end else begin
        forward_valid[stage] <= stage_load;
      end
    end

    if (stage == 0) begin : g_tile
      assign stage_load = send;

      always_ff @(posedge stage_clk) begin
        forward_data[stage] <= take ? gray_data : 32'd0;
      end
    end else begin : g_pass
      assign stage_load = forward_valid[stage-1];

      always_ff @(posedge stage_clk) begin
        forward_data[stage] <= forward_data[stage-1];
      end
    end
  end

  // CREDIT RETURN STAGES
  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_credit
    localparam bit NEAR_TILE = (2 * stage >= STAGES + 1);

    logic stage_reset;
    logic stage_in;

    assign stage_reset = NEAR_TILE ? tile_reset : join_reset;

    if (stage == 0) begin : g_join
      assign stage_in = pop;
    end else begin : g_pass
      assign stage_in = credit_return[stage-1];
    end

    always_ff @(posedge clk) begin
      if (stage_reset) begin
        credit_return[stage] <= 1'b0;
      end else begin
        credit_return[stage] <= stage_in;
      end
    end
  end

  // LANE FIFO
  logic                    fifo_clk;
  logic                    write;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [3:0]              count;
  logic [31:0]             storage [DEPTH];

  assign write = forward_valid[STAGES];

  rast_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (join_reset || write || pop),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (join_reset || (write && (write_pointer == entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= forward_data[STAGES];
    end

    assign storage[entry] = word;
  end

  always_ff @(posedge fifo_clk) begin
    if (join_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= 4'd0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {3'd0, write} - {3'd0, pop};
    end
  end

  assign head_valid = (count != 4'd0);

  always_comb begin
    head_data = storage[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_pointer == entry) begin
        head_data = storage[entry];
      end
    end
  end

endmodule
