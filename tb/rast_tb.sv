module rast_tb;

  // Without a stated precision a simulator may round the half periods of 0.5 and 0.625 ns to whole nanoseconds.
  timeunit 1ns;
  timeprecision 1ps;

  import rast_model_pkg::*;

  localparam int TILES = 8;
  localparam int PART = 256;
  // The specification's locked goal for the workload figure
  localparam real LEAST_PIXELS_PER_CYCLE = 63.0;

  // PORTS

  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;
  logic scan_en;
  logic [64:0] scan_in;
  logic [64:0] scan_out;
  logic [127:0] fab_tdata;
  logic [2:0] fab_tdest;
  logic fab_tuser;
  logic fab_tlast;
  logic fab_tvalid;
  logic fab_tready;
  logic [255:0] ser_tdata;
  logic ser_tlast;
  logic ser_tvalid;
  logic ser_tready;

  rast_core dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fab_tdata  (fab_tdata),
    .fab_tdest  (fab_tdest),
    .fab_tuser  (fab_tuser),
    .fab_tlast  (fab_tlast),
    .fab_tvalid (fab_tvalid),
    .fab_tready (fab_tready),
    .ser_tdata  (ser_tdata),
    .ser_tlast  (ser_tlast),
    .ser_tvalid (ser_tvalid),
    .ser_tready (ser_tready)
  );

  // RUN SETTINGS

  string test_name;
  int seed;
  int errors;
  realtime core_period;
  realtime fab_period;
  realtime fab_phase;
  int watchdog_cycles;
  string tone_name;
  logic [7:0] workload_tone;

  // STIMULUS GENERATION

  // Static methods, so that simulators compile each once rather than at every call.
  class stimulus;

    static longint unsigned random_state;
    static longint unsigned timing_state;  // gaps and stalls, apart from the records
    static logic [15:0] plan_origin_x [TILES];
    static logic [15:0] plan_origin_y [TILES];

    // xorshift generator, so that every simulator draws the same stimulus
    static function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    // Draws for the port timing, so that the records do not depend on the design's latency.
    static function int timing_pick(int low, int high);
      int unsigned width;
      timing_state ^= timing_state << 13;
      timing_state ^= timing_state >> 7;
      timing_state ^= timing_state << 17;
      width = int'(high - low) + 1;
      return low + int'(timing_state[47:16] % width);
    endfunction

    static function int pick(int low, int high);
      int unsigned width;
      width = int'(high - low) + 1;
      return low + int'(next_random() % width);
    endfunction

    static function bit chance(int percent);
      return pick(0, 99) < percent;
    endfunction

    static function real pick_real(real low, real high);
      return low + (high - low) * (real'(next_random()) / 4294967296.0);
    endfunction

    // Record from local coordinates: y in 1/64 pixel, x in 1/64 pixel, slopes in 1/4096 pixel per row.
    static function record_t local_record(int bin, int y_top, int y_bot, int x_left, int x_right,
                                          int slope_left, int slope_right);
      if (slope_left > 524287) slope_left = 524287;
      if (slope_left < -524288) slope_left = -524288;
      if (slope_right > 524287) slope_right = 524287;
      if (slope_right < -524288) slope_right = -524288;
      return rast_model::make_record(16'(y_top) + plan_origin_y[bin], 16'(y_bot) + plan_origin_y[bin],
                                     16'(x_left) + plan_origin_x[bin], 16'(x_right) + plan_origin_x[bin],
                                     slope_left, slope_right);
    endfunction

    static function record_stats_t stats_of(int bin, record_t record);
      image_t coverage;
      record_stats_t stats;
      rast_model::rasterize(record, plan_origin_x[bin], plan_origin_y[bin], coverage, stats);
      return stats;
    endfunction

    // GEOMETRY

    // Trapezoid over rows and spans whose every visited span is covered, one pass a span.
    static function record_t full_rate_record(int bin, int rows, int span_first, int span_last);
      int row_first;
      int y_top;
      int y_bot;
      int left;
      int right;
      int slope_left;
      int slope_right;
      int reach;
      row_first = pick(0, ROWS - rows);
      y_top = 64 * row_first + pick(0, 32);
      y_bot = 64 * (row_first + rows) - pick(0, 31);
      reach = 96 * 64 / rows;
      left = 512 * span_first + pick(128, 224);
      right = 512 * span_last + pick(288, 384);
      slope_left = pick(-reach, reach);
      slope_right = pick(-reach, reach);
      return local_record(bin, y_top, y_bot, left, right, slope_left, slope_right);
    endfunction

    static function record_t random_geometry(int bin, int style);
      int y_top;
      int y_bot;
      int left;
      int right;
      int slope_left;
      int slope_right;
      record_t record;
      y_top = pick(-256, 2047);
      y_bot = y_top + pick(1, 700);
      left = pick(-256, 2047);
      right = left + pick(0, 800);
      slope_left = pick(-8192, 8192);
      slope_right = pick(-8192, 8192);
      case (style)
        0: ;
        1: y_top = pick(-32768, -1);
        2: y_bot = pick(2048, 32767);
        3: left = pick(-32768, -1);
        4: right = pick(2048, 32767);
        5: y_bot = y_top - pick(0, 200);
        6: begin
          right = left - pick(1, 600);
        end
        7: begin
          slope_left = 0;
          slope_right = 0;
          if (chance(50)) left = 64 * pick(-2, 33);
          if (chance(50)) right = 64 * pick(-2, 33);
        end
        8: begin
          slope_left = chance(50) ? 524287 : -524288;
          slope_right = chance(50) ? pick(-524288, 524287) : -slope_left;
          y_bot = y_top + pick(1, 48);
        end
        9: begin
          y_top = pick(-32768, 32767);
          y_bot = y_top + pick(1, 4000);
          left = pick(-32768, 32767);
          right = left + pick(0, 4000);
          slope_left = pick(-524288, 524287);
          slope_left = slope_left >>> pick(0, 12);
          slope_right = pick(-524288, 524287);
          slope_right = slope_right >>> pick(0, 12);
        end
        10: begin
          y_top = 64 * pick(-1, 31);
          y_bot = y_top + 64 * pick(0, 6);
          left = 64 * pick(-1, 31);
          right = left + 64 * pick(0, 8);
          slope_left = 4096 * pick(-1, 1);
          slope_right = 4096 * pick(-1, 1);
        end
        11: begin
          y_bot = y_top + pick(1, 3);
          right = left + pick(0, 3);
        end
        default: ;
      endcase
      record = local_record(bin, y_top, y_bot, left, right, slope_left, slope_right);
      if (style == 12) begin
        record.rslope_left = 12'(next_random());
        record.rslope_right = 12'(next_random());
      end
      return record;
    endfunction

    // Edges that cross three or more columns a row.
    static function record_t wide_record(int bin);
      int y_top;
      int y_bot;
      int left;
      int right;
      int slope_left;
      int slope_right;
      int magnitude;
      magnitude = 4096 * pick(2, 12);
      magnitude += pick(0, 4095);
      if (chance(25)) magnitude = pick(16 * 4096, 524287);
      y_top = pick(-64, 1900);
      y_bot = y_top + pick(4, 64 * 5);
      left = pick(-512, 1800);
      right = left + pick(0, 1200);
      slope_left = chance(50) ? magnitude : -magnitude;
      slope_right = chance(60) ? pick(-2048, 2048) : (chance(50) ? magnitude : -magnitude);
      if (chance(30)) slope_right = -slope_left;
      return local_record(bin, y_top, y_bot, left, right, slope_left, slope_right);
    endfunction

    // Record that covers one word, or part of it, in row `row` and span `span`.
    static function record_t word_record(int bin, int row, int span, int first_pixel, int last_pixel,
                                         int height);
      int y_top;
      int left;
      int right;
      y_top = 64 * row + pick(0, 64 - height);
      left = 512 * span + 64 * first_pixel + pick(0, 8);
      right = 512 * span + 64 * last_pixel + 64 - pick(0, 8);
      return local_record(bin, y_top, y_top + height, left, right, 0, 0);
    endfunction

    // Record on a random word, from a random pixel to pixel 7.
    static function record_t random_word_record(int bin, int min_height);
      int row;
      int span;
      int first_pixel;
      int height;
      row = pick(0, ROWS - 1);
      span = pick(0, SPANS - 1);
      first_pixel = pick(0, 7);
      height = pick(min_height, 64);
      return word_record(bin, row, span, first_pixel, 7, height);
    endfunction

    // Valid records only, with a bound on stepper passes.
    static function record_t valid_geometry(int bin, int style, int max_passes);
      record_t record;
      record_stats_t stats;
      for (int attempt = 0; attempt < 200; attempt++) begin
        record = (style < 0) ? wide_record(bin) : random_geometry(bin, style);
        stats = stats_of(bin, record);
        if (stats.valid && stats.passes <= max_passes) return record;
      end
      return local_record(bin, 0, 64, 0, 64, 0, 0);
    endfunction

    // GRAY STEPS

    static int probe_count;

    // Small record for the gray step run. The boundary positions cycle through every span
    // position, so that each edge meets each position of the prefix.
    static function record_t step_probe(int bin, int family);
      int position;
      int row;
      int height;
      int y_top;
      int y_bot;
      int left;
      int right;
      int slope_left;
      int slope_right;
      record_t record;
      record_stats_t stats;
      position = probe_count % 9;
      probe_count++;
      for (int attempt = 0; attempt < 400; attempt++) begin
        row = pick(0, ROWS - 2);
        height = chance(60) ? 64 : pick(8, 63);
        y_top = 64 * row + pick(0, 64 - height);
        y_bot = y_top + height;
        left = pick(0, 1700);
        right = left + pick(40, 400);
        slope_left = 0;
        slope_right = 0;
        case (family)
          // Row clip at the bin's top and bottom edges
          0: begin
            case (pick(0, 7))
              0: begin
                y_top = -pick(0, 200);
                y_bot = 1;
              end
              1: begin
                y_top = 2047;
                y_bot = 2047 + pick(1, 200);
              end
              2: begin
                y_top = pick(-64, 2046);
                y_bot = y_top + 1;
              end
              3: begin
                y_top = 2048 - pick(1, 64);
                y_bot = 2048;
              end
              4: begin
                y_top = -pick(1, 200);
                y_bot = pick(1, 64);
              end
              // Empty in this bin, each by one unit
              5: begin
                y_top = -pick(1, 200);
                y_bot = 0;
              end
              6: begin
                y_top = 2048;
                y_bot = 2048 + pick(1, 200);
              end
              default: begin
                y_top = pick(0, 2047);
                y_bot = y_top;
              end
            endcase
            slope_left = pick(-6000, 6000);
            slope_right = pick(-6000, 6000);
          end
          // Vertical edges, the right edge's linear boundary at the cycled position
          1: begin
            int boundary;
            boundary = 8 * pick(0, 3) + position;
            if (boundary < 1) boundary = 1;
            if (boundary > COLUMNS) boundary = COLUMNS;
            right = 64 * boundary - pick(0, 63);
            left = right - pick(8, 600);
          end
          // Each edge crosses one boundary in the row, the left edge at the cycled position
          2: begin
            int boundary;
            int lead;
            int trail;
            height = chance(70) ? 64 : pick(16, 63);
            y_top = 64 * row + pick(0, 64 - height);
            y_bot = y_top + height;
            boundary = 8 * pick(0, 3) + position;
            if (boundary < 1) boundary = 1;
            if (boundary > COLUMNS - 2) boundary = COLUMNS - 2;
            lead = pick(1, 63);
            trail = pick(1, 63);
            left = 64 * boundary - lead;
            slope_left = 4096 * (lead + trail) / height;
            if (chance(50)) begin
              left = 64 * boundary + trail;
              slope_left = -slope_left;
            end
            boundary = boundary + pick(1, 9);
            if (boundary > COLUMNS) boundary = COLUMNS;
            lead = pick(1, 63);
            trail = pick(1, 63);
            right = 64 * boundary - lead;
            slope_right = 4096 * (lead + trail) / height;
            if (chance(50)) begin
              right = 64 * boundary + trail;
              slope_right = -slope_right;
            end
            if (chance(25)) slope_right = 0;
          end
          // Sloped edges, kept when a linear term lies at a rounding tie, or one unit below one. The
          // latter needs an odd strip height.
          default: begin
            if (position % 2 == 1) begin
              height = 2 * pick(4, 31) + 1;
              y_top = 64 * row + pick(0, 64 - height);
              y_bot = y_top + height;
            end
            slope_left = pick(-8192, 8192);
            slope_right = pick(-8192, 8192);
          end
        endcase
        record = local_record(bin, y_top, y_bot, left, right, slope_left, slope_right);
        stats = stats_of(bin, record);
        if (stats.valid && (family != 3 || (position % 2 == 1 ? stats.near_ties : stats.ties) > 0)) return record;
      end
      return local_record(bin, 0, 64, 0, 64, 0, 0);
    endfunction

    // Coverage to add to a pixel so that it lies exactly on a gray step, or one unit below one
    // when `rising` is set. Negative when there is no such step above the pixel, and for an
    // uncovered pixel on a falling step, where an error would be clamped away.
    static function int step_pad(int value, bit rising);
      if (!rising && value == 0) return -1;
      for (int level = value; level < FULL; level++) begin
        if (rising && rast_model::gray(level + 1) != rast_model::gray(level)) return level - value;
        if (!rising && level > 0 && rast_model::gray(level) != rast_model::gray(level - 1)) return level - value;
      end
      return -1;
    endfunction

    // Vertical-edged rectangles inside one pixel that add exactly `amount` units to it.
    static function void pad_pixel(int bin, int row, int column, int amount, ref record_t pads [$]);
      for (int width = 64; width >= 1; width--)
        if (amount % width == 0 && amount / width <= 64) begin
          pads.push_back(local_record(bin, 64 * row, 64 * row + amount / width, 64 * column, 64 * column + width,
                                      0, 0));
          return;
        end
      pads.push_back(local_record(bin, 64 * row, 64 * row + amount / 64, 64 * column, 64 * column + 64, 0, 0));
      pads.push_back(local_record(bin, 64 * row + 63, 64 * row + 64, 64 * column, 64 * column + amount % 64, 0, 0));
    endfunction

    // Pads that put every visited pixel of the probes' merged coverage on a gray step.
    static function void step_pads(int bin, const ref record_t probes [$], input bit rising, ref record_t pads [$]);
      image_t merged;
      bit [ROWS-1:0][SPANS-1:0] spans;
      pads.delete();
      spans = '0;
      foreach (merged[i, j]) merged[i][j] = 0;
      foreach (probes[k]) begin
        rast_model::merge_record(merged, probes[k], plan_origin_x[bin], plan_origin_y[bin]);
        spans |= stats_of(bin, probes[k]).spans;
      end
      for (int row = 0; row < ROWS; row++)
        for (int span = 0; span < SPANS; span++)
          if (spans[row][span])
            for (int column = 8 * span; column < 8 * span + 8; column++) begin
              int amount;
              amount = step_pad(merged[row][column], rising);
              if (amount > 0) pad_pixel(bin, row, column, amount, pads);
            end
    endfunction

  endclass

  function automatic int pick(int low, int high);
    return stimulus::pick(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus::chance(percent);
  endfunction

  function automatic real pick_real(real low, real high);
    return stimulus::pick_real(low, high);
  endfunction

  function automatic int unsigned next_random();
    return stimulus::next_random();
  endfunction

  // FAILURE REPORTING

  function automatic void fail(string message);
    errors++;
    $display("[%0t] BENCH FAIL %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("%032h y_top=%0d y_bot=%0d x_left=%0d x_right=%0d slope_left=%0d slope_right=%0d rslope=%03h/%03h",
                     record, record.y_top, record.y_bot, record.x_left, record.x_right,
                     $signed(record.slope_left), $signed(record.slope_right),
                     record.rslope_left, record.rslope_right);
  endfunction

  // CLOCKS

  initial begin
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #(fab_phase + 0.001);
    forever #(fab_period / 2.0) clk_fab = ~clk_fab;
  end

  longint core_cycle;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  longint fab_cycle;
  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;

  // BEATS AND EXPECTED BANDS

  typedef struct {
    logic [127:0] data;
    logic [2:0] dest;
    logic user;
    logic last;
  } beat_t;

  class band_image;
    int number;
    logic [255:0] beats [BEATS];
    record_t records [TILES][$];
    logic [15:0] origin_x [TILES];
    logic [15:0] origin_y [TILES];
    logic [7:0] mask;
    logic [7:0] tone;
    int source;                    // source band of the beats, for the typed pixel checks
    band_image alternatives [$];   // other acceptable results, fabric reset in a split band

    // Expected beats of a band from its first `limit` records (all when negative).
    static function band_image build(int number, const ref record_t records [TILES][$],
                                     input logic [15:0] origin_x [TILES], input logic [15:0] origin_y [TILES],
                                     input logic [7:0] mask, input logic [7:0] tone, input int limit);
      band_image band;
      int taken;
      band = new();
      band.number = number;
      band.mask = mask;
      band.tone = tone;
      band.source = -1;
      band.origin_x = origin_x;
      band.origin_y = origin_y;
      foreach (band.beats[beat]) band.beats[beat] = '0;
      taken = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        image_t accumulated;
        foreach (accumulated[i, j]) accumulated[i][j] = 0;
        foreach (records[tile][k]) begin
          if (limit >= 0 && taken >= limit) break;
          taken++;
          band.records[tile].push_back(records[tile][k]);
          if (mask[tile]) rast_model::merge_record(accumulated, records[tile][k], origin_x[tile], origin_y[tile]);
        end
        if (mask[tile])
          for (int beat = 0; beat < BEATS; beat++)
            band.beats[beat][32 * tile +: 32] = rast_model::lane_word(accumulated, beat, tone[tile]);
      end
      return band;
    endfunction
  endclass

  // SOURCE DRIVER (clk_fab)

  beat_t source_queue [$];
  int source_band [$];             // band number of each queued beat
  int gap_percent;                 // idle cycles between beats
  int gap_burst;                   // longest idle burst
  int idle_left;
  int presented_band;
  longint fab_accepted;

  always @(posedge clk_fab) begin
    bit taken;
    taken = (fab_tvalid === 1'b1 && fab_tready === 1'b1);
    if (taken) begin
      fab_accepted++;
      accept_beat('{data: fab_tdata, dest: fab_tdest, user: fab_tuser, last: fab_tlast});
    end
    if (!rst_fab_n) begin
      // The source drops its valid in reset, and offers the beat again afterwards.
      if (fab_tvalid === 1'b1 && !taken) begin
        source_queue.push_front('{data: fab_tdata, dest: fab_tdest, user: fab_tuser, last: fab_tlast});
        source_band.push_front(presented_band);
      end
      fab_tvalid <= 1'b0;
      idle_left = 0;
    end else begin
      if (!fab_tvalid || taken) begin
        if (idle_left == 0 && gap_percent > 0 && stimulus::timing_pick(0, 99) < gap_percent)
          idle_left = stimulus::timing_pick(1, gap_burst);
        if (idle_left > 0) begin
          idle_left--;
          fab_tvalid <= 1'b0;
        end else if (source_queue.size() > 0) begin
          beat_t beat;
          beat = source_queue.pop_front();
          presented_band = source_band.pop_front();
          fab_tvalid <= 1'b1;
          fab_tdata <= beat.data;
          fab_tdest <= beat.dest;
          fab_tuser <= beat.user;
          fab_tlast <= beat.last;
        end else begin
          fab_tvalid <= 1'b0;
        end
      end
    end
  end

  // FEEDER MODEL (beats as the port takes them)

  logic [15:0] force_origin_x [TILES];
  logic [15:0] force_origin_y [TILES];
  logic [7:0] force_mask;
  logic [7:0] force_tone;
  bit pending_origin [TILES];
  logic [15:0] pending_origin_x [TILES];
  logic [15:0] pending_origin_y [TILES];
  bit pending_mask;
  logic [7:0] pending_mask_value;
  logic [7:0] pending_tone_value;
  record_t band_records [TILES][$];
  logic [15:0] band_origin_x [TILES];
  logic [15:0] band_origin_y [TILES];
  logic [7:0] band_mask;
  logic [7:0] band_tone;
  bit band_bound;
  int band_record_count;
  int band_beat_count;
  int band_number;
  bit mid_band;
  bit discarding;
  // A fabric reset loses the beats in the FIFO, so a packet taken in the last FIFO_REACH beats before it may be
  // lost. Such a packet must be sent again before the next band binds.
  localparam int FIFO_REACH = 16;
  longint mask_taken_at;
  longint origin_taken_at [TILES];
  bit mask_uncertain;
  bit origin_uncertain [TILES];
  bit core_in_reset;
  band_image expected [$];

  function automatic void clear_band();
    for (int tile = 0; tile < TILES; tile++) band_records[tile].delete();
    band_bound = 1'b0;
    band_record_count = 0;
    band_beat_count = 0;
  endfunction

  function automatic void default_config();
    for (int tile = 0; tile < TILES; tile++) begin
      force_origin_x[tile] = '0;
      force_origin_y[tile] = '0;
      pending_origin[tile] = 1'b0;
      origin_taken_at[tile] = -1000;
      origin_uncertain[tile] = 1'b0;
    end
    force_mask = 8'hFF;
    force_tone = 8'h00;
    pending_mask = 1'b0;
    mask_taken_at = -1000;
    mask_uncertain = 1'b0;
  endfunction

  function automatic void bind_config();
    bit complete;
    complete = pending_mask || !mask_uncertain;
    for (int tile = 0; tile < TILES; tile++) complete &= pending_origin[tile] || !origin_uncertain[tile];
    if (!complete) fail("stimulus: band after a fabric reset without the packets that the reset may have lost");
    mask_uncertain = 1'b0;
    for (int tile = 0; tile < TILES; tile++) origin_uncertain[tile] = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (pending_origin[tile]) begin
        force_origin_x[tile] = pending_origin_x[tile];
        force_origin_y[tile] = pending_origin_y[tile];
      end
      pending_origin[tile] = 1'b0;
    end
    if (pending_mask) begin
      force_mask = pending_mask_value;
      force_tone = pending_tone_value;
    end
    pending_mask = 1'b0;
    band_origin_x = force_origin_x;
    band_origin_y = force_origin_y;
    band_mask = force_mask;
    band_tone = force_tone;
    band_bound = 1'b1;
  endfunction

  function automatic void accept_beat(beat_t beat);
    mid_band = !beat.last;
    if (core_in_reset) return;
    if (discarding) begin
      if (beat.last) discarding = 1'b0;
      return;
    end
    band_beat_count++;
    if (beat.user) begin
      case (beat.data[3:0])
        4'd1: begin
          pending_origin[beat.dest] = 1'b1;
          pending_origin_x[beat.dest] = beat.data[31:16];
          pending_origin_y[beat.dest] = beat.data[47:32];
          origin_taken_at[beat.dest] = fab_accepted;
        end
        4'd2: begin
          pending_mask = 1'b1;
          pending_mask_value = beat.data[15:8];
          pending_tone_value = beat.data[23:16];
          mask_taken_at = fab_accepted;
        end
        default: ;
      endcase
    end else begin
      if (!band_bound) bind_config();
      band_records[beat.dest].push_back(record_t'(beat.data));
      band_record_count++;
    end
    if (beat.last) begin
      if (!band_bound) bind_config();
      expected.push_back(band_image::build(band_number, band_records, band_origin_x, band_origin_y, band_mask,
                                           band_tone, -1));
      expected[$].source = presented_band;
      band_number++;
      clear_band();
    end
  endfunction

  // Fabric reset: the band being loaded is dropped, or completed with what its second part holds.
  function automatic void fabric_reset_model();
    if (band_record_count > PART + 24) begin
      band_image band;
      int loaded;
      loaded = band_record_count;
      band = band_image::build(band_number, band_records, band_origin_x, band_origin_y, band_mask, band_tone,
                               loaded);
      band.source = presented_band;
      for (int taken = loaded - 1; taken >= loaded - 16; taken--) begin
        band.alternatives.push_back(band_image::build(band_number, band_records, band_origin_x, band_origin_y,
                                               band_mask, band_tone, taken));
        band.alternatives[$].source = presented_band;
      end
      expected.push_back(band);
      $display("[%0t] fabric reset completes band %0d with %0d to %0d records", $realtime, band_number,
               loaded - 16, loaded);
      band_number++;
    end else if (band_beat_count > 0) begin
      $display("[%0t] fabric reset drops band %0d after %0d beats", $realtime, band_number, band_beat_count);
    end
    clear_band();
    mid_band = 1'b0;
    discarding = 1'b0;
    mask_uncertain |= (fab_accepted - mask_taken_at <= FIFO_REACH);
    for (int tile = 0; tile < TILES; tile++)
      origin_uncertain[tile] |= (fab_accepted - origin_taken_at[tile] <= FIFO_REACH);
  endfunction

  // SERIALIZER MONITOR (clk_core)

  band_image live [$];             // candidates still matching the band on the port
  int beat_index;
  int bands_received;
  longint beats_received;
  bit previous_valid;
  bit previous_ready;
  logic [255:0] previous_data;
  logic previous_last;
  int core_low_cycles;
  int core_fall_edges = 1000;      // clk_core edges since rst_core_n fell, the first edge after the fall being 1
  bit core_reset_window;           // within the 12 edges in which ser_tvalid may still show a beat from before
  int window_beats;                // beats taken in that window after the pin has risen again
  longint last_beat_cycle;
  bit ready_random;
  int ready_percent;
  int ready_hold;

  always @(posedge clk_core) begin
    core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;
    if (core_low_cycles == 1) core_fall_edges = 1;
    else if (core_fall_edges < 1000) core_fall_edges++;
    core_reset_window = (core_fall_edges <= 12);

    if (rst_core_n && !core_reset_window && previous_valid && !previous_ready) begin
      if (ser_tvalid !== 1'b1 || ser_tdata !== previous_data || ser_tlast !== previous_last)
        fail($sformatf("ser beat %0d of band %0d changed while stalled", beat_index, bands_received));
    end
    if (core_low_cycles > 12 && ser_tvalid !== 1'b0) fail("ser_tvalid is not 0 during core reset");
    if (rst_core_n && !core_reset_window && beat_index > 0 && ser_tvalid !== 1'b1)
      fail($sformatf("gap after beat %0d of band %0d", beat_index - 1, bands_received));

    // Beats within 12 edges of the pin's fall are not judged, even once the pin has risen again: the core's reset
    // acts some cycles after the pin, so a short pulse can end before it, and every band not yet sent is lost.
    if (rst_core_n && !core_reset_window && ser_tvalid === 1'b1 && ser_tready === 1'b1) check_beat();
    if (rst_core_n && core_reset_window && ser_tvalid === 1'b1 && ser_tready === 1'b1) window_beats++;

    previous_valid = (ser_tvalid === 1'b1);
    previous_ready = (ser_tready === 1'b1);
    previous_data = ser_tdata;
    previous_last = ser_tlast;

    if (ready_random) begin
      if (ready_hold > 0) ready_hold--;
      else begin
        ser_tready <= (stimulus::timing_pick(0, 99) < ready_percent);
        if (stimulus::timing_pick(0, 99) < 2) ready_hold = stimulus::timing_pick(20, 400);
      end
    end
  end

  function automatic void check_beat();
    band_image still [$];
    beats_received++;
    last_beat_cycle = core_cycle;
    if (beat_index == 0) begin
      if (expected.size() == 0) begin
        fail($sformatf("beat with no band expected, ser_tdata=%064h", ser_tdata));
        return;
      end
      live.delete();
      live.push_back(expected[0]);
      foreach (expected[0].alternatives[k]) live.push_back(expected[0].alternatives[k]);
    end
    foreach (live[k]) if (live[k].beats[beat_index] === ser_tdata) still.push_back(live[k]);
    if (still.size() == 0) report_mismatch(live[0]);
    else live = still;
    check_typed_pixels(live[0]);
    if (ser_tlast !== (beat_index == BEATS - 1))
      fail($sformatf("ser_tlast=%b on beat %0d of band %0d", ser_tlast, beat_index, live[0].number));
    beat_index++;
    if (beat_index == BEATS) begin
      void'(expected.pop_front());
      bands_received++;
      beat_index = 0;
    end
  endfunction

  function automatic void report_mismatch(band_image band);
    int shown;
    shown = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        logic [3:0] want;
        logic [3:0] got;
        want = band.beats[beat_index][32 * tile + 4 * pixel +: 4];
        got = ser_tdata[32 * tile + 4 * pixel +: 4];
        if (want !== got && shown < 4) begin
          shown++;
          $display("  band %0d tile %0d beat %0d pixel row %0d column %0d: expected gray %0d, got %0d",
                   band.number, tile, beat_index, beat_index / 4, 8 * (beat_index % 4) + pixel, want, got);
          $display("  tile %0d origin (%0d, %0d) enabled %b, reverse tone %b, %0d records:", tile,
                   band.origin_x[tile], band.origin_y[tile], band.mask[tile], band.tone[tile],
                   band.records[tile].size());
          foreach (band.records[tile][k]) if (k < 12) $display("    %s", record_text(band.records[tile][k]));
        end
      end
    end
    fail($sformatf("ser_tdata mismatch on beat %0d of band %0d: expected %064h got %064h",
                   beat_index, band.number, band.beats[beat_index], ser_tdata));
  endfunction

  // TYPED PIXELS

  // Gray values typed from the specification for single pixels of chosen source bands, checked on the port
  // apart from the model.
  typedef struct {
    int source;
    int tile;
    int row;
    int column;
    int gray;
  } typed_pixel_t;

  typed_pixel_t typed_pixels [$];
  int typed_checked;

  function automatic void check_typed_pixels(band_image band);
    foreach (typed_pixels[k]) begin
      typed_pixel_t pixel;
      logic [3:0] got;
      pixel = typed_pixels[k];
      if (pixel.source != band.source || 4 * pixel.row + pixel.column / 8 != beat_index) continue;
      got = ser_tdata[32 * pixel.tile + 4 * (pixel.column % 8) +: 4];
      typed_checked++;
      if (got !== 4'(pixel.gray))
        fail($sformatf("band %0d tile %0d pixel row %0d column %0d: gray %0d, the specification gives %0d (tone %b)",
                       band.number, pixel.tile, pixel.row, pixel.column, got, pixel.gray,
                       band.tone[pixel.tile]));
    end
  endfunction

  // RESET CHECKS

  int fab_edges_in_reset;
  realtime core_release_time;
  bit early_ready_seen;           // reported once per release

  always @(posedge clk_fab) begin
    if (!rst_core_n || !rst_fab_n) fab_edges_in_reset++;
    else fab_edges_in_reset = 0;
    if (fab_edges_in_reset > 4 && fab_tready !== 1'b0)
      fail($sformatf("fab_tready=%b more than 4 clk_fab cycles into a reset", fab_tready));
    if (rst_core_n && $realtime < core_release_time + 128.0 * core_period && fab_tready === 1'b1 &&
        !early_ready_seen) begin
      early_ready_seen = 1'b1;
      fail($sformatf("fab_tready rose %.1f ns after rst_core_n, before the 128-cycle buffer sweep could finish",
                     $realtime - core_release_time));
    end
  end

  // A fabric reset is timed only while rst_core_n stays high and the port has opened since the last core reset,
  // because after a core reset the port also waits for the buffer sweep.
  localparam int FAB_REOPEN_FIRST = 11;
  localparam int FAB_REOPEN_EDGES = 12;

  bit core_side_open;
  bit fab_reopen_pending;
  int fab_release_edges;

  always @(posedge clk_fab) begin
    if (!rst_core_n) begin
      core_side_open = 1'b0;
      fab_reopen_pending = 1'b0;
    end else if (!rst_fab_n) begin
      fab_reopen_pending = core_side_open;
      fab_release_edges = 0;
    end else if (fab_reopen_pending) begin
      fab_release_edges++;
      if (fab_tready === 1'b1) begin
        fab_reopen_pending = 1'b0;
        $display("[%0t] fab_tready rose on clk_fab edge %0d after rst_fab_n", $realtime, fab_release_edges - 1);
        if (fab_release_edges - 1 < FAB_REOPEN_FIRST)
          fail($sformatf("fab_tready rose on clk_fab edge %0d after rst_fab_n rose, before edge %0d",
                         fab_release_edges - 1, FAB_REOPEN_FIRST));
      end else if (fab_release_edges > FAB_REOPEN_EDGES) begin
        fab_reopen_pending = 1'b0;
        fail($sformatf("fab_tready still 0 on clk_fab edge %0d after rst_fab_n rose", FAB_REOPEN_EDGES));
      end
    end else if (fab_tready === 1'b1) begin
      core_side_open = 1'b1;
    end
  end

  task automatic pulse_core_reset(int cycles);
    #(pick_real(0.1, 0.9) * core_period);
    $display("[%0t] rst_core_n low for %0d cycles, band %0d mid-band %b", $realtime, cycles, band_number, mid_band);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    #(real'(cycles) * core_period + pick_real(0.0, 0.9));
    core_in_reset = 1'b0;
    discarding = mid_band;
    default_config();
    clear_band();
    expected.delete();
    live.delete();
    beat_index = 0;
    core_release_time = $realtime;
    early_ready_seen = 1'b0;
    rst_core_n = 1'b1;
  endtask

  // With a slot of 0 to 3 the pin rises after a clk_fab edge whose count modulo 4 is the slot. Four successive
  // clk_fab edges meet clk_core at four different phases, and the port's reopening time depends on that phase.
  task automatic pulse_fab_reset(int cycles, int slot = -1);
    #(pick_real(0.1, 0.9) * fab_period);
    $display("[%0t] rst_fab_n low for %0d cycles", $realtime, cycles);
    rst_fab_n = 1'b0;
    @(posedge clk_fab);
    #0.01;
    skip_source_band();
    fabric_reset_model();
    #(real'(cycles) * fab_period + pick_real(0.0, 0.9));
    if (slot >= 0) begin
      @(posedge clk_fab);
      while (fab_cycle % 4 != slot) @(posedge clk_fab);
      #(pick_real(0.1, 0.9) * fab_period);
    end
    rst_fab_n = 1'b1;
  endtask

  // The source abandons the band it was sending when its own domain resets.
  function automatic void skip_source_band();
    if (!mid_band) return;
    while (source_queue.size() > 0 && source_band[0] == presented_band) begin
      void'(source_queue.pop_front());
      void'(source_band.pop_front());
    end
  endfunction

  // STIMULUS BUILDING

  beat_t band_beats [$];
  beat_t sent_bands [int][$];
  int next_band_id;

  function automatic void put_record(int bin, record_t record);
    band_beats.push_back('{data: record, dest: 3'(bin), user: 1'b0, last: 1'b0});
  endfunction

  function automatic void put_origin(int tile, logic [15:0] x, logic [15:0] y);
    band_beats.push_back('{data: {80'b0, y, x, 12'b0, 4'd1}, dest: 3'(tile), user: 1'b1, last: 1'b0});
    stimulus::plan_origin_x[tile] = x;
    stimulus::plan_origin_y[tile] = y;
  endfunction

  function automatic void put_mask(logic [7:0] mask, logic [7:0] tone = 8'h00, int dest = -1);
    if (dest < 0) dest = pick(0, 7);
    band_beats.push_back('{data: {104'b0, tone, mask, 4'b0, 4'd2}, dest: 3'(dest), user: 1'b1, last: 1'b0});
  endfunction

  function automatic void put_noop(logic [3:0] kind, bit last);
    band_beats.push_back('{data: {124'b0, kind}, dest: 3'(pick(0, 7)), user: 1'b1, last: last});
  endfunction

  function automatic void put_random_origin(int tile);
    logic [15:0] x;
    logic [15:0] y;
    x = 16'(next_random());
    y = 16'(next_random());
    put_origin(tile, x, y);
  endfunction

  function automatic void put_all_origins();
    for (int tile = 0; tile < TILES; tile++) put_random_origin(tile);
  endfunction

  // Ends the band on its last beat, or with a flush when it is empty. With `first` set the band goes ahead of
  // every band still queued.
  function automatic int send_band(bit first = 1'b0);
    int id;
    if (band_beats.size() == 0) put_noop(4'd0, 1'b1);
    band_beats[$].last = 1'b1;
    id = next_band_id++;
    sent_bands[id] = band_beats;
    if (first) begin
      for (int k = band_beats.size() - 1; k >= 0; k--) begin
        source_queue.push_front(band_beats[k]);
        source_band.push_front(id);
      end
    end else begin
      foreach (band_beats[k]) begin
        source_queue.push_back(band_beats[k]);
        source_band.push_back(id);
      end
    end
    band_beats.delete();
    return id;
  endfunction

  function automatic void resend_band(int id);
    foreach (sent_bands[id][k]) begin
      source_queue.push_back(sent_bands[id][k]);
      source_band.push_back(next_band_id);
    end
    sent_bands[next_band_id] = sent_bands[id];
    next_band_id++;
  endfunction

  // WAITING

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_source_empty();
    while (source_queue.size() > 0 || fab_tvalid === 1'b1) @(posedge clk_fab);
  endtask

  task automatic wait_drained(int limit);
    longint start;
    wait_source_empty();
    start = core_cycle;
    while ((expected.size() > 0 || beat_index > 0) && core_cycle - start < limit) @(posedge clk_core);
    if (expected.size() > 0 || beat_index > 0)
      fail($sformatf("%0d bands still expected after %0d cycles (beat %0d of band %0d)", expected.size(),
                     limit, beat_index, bands_received));
  endtask

  task automatic wait_accepted(longint count);
    while (fab_accepted < count) @(posedge clk_fab);
  endtask

  // TESTS

  task automatic test_workload();
    int bands;
    int shape_rows [8] = '{5, 7, 10, 4, 6, 6, 9, 11};
    int shape_spans [8] = '{4, 3, 2, 4, 4, 3, 2, 2};
    longint spans_expected [TILES];
    longint start_cycle;
    bands = 6;
    foreach (spans_expected[tile]) spans_expected[tile] = 0;
    rast_sim_pkg::clear_counts();
    for (int band = 0; band < bands; band++) begin
      record_t shapes [$];
      if (band == 0 && workload_tone != 8'h00) put_mask(8'hFF, workload_tone, 0);
      for (int tile = 0; tile < TILES; tile++) begin
        int shift_x;
        int shift_y;
        shift_x = 16 * pick(0, 3);
        shift_y = pick(0, 7);
        put_origin(tile, 16'(2048 * (tile + 8 * band) + shift_x), 16'(2048 * band + shift_y));
      end
      for (int k = 0; k < PART / TILES; k++) begin
        int shape;
        int span_first;
        shape = pick(0, 7);
        span_first = pick(0, 4 - shape_spans[shape]);
        for (int attempt = 0; attempt < 50; attempt++) begin
          record_t record;
          record_stats_t stats;
          record = stimulus::full_rate_record(0, shape_rows[shape], span_first, span_first + shape_spans[shape] - 1);
          stats = stimulus::stats_of(0, record);
          if (stats.valid && stats.empty == 0 && stats.passes == stats.visited) begin
            shapes.push_back(record);
            break;
          end
        end
      end
      // Same local shapes in every bin, so the tiles carry equal work
      for (int tile = 0; tile < TILES; tile++)
        foreach (shapes[k]) begin
          record_t record;
          record = shapes[k];
          record.y_top += stimulus::plan_origin_y[tile] - stimulus::plan_origin_y[0];
          record.y_bot += stimulus::plan_origin_y[tile] - stimulus::plan_origin_y[0];
          record.x_left += stimulus::plan_origin_x[tile] - stimulus::plan_origin_x[0];
          record.x_right += stimulus::plan_origin_x[tile] - stimulus::plan_origin_x[0];
          spans_expected[tile] += stimulus::stats_of(tile, record).visited;
          put_record(tile, record);
        end
      void'(send_band());
    end
    start_cycle = core_cycle;
    wait_drained(30000);
    $display("FIGURE cycles %0d", last_beat_cycle - start_cycle);
    report_throughput(spans_expected);
  endtask

  function automatic void report_throughput(longint spans_expected [TILES], string figure = "pixels_per_cycle");
    realtime first_all;
    realtime last_any;
    longint spans;
    longint cycles;
    first_all = 0.0;
    last_any = 1.0e18;
    for (int tile = 0; tile < TILES; tile++) begin
      if (rast_sim_pkg::macros_of(tile) != 4)
        fail($sformatf("tile %0d: %0d buffer macros reported writes, 4 expected", tile, rast_sim_pkg::macros_of(tile)));
      if (rast_sim_pkg::merge_times[tile].size() == 0) begin
        fail($sformatf("tile %0d: no merge writes reported by the buffer macros", tile));
        return;
      end
      if (rast_sim_pkg::merges[tile] != spans_expected[tile])
        fail($sformatf("tile %0d merged %0d spans, the records visit %0d", tile, rast_sim_pkg::merges[tile],
                       spans_expected[tile]));
      if (rast_sim_pkg::merge_times[tile][0] > first_all) first_all = rast_sim_pkg::merge_times[tile][0];
      if (rast_sim_pkg::merge_times[tile][$] < last_any) last_any = rast_sim_pkg::merge_times[tile][$];
    end
    foreach (rast_sim_pkg::macro_tile[path])
      if (rast_sim_pkg::macro_tile[path] == 0) $display("buffer macro of tile 0: %s", path);
    if (rast_sim_pkg::stray_writes != 0)
      fail($sformatf("%0d buffer writes from macros with no tile number in their path", rast_sim_pkg::stray_writes));
    spans = 0;
    for (int tile = 0; tile < TILES; tile++)
      foreach (rast_sim_pkg::merge_times[tile][k])
        if (rast_sim_pkg::merge_times[tile][k] >= first_all && rast_sim_pkg::merge_times[tile][k] <= last_any)
          spans++;
    cycles = longint'((last_any - first_all) / core_period) + 1;
    $display("throughput window %0t to %0t: %0d spans in %0d cycles", first_all, last_any, spans, cycles);
    $display("FIGURE %s %.2f", figure, 8.0 * real'(spans) / real'(cycles));
    if (8.0 * real'(spans) / real'(cycles) < LEAST_PIXELS_PER_CYCLE)
      fail($sformatf("throughput %.2f pixels per cycle, under %.0f", 8.0 * real'(spans) / real'(cycles),
                     LEAST_PIXELS_PER_CYCLE));
  endfunction

  task automatic test_geometry();
    for (int band = 0; band < 20; band++) begin
      put_all_origins();
      for (int tile = 0; tile < TILES; tile++) begin
        int count;
        count = pick(0, 10);
        for (int k = 0; k < count; k++) put_record(tile, stimulus::valid_geometry(tile, pick(0, 12), 160));
      end
      void'(send_band());
    end
    wait_drained(30000);
  endtask

  task automatic test_wide();
    for (int band = 0; band < 10; band++) begin
      put_all_origins();
      for (int tile = 0; tile < TILES; tile++) begin
        int count;
        count = pick(1, 6);
        for (int k = 0; k < count; k++) put_record(tile, stimulus::valid_geometry(tile, -1, 200));
      end
      void'(send_band());
    end
    wait_drained(30000);
  endtask

  // Every visited pixel of the probes sits on a gray step, one unit below it in the rising tiles and
  // exactly on it in the others, so that an error of one unit in any of them changes the gray value.
  // Tiles 2k and 2k + 1 take the same kind of probe in opposite directions.
  task automatic test_steps();
    int probes_sent;
    int pads_sent;
    int ties;
    int near_ties;
    probes_sent = 0;
    pads_sent = 0;
    ties = 0;
    near_ties = 0;
    for (int band = 0; band < 24; band++) begin
      put_all_origins();
      for (int tile = 0; tile < TILES; tile++) begin
        record_t probes [$];
        record_t pads [$];
        int family;
        bit rising;
        family = (band + tile / 2) % 4;
        rising = 1'((tile + band) % 2);

        // Probes while the tile's share of the band has room for their pads
        for (int k = 0; k < 3; k++) begin
          record_t trial [$];
          record_t trial_pads [$];
          trial = probes;
          trial.push_back(stimulus::step_probe(tile, family));
          stimulus::step_pads(tile, trial, rising, trial_pads);
          if (k > 0 && trial.size() + trial_pads.size() > PART / TILES) break;
          probes = trial;
          pads = trial_pads;
        end

        foreach (probes[k]) begin
          record_stats_t stats;
          stats = stimulus::stats_of(tile, probes[k]);
          put_record(tile, probes[k]);
          ties += stats.ties;
          near_ties += stats.near_ties;
        end
        foreach (pads[k]) put_record(tile, pads[k]);
        probes_sent += probes.size();
        pads_sent += pads.size();
      end
      void'(send_band());
    end
    wait_drained(30000);
    $display("gray steps: %0d probes, %0d pads, %0d linear terms at a rounding tie, %0d one unit below one",
             probes_sent, pads_sent, ties, near_ties);
    if (ties == 0 || near_ties == 0) fail("gray steps: no linear term at a rounding tie or one unit below one");
  endtask

  // Same words merged back to back, at every distance in the span stream.
  task automatic test_overlap();
    int gaps [int];
    string histogram;
    rast_sim_pkg::clear_counts();
    gap_percent = 5;
    gap_burst = 3;
    for (int band = 0; band < 14; band++) begin
      int busy;
      busy = (band < 8) ? pick(0, 7) : -1;
      put_all_origins();
      for (int tile = 0; tile < TILES; tile++) begin
        int row;
        int count;
        if (busy >= 0 && tile != busy && (band % 2 == 1 || tile != (busy + 3) % TILES)) continue;
        row = pick(0, 30);
        count = (busy >= 0) ? 30 : 6;
        for (int k = 0; k < count; k++) begin
          int distance;
          int span;
          int first;
          int last;
          int height;
          distance = pick(1, 5);
          span = pick(0, 3);
          first = pick(0, 3);
          last = pick(4, 7);
          height = pick(8, 40);
          put_record(tile, stimulus::word_record(tile, row, span, first, last, height));
          // filler of distance-1 spans on other words, then the same word again
          if (distance > 1)
            put_record(tile, stimulus::local_record(tile, 64 * (row + 1) + 8, 64 * (row + 1) + 40,
                                          512 * (4 - (distance - 1)) + 16, 2048 - 16, 0, 0));
          first = pick(0, 7);
          height = pick(16, 64);
          put_record(tile, stimulus::word_record(tile, row, span, first, 7, height));
          if (chance(20)) put_record(tile, stimulus::word_record(tile, row, span, 0, 7, 64));
          // A multi-span record, then words of its last spans, so the stepper does not pause between them
          if (chance(40)) begin
            int first_span;
            first_span = pick(0, 2);
            put_record(tile, stimulus::local_record(tile, 64 * row + 4, 64 * row + 60, 512 * first_span + 16,
                                                    2048 - 16, 0, 0));
            first = pick(0, 7);
            height = pick(4, 64);
            put_record(tile, stimulus::word_record(tile, row, 3, first, 7, height));
            span = pick(first_span, 3);
            first = pick(0, 7);
            height = pick(4, 64);
            put_record(tile, stimulus::word_record(tile, row, span, first, 7, height));
          end
          if (chance(30)) row = pick(0, 30);
        end
      end
      void'(send_band());
    end
    wait_drained(30000);
    foreach (rast_sim_pkg::repeat_gaps[k]) gaps[int'(rast_sim_pkg::repeat_gaps[k] / core_period)]++;
    histogram = "";
    foreach (gaps[cycles]) histogram = {histogram, $sformatf(" %0d:%0d", cycles, gaps[cycles])};
    $display("same word merged again, by cycles:%s", histogram);
    for (int cycles = 1; cycles <= 5; cycles++)
      if (!gaps.exists(cycles)) fail($sformatf("no word merged twice %0d cycles apart", cycles));
    for (int distance = 1; distance <= 5; distance++) begin
      $display("same word merged again at span distance %0d: %0d times", distance, rast_sim_pkg::repeats[distance]);
      if (rast_sim_pkg::repeats[distance] == 0)
        fail($sformatf("no word merged twice at span distance %0d", distance));
    end
  endtask

  task automatic test_oversize();
    int sizes [4] = '{700, 257, 512, 256};
    foreach (sizes[band]) begin
      put_all_origins();
      for (int k = 0; k < sizes[band]; k++) begin
        int tile;
        tile = (k * TILES) / sizes[band];
        put_record(tile, stimulus::random_word_record(tile, 1));
      end
      void'(send_band());
    end
    // Light bands: few spans per bin, some bins empty
    for (int band = 0; band < 3; band++) begin
      put_all_origins();
      for (int tile = 0; tile < TILES; tile++)
        if (chance(60)) put_record(tile, stimulus::random_word_record(tile, 1));
      void'(send_band());
    end
    put_noop(4'd0, 1'b1);
    void'(send_band());

    // A full part and two empty ones, twice, so that each bank takes an empty part after a full one
    for (int round = 0; round < 2; round++) begin
      put_all_origins();
      for (int k = 0; k < PART; k++) begin
        int tile;
        tile = (k * TILES) / PART;
        put_record(tile, stimulus::random_word_record(tile, 1));
      end
      void'(send_band());
      for (int band = 0; band < 2; band++) begin
        put_noop(4'd0, 1'b1);
        void'(send_band());
      end
    end
    wait_drained(30000);
  endtask

  task automatic test_stalls();
    logic [7:0] tones [10] = '{8'hFF, 8'h00, 8'h5A, 8'hA5, 8'h00, 8'h0F, 8'hF0, 8'h00, 8'hFF, 8'h00};
    ready_random = 1'b1;
    gap_percent = 20;
    gap_burst = 12;
    for (int band = 0; band < 10; band++) begin
      ready_percent = (band % 3 == 0) ? 90 : (band % 3 == 1) ? 50 : 10;
      put_mask(8'hFF, tones[band]);
      put_all_origins();
      for (int tile = 0; tile < TILES; tile++) begin
        int count;
        count = pick(0, 12);
        for (int k = 0; k < count; k++) put_record(tile, stimulus::valid_geometry(tile, pick(0, 11), 40));
      end
      void'(send_band());
    end
    // A long stall with every lane full
    wait_accepted(fab_accepted + 200);
    ready_random = 1'b0;
    ser_tready <= 1'b0;
    wait_core(3000);
    ready_random = 1'b1;
    wait_drained(30000);
  endtask

  task automatic test_config();
    gap_percent = 10;
    gap_burst = 4;
    // Busy band, then a disable of tiles 2 and 5 in the band that follows
    put_all_origins();
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 12; k++) put_record(tile, stimulus::full_rate_record(tile, 6, 0, 3));
    void'(send_band());
    put_mask(8'b1101_1011, 8'b0010_0101);
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 3; k++) put_record(tile, stimulus::valid_geometry(tile, 0, 40));
    // After a record: applies to the next band
    put_random_origin(3);
    put_mask(8'b1101_1111, 8'b1010_0001);
    void'(send_band());

    // Tile 5 gets a new origin while disabled
    put_origin(5, 16'h1234, 16'h4321);
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 3; k++) put_record(tile, stimulus::valid_geometry(tile, 0, 40));
    void'(send_band());

    // All tiles disabled, records dropped
    put_mask(8'h00, 8'hFF);
    put_noop(4'd0, 1'b0);
    for (int tile = 0; tile < TILES; tile++) put_record(tile, stimulus::full_rate_record(tile, 4, 0, 3));
    void'(send_band());

    // Overridden packets, reserved types, then everything enabled
    put_mask(8'h0F, 8'hF0);
    put_random_origin(6);
    put_noop(4'd7, 1'b0);
    put_mask(8'hFF);
    put_random_origin(6);
    put_noop(4'd15, 1'b0);
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 4; k++) put_record(tile, stimulus::valid_geometry(tile, pick(0, 11), 40));
    void'(send_band());

    // Packets in an empty band apply to that band and stay in force
    put_mask(8'b0011_1100);
    put_random_origin(2);
    void'(send_band());
    for (int tile = 0; tile < TILES; tile++) put_record(tile, stimulus::valid_geometry(tile, 0, 40));
    void'(send_band());

    // West tiles disabled, traffic east of them only
    put_mask(8'b1100_0000);
    for (int tile = 6; tile < TILES; tile++)
      for (int k = 0; k < 6; k++) put_record(tile, stimulus::valid_geometry(tile, 0, 40));
    void'(send_band());

    // Origin packets while each tile is still busy with the band before
    for (int round = 0; round < 3; round++) begin
      if (round == 0) put_mask(8'hFF);
      put_all_origins();
      for (int tile = 0; tile < TILES; tile++)
        for (int k = 0; k < 10; k++) put_record(tile, stimulus::full_rate_record(tile, 8, 0, 3));
      void'(send_band());
    end

    // A disable that follows a busy band, then enabled again
    put_mask(8'hFF);
    for (int k = 0; k < 20; k++) put_record(6, stimulus::full_rate_record(6, 8, 0, 3));
    void'(send_band());
    put_mask(8'b1011_1111);
    for (int tile = 0; tile < TILES; tile++) put_record(tile, stimulus::valid_geometry(tile, 0, 40));
    void'(send_band());
    put_mask(8'hFF);
    for (int tile = 0; tile < TILES; tile++) put_record(tile, stimulus::valid_geometry(tile, 0, 40));
    void'(send_band());
    wait_drained(30000);
  endtask

  function automatic void put_config_band(int records_per_bin, int rows, logic [7:0] tone = 8'h00);
    put_all_origins();
    put_mask(8'hFF, tone);
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < records_per_bin; k++) put_record(tile, stimulus::full_rate_record(tile, rows, 0, 3));
  endfunction

  task automatic test_core_reset();
    int id;
    int window_start;
    logic [7:0] stale_mask;
    // Mid-band reset: the source finishes the band, then sends it again
    for (int band = 0; band < 4; band++) begin
      put_config_band(6, 3);
      void'(send_band());
    end
    while (!(band_number == 2 && band_beat_count > 20)) @(posedge clk_fab);
    id = presented_band;
    pulse_core_reset(pick(20, 60));
    resend_band(id);
    wait_drained(30000);

    // Reset between bands while output streams
    for (int band = 0; band < 3; band++) begin
      put_config_band(4, 2);
      void'(send_band());
    end
    wait_source_empty();
    while (beat_index == 0) @(posedge clk_core);
    wait_core(pick(0, 100));
    pulse_core_reset(pick(8, 40));
    put_config_band(4, 2);
    void'(send_band());
    wait_drained(30000);

    // Reset with the serializer stalled, defaults in force afterwards
    for (int band = 0; band < 2; band++) begin
      put_config_band(3, 2);
      void'(send_band());
    end
    ser_tready <= 1'b0;
    wait_source_empty();
    wait_core(600);
    pulse_core_reset(pick(10, 30));
    ser_tready <= 1'b1;
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 4; k++) begin
        int top;
        int bottom;
        int left;
        int right;
        top = pick(0, 1800);
        bottom = pick(1800, 2100);
        left = pick(0, 900);
        right = pick(1000, 2000);
        put_record(tile, rast_model::make_record(16'(top), 16'(bottom), 16'(left), 16'(right), 0, 0));
      end
    void'(send_band());
    wait_drained(30000);

    // Shortest pulse while the chain stalls on records that cover whole bins under the reset origin. Nothing
    // of them may reach the band after the reset.
    for (int round = 0; round < 2; round++) begin
      for (int tile = 0; tile < TILES; tile++)
        for (int k = 0; k < 16; k++)
          put_record(tile, rast_model::make_record(16'(-64), 16'(2112), 16'(-64 + k), 16'(2112 - k), 0, 0));
      void'(send_band());
      wait_source_empty();
      wait_core(pick(20, 200));
      pulse_core_reset(8);
      for (int tile = 0; tile < TILES; tile++)
        put_record(tile, rast_model::make_record(16'(pick(0, 900)), 16'(pick(960, 1600)), 16'(pick(0, 900)),
                                                 16'(pick(960, 1600)), 0, 0));
      void'(send_band());
      wait_drained(30000);
    end

    // Tones and a partial mask in force, a reset while the tiles merge and the output streams, then a band
    // with no mask packet: every tile enabled and in normal tone
    put_all_origins();
    put_mask(8'b0111_1110, 8'hA5);
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 5; k++) put_record(tile, stimulus::full_rate_record(tile, 4, 0, 3));
    void'(send_band());
    put_config_band(5, 4, 8'h5A);
    void'(send_band());
    put_config_band(5, 4, 8'hFF);
    void'(send_band());
    wait_source_empty();
    while (beat_index == 0) @(posedge clk_core);
    wait_core(pick(0, 100));
    pulse_core_reset(pick(8, 40));
    put_all_origins();
    put_random_records(3);
    void'(send_band());
    wait_drained(30000);

    // Every tile reversed, a reset while the tiles merge, then the same packet offered in the first clk_fab
    // cycle after the pin rises. The reset must have cleared the last tone mask sent, or no enable flit goes out.
    for (int band = 0; band < 2; band++) begin
      put_config_band(8, 4, 8'hFF);
      void'(send_band());
    end
    wait_source_empty();
    wait_core(pick(40, 200));
    pulse_core_reset(pick(8, 30));
    put_mask(8'hFF, 8'hFF);
    put_all_origins();
    put_random_records(3);
    void'(send_band());
    @(posedge clk_fab);
    #0.01;
    if (fab_tvalid !== 1'b1 || fab_tuser !== 1'b1 || fab_tdata[3:0] !== 4'd2)
      fail("stimulus: the mask packet was not offered in the first clk_fab cycle after the core reset");
    wait_drained(30000);

    // A mask packet after a band's records waits for the next band. A reset before that band loses it, so the
    // band after the reset has every tile enabled and in normal tone.
    stale_mask = 8'(pick(0, 254));
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 2; k++) put_record(tile, stimulus::full_rate_record(tile, 4, 0, 3));
    put_mask(stale_mask, 8'(pick(0, 255)));
    void'(send_band());
    wait_drained(30000);
    wait_core(pick(0, 50));
    pulse_core_reset(pick(8, 30));
    for (int tile = 0; tile < TILES; tile++)
      put_record(tile, rast_model::make_record(16'(pick(0, 900)), 16'(pick(960, 1600)), 16'(pick(0, 900)),
                                               16'(pick(960, 1600)), 0, 0));
    void'(send_band());
    wait_drained(30000);

    // A pulse of 8 cycles while the output streams, so that beats are still taken after the pin has risen
    for (int band = 0; band < 3; band++) begin
      put_config_band(4, 2, 8'h0F);
      void'(send_band());
    end
    wait_source_empty();
    while (beat_index == 0) @(posedge clk_core);
    wait_core(pick(0, 60));
    window_start = window_beats;
    pulse_core_reset(8);
    put_config_band(4, 2, 8'hF0);
    void'(send_band());
    wait_drained(30000);
    $display("%0d beats taken after the pin rose, within 12 edges of its fall", window_beats - window_start);
  endtask

  task automatic test_fab_reset();
    int target;
    // Single-part band cut short: dropped
    for (int band = 0; band < 4; band++) begin
      put_config_band(6, 3);
      void'(send_band());
    end
    while (!(band_number == 2 && band_beat_count > 30)) @(posedge clk_fab);
    pulse_fab_reset(pick(8, 30));
    wait_drained(30000);

    // Reset while earlier bands drain
    target = band_number + 2;
    for (int band = 0; band < 3; band++) begin
      put_config_band(5, 2);
      void'(send_band());
    end
    while (!(band_number == target && band_beat_count > 40)) @(posedge clk_fab);
    pulse_fab_reset(pick(6, 12));
    put_config_band(2, 2);
    void'(send_band());
    wait_drained(30000);

    // Split band cut in its second part: completed with what was loaded, in its own tone
    put_all_origins();
    put_mask(8'hFF, 8'hE7);
    for (int k = 0; k < 420; k++) begin
      int tile;
      tile = (k * TILES) / 420;
      put_record(tile, stimulus::random_word_record(tile, 4));
    end
    void'(send_band());
    begin
      int cut;
      cut = PART + 30 + pick(0, 60);
      while (band_record_count < cut) @(posedge clk_fab);
    end
    pulse_fab_reset(pick(6, 20));
    put_config_band(3, 2);
    void'(send_band());
    wait_drained(30000);

    // Idle port, one release in each slot
    for (int slot = 0; slot < 4; slot++) begin
      pulse_fab_reset(pick(7, 10), slot);
      repeat (20) @(posedge clk_fab);
    end

    // Tones in force through a reset that drops a band without a mask packet. The band after it has none
    // either, so it keeps the tone mask and the tiles' tones.
    put_config_band(5, 2, 8'h69);
    void'(send_band());
    target = band_number + 1;
    put_all_origins();
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 6; k++) put_record(tile, stimulus::full_rate_record(tile, 3, 0, 3));
    void'(send_band());
    while (!(band_number == target && band_beat_count > 30)) @(posedge clk_fab);
    pulse_fab_reset(pick(6, 20));
    put_all_origins();
    put_random_records(4);
    void'(send_band());
    wait_drained(30000);

    // A dropped band whose mask packet changes the tone: the packet stays in force for the next band
    target = band_number;
    put_all_origins();
    put_mask(8'hFF, 8'h0F);
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 6; k++) put_record(tile, stimulus::full_rate_record(tile, 3, 0, 3));
    void'(send_band());
    while (!(band_number == target && band_beat_count > 30)) @(posedge clk_fab);
    pulse_fab_reset(pick(6, 20));
    put_all_origins();
    put_random_records(4);
    void'(send_band());
    wait_drained(30000);

    // A reset in the middle of traffic, with a mask packet offered in the first clk_fab cycle after the pin
    // rises. The band queued behind the dropped one carries no packet and takes the new tone. Both keep the
    // dropped band's origins, which their records were drawn for.
    put_config_band(5, 2, 8'hC3);
    void'(send_band());
    target = band_number + 1;
    put_all_origins();
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 6; k++) put_record(tile, stimulus::full_rate_record(tile, 3, 0, 3));
    void'(send_band());
    put_random_records(3);
    void'(send_band());
    while (!(band_number == target && band_beat_count > 30)) @(posedge clk_fab);
    pulse_fab_reset(pick(6, 20));
    put_mask(8'hFF, 8'h3C);
    put_random_records(3);
    void'(send_band(1'b1));
    @(posedge clk_fab);
    #0.01;
    if (fab_tvalid !== 1'b1 || fab_tuser !== 1'b1 || fab_tdata[3:0] !== 4'd2)
      fail("stimulus: the mask packet was not offered in the first clk_fab cycle after the fabric reset");
    wait_drained(30000);
  endtask

  // REVERSE TONE

  function automatic void put_random_records(int count);
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < count; k++) put_record(tile, stimulus::valid_geometry(tile, pick(0, 11), 40));
  endfunction

  // Exact coverage in one pixel, from the same rectangles as the gray step pads
  function automatic void put_pixel_area(int tile, int row, int column, int amount);
    record_t pads [$];
    stimulus::pad_pixel(tile, row, column, amount, pads);
    foreach (pads[k]) put_record(tile, pads[k]);
  endfunction

  // Set between clk_core edges. A change made on an edge can reach the monitor and the design on different sides
  // of it in Verilator.
  task automatic drive_ready(bit value);
    @(negedge clk_core);
    ser_tready = value;
  endtask

  function automatic void expect_gray(int source, int tile, int row, int column, int gray);
    typed_pixels.push_back('{source: source, tile: tile, row: row, column: column, gray: gray});
  endfunction

  task automatic test_tone();
    int columns [9] = '{2, 3, 4, 6, 7, 9, 11, 13, 20};
    int normal [9] = '{15, 0, 8, 8, 0, 15, 7, 8, 0};
    int reverse [9] = '{0, 15, 8, 8, 15, 0, 8, 7, 15};
    logic [7:0] figure_mask [3] = '{8'hFF, 8'hFF, 8'b1111_1101};
    logic [7:0] figure_tone [3] = '{8'hFF, 8'h55, 8'hAA};

    // Typed figures. The first band follows the power-up reset with every tile reversed. Per tile and row:
    // full pixel, an empty neighbour, half a pixel by a rectangle and by a diagonal with its empty neighbour, a
    // saturated pixel, 2047 u, 2049 u and an untouched pixel. Tile 1 is disabled and reversed in the last band.
    for (int band = 0; band < 3; band++) begin
      int id;
      put_mask(figure_mask[band], figure_tone[band]);
      put_all_origins();
      for (int tile = 0; tile < TILES; tile++) begin
        int row;
        row = 4 * tile + band;
        put_pixel_area(tile, row, 2, 4096);
        put_pixel_area(tile, row, 4, 2048);
        put_record(tile, stimulus::local_record(tile, 64 * row, 64 * row + 64, 64 * 6, 64 * 7, 4096, 0));
        put_pixel_area(tile, row, 9, 4096);
        put_pixel_area(tile, row, 9, 4096);
        put_pixel_area(tile, row, 11, 2047);
        put_pixel_area(tile, row, 13, 2049);
      end
      id = send_band();
      for (int tile = 0; tile < TILES; tile++)
        foreach (columns[k])
          expect_gray(id, tile, 4 * tile + band, columns[k],
                      !figure_mask[band][tile] ? 0 : figure_tone[band][tile] ? reverse[k] : normal[k]);
    end

    // Tone changes with the enable mask unchanged, back to normal, then a band without a packet
    put_mask(8'hFF, 8'h3C);
    put_random_records(3);
    void'(send_band());
    put_mask(8'hFF, 8'h00);
    put_random_records(3);
    void'(send_band());
    put_random_records(3);
    void'(send_band());

    // An overridden tone, and a packet after a record that applies to the next band
    put_mask(8'hFF, 8'hFF);
    put_mask(8'hFF, 8'h0F);
    put_random_records(2);
    put_mask(8'hFF, 8'hF0);
    put_random_records(1);
    void'(send_band());
    put_random_records(3);
    void'(send_band());

    // A packet in an empty band applies to that band and stays in force
    put_mask(8'hFF, 8'h81);
    void'(send_band());
    put_random_records(3);
    void'(send_band());

    // Mixed tones with tile 4 disabled and its tone bit flipping, then tile 4 alone in reverse tone
    put_mask(8'b1110_1111, 8'b0101_1010);
    put_random_records(3);
    void'(send_band());
    put_mask(8'b1110_1111, 8'b1011_0101);
    put_random_records(3);
    void'(send_band());
    put_mask(8'hFF, 8'b0001_0000);
    put_random_records(3);
    void'(send_band());

    // A disable in normal tone that follows a busy band in reverse tone
    put_mask(8'hFF, 8'hFF);
    for (int k = 0; k < 20; k++) put_record(6, stimulus::full_rate_record(6, 8, 0, 3));
    void'(send_band());
    put_mask(8'b1011_1111, 8'h00);
    put_random_records(2);
    void'(send_band());
    wait_drained(30000);

    // Short bins, some empty, with every tone flipped each band and the output stalled. Each swap then waits on
    // the previous drain, and the next band's enable flit reaches the tile before the swap.
    drive_ready(1'b0);
    for (int band = 0; band < 8; band++) begin
      if (band < 4) put_mask(8'hFF, (band % 2 == 1) ? 8'hFF : 8'h00);
      else put_mask(8'hFF, (band % 2 == 1) ? 8'hA5 : 8'h5A);
      for (int tile = 0; tile < TILES; tile++) begin
        int count;
        count = pick(0, 2);
        for (int k = 0; k < count; k++) put_record(tile, stimulus::random_word_record(tile, 8));
      end
      void'(send_band());
    end
    wait_core(1500);
    drive_ready(1'b1);
    wait_drained(30000);

    // Busy bins, then a band in the other tone whose bin is empty or holds one short record, so that its end
    // reaches the tile between the busy band's swap and its drain start. The next busy band takes the second
    // tone, so that at that drain start neither the held nor the latest tone is the busy band's own.
    for (int round = 0; round < 6; round++) begin
      logic [7:0] busy_tone;
      busy_tone = (round < 3) ? ((round % 2 == 1) ? 8'hFF : 8'h00) : ((round % 2 == 1) ? 8'h69 : 8'h96);
      put_mask(8'hFF, busy_tone);
      put_all_origins();
      for (int tile = 0; tile < TILES; tile++)
        for (int k = 0; k < 7; k++) put_record(tile, stimulus::full_rate_record(tile, 8, 0, 3));
      void'(send_band());
      put_mask(8'hFF, ~busy_tone);
      for (int tile = 0; tile < TILES; tile++)
        if (round % 3 == 1 || (round % 3 == 2 && tile % 2 == 0))
          put_record(tile, stimulus::random_word_record(tile, 8));
      void'(send_band());
    end
    wait_drained(30000);

    // A band of two parts in one tone, then a light band in another
    put_mask(8'hFF, 8'hC3);
    put_all_origins();
    for (int k = 0; k < 300; k++) begin
      int tile;
      tile = (k * TILES) / 300;
      put_record(tile, stimulus::random_word_record(tile, 1));
    end
    void'(send_band());
    put_mask(8'hFF, 8'h3C);
    put_random_records(2);
    void'(send_band());
    wait_drained(30000);

    $display("typed pixels: %0d of %0d checked", typed_checked, typed_pixels.size());
    if (typed_checked != typed_pixels.size())
      fail($sformatf("only %0d of %0d typed pixels were checked", typed_checked, typed_pixels.size()));
  endtask

  // SERIALIZER PORT COUNTS

  longint band_end_cycles [$];     // core cycle of every ser_tlast taken
  longint port_beats;              // beats taken at the serializer port, judged or not
  int port_band_beat;
  int port_bands_started;
  int fab_lasts_taken;
  bit check_band_order;            // no band may start out before its fab_tlast has been taken
  int port_fall_edges = 1000;      // clk_core edges since rst_core_n last fell
  bit port_pin_high = 1'b1;

  always @(posedge clk_fab)
    if (fab_tvalid === 1'b1 && fab_tready === 1'b1 && fab_tlast === 1'b1) fab_lasts_taken++;

  // Beats are counted as the monitor judges them: not while rst_core_n is low, when a netlist started
  // from a random state may show beats of its own, and not within 12 edges of the pin's fall.
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1 && port_pin_high) port_fall_edges = 0;
    port_pin_high = (rst_core_n === 1'b1);
    if (port_fall_edges < 1000) port_fall_edges++;
    if (rst_core_n !== 1'b1) begin
      port_band_beat = 0;
    end else if (port_fall_edges > 12 && ser_tvalid === 1'b1 && ser_tready === 1'b1) begin
      port_beats++;
      if (port_band_beat == 0) begin
        port_bands_started++;
        if (check_band_order && port_bands_started > fab_lasts_taken)
          fail($sformatf("band %0d started out at the serializer port before its fab_tlast was taken (%0d taken)",
                         port_bands_started, fab_lasts_taken));
      end
      port_band_beat = (ser_tlast === 1'b1) ? 0 : port_band_beat + 1;
      if (ser_tlast === 1'b1) band_end_cycles.push_back(core_cycle);
    end
  end

  // BAND RATE

  task automatic test_band_rate();
    localparam int BANDS = 30;
    localparam int RECORDS = 12;
    record_t shapes [$];
    longint spans_expected [TILES];
    int periods [int];
    int steady;
    int attempts;
    rast_sim_pkg::clear_counts();
    attempts = 0;
    while (shapes.size() < RECORDS && attempts < 2000) begin
      record_t record;
      record_stats_t stats;
      attempts++;
      record = stimulus::full_rate_record(0, 4, 0, 3);
      stats = stimulus::stats_of(0, record);
      if (stats.valid && stats.visited == 16 && stats.passes == 16 && stats.empty == 0 && stats.max_columns <= 1)
        shapes.push_back(record);
    end
    if (shapes.size() < RECORDS) begin
      fail($sformatf("stimulus: only %0d full-rate records of 4 rows and 4 spans found", shapes.size()));
      return;
    end

    foreach (spans_expected[tile]) spans_expected[tile] = 0;
    put_mask(8'hFF, 8'h00, 0);
    for (int band = 0; band < BANDS; band++) begin
      for (int tile = 0; tile < TILES; tile++)
        foreach (shapes[k]) begin
          put_record(tile, shapes[k]);
          spans_expected[tile] += 16;
        end
      void'(send_band());
    end
    wait_drained(30000);
    report_throughput(spans_expected, "pixels_per_cycle_band_rate");

    // Steady band period
    for (int band = BANDS / 3; band < band_end_cycles.size(); band++)
      periods[int'(band_end_cycles[band] - band_end_cycles[band - 1])]++;
    steady = 0;
    foreach (periods[cycles]) begin
      $display("bands %0d cycles apart at the serializer port: %0d", cycles, periods[cycles]);
      if (steady == 0 || periods[cycles] > periods[steady]) steady = cycles;
    end
    $display("FIGURE band_period_cycles %0d", steady);
    if (band_end_cycles.size() != BANDS)
      fail($sformatf("%0d bands left the core, %0d sent", band_end_cycles.size(), BANDS));
  endtask

  // FIFO RESET

  // The crossing delays and the FIFO scoreboard come from a module that is bound in for this run alone.
  localparam int PHASE_STEPS = 8;

  // Stretches one low phase of clk_fab, since the clock's process reads the period again at every edge.
  task automatic shift_fab_phase(realtime amount);
    realtime normal;
    normal = fab_period;
    @(posedge clk_fab);
    #(0.2 * normal);
    fab_period = normal + 2.0 * amount;
    @(negedge clk_fab);
    #(0.2 * normal);
    fab_period = normal;
  endtask

  function automatic void feed_fifo();
    while (source_queue.size() < 160) begin
      for (int tile = 0; tile < TILES; tile++)
        for (int k = 0; k < 6; k++) put_record(tile, stimulus::random_word_record(tile, 1));
      void'(send_band());
    end
  endfunction

  // Traffic, then a reset slot with the read pointer off a multiple of 8
  task automatic wait_fifo_traffic(int rotation);
    feed_fifo();
    wait_accepted(fab_accepted + stimulus::timing_pick(9, 30));
    for (int tries = 0; tries < 8; tries++) begin
      @(posedge clk_fab);
      while (fab_cycle % 4 != rotation) @(posedge clk_fab);
      if (rast_sim_pkg::fifo_read_pointer % 8 != 0) break;
    end
  endtask

  task automatic wait_port_open(int limit);
    longint start;
    start = core_cycle;
    while (fab_tready !== 1'b1 && core_cycle - start < limit) @(posedge clk_core);
    if (fab_tready !== 1'b1) fail($sformatf("fab_tready still 0 %0d core cycles after the reset", limit));
  endtask

  // One series of resets, fabric or core, with the matching crossing late. A stale word ends the series at once,
  // since the band that it joins can stop the run on the bench's own checks soon after.
  task automatic fifo_reset_series(bit core, realtime delay, output int stale);
    int first;
    int resets;
    first = rast_sim_pkg::fifo_stale;
    resets = 0;
    if (core) rast_sim_pkg::request_delay = delay;
    else rast_sim_pkg::need_delay = delay;
    for (int step = 0; step < PHASE_STEPS && rast_sim_pkg::fifo_stale == first; step++) begin
      shift_fab_phase(core_period / (4.0 * PHASE_STEPS));
      for (int rotation = 0; rotation < (core ? 1 : 4) && rast_sim_pkg::fifo_stale == first; rotation++) begin
        wait_fifo_traffic(core ? step % 4 : rotation);
        if (core) pulse_core_reset(8);
        else pulse_fab_reset(7);
        resets++;
        wait_port_open(core ? 1000 : 200);
      end
    end
    rast_sim_pkg::need_delay = 0.0;
    rast_sim_pkg::request_delay = 0.0;
    stale = rast_sim_pkg::fifo_stale - first;
    $display("fifo_reset: %0d %s resets with %s %.2f ns late: %0d stale FIFO words", resets, core ? "core" : "fabric",
             core ? "request" : "fab_need", delay, stale);
    if (stale != 0)
      fail($sformatf("%0d stale FIFO words in %0d %s resets with %s %.2f ns late", stale, resets,
                     core ? "core" : "fabric", core ? "request" : "fab_need", delay));
  endtask

  task automatic test_fifo_reset();
    realtime delays [10] = '{0.0, 0.15, 0.25, 0.3, 0.4, 0.5, 0.6, 0.75, 0.9, 0.95};
    int stale;
    if (!rast_sim_pkg::fifo_watch) begin
      fail("the FIFO scoreboard is not part of this build");
      return;
    end
    feed_fifo();
    wait_accepted(40);
    stale = 0;
    for (int core = 0; core < 2 && stale == 0; core++)
      foreach (delays[k])
        if (stale == 0) fifo_reset_series(1'(core), delays[k], stale);

    // Last bands out
    if (stale == 0) wait_drained(30000);
    $display("FIFO scoreboard: %0d words written, %0d loaded, %0d stale", rast_sim_pkg::fifo_written,
             rast_sim_pkg::fifo_loaded, rast_sim_pkg::fifo_stale);
    if (stale == 0 && rast_sim_pkg::fifo_stale != 0) fail("stale FIFO words outside the reset series");
    if (rast_sim_pkg::fifo_loaded < 1000) fail($sformatf("only %0d FIFO words loaded", rast_sim_pkg::fifo_loaded));
  endtask

  // DISABLED SPLIT

  task automatic test_disabled_split();
    localparam int HELD = 50;
    beat_t rest [$];
    int id;
    longint start;
    check_band_order = 1'b1;

    put_mask(8'h00, 8'h00);
    void'(send_band());

    for (int k = 0; k < 320; k++) put_record(k / 40, stimulus::random_word_record(k / 40, 1));
    id = send_band();
    for (int k = 0; k < HELD; k++) begin
      rest.push_front(source_queue.pop_back());
      void'(source_band.pop_back());
    end

    // First band, then any early zero beats of the second
    start = core_cycle;
    while (port_beats < BEATS && core_cycle - start < 2000) @(posedge clk_core);
    if (port_beats < BEATS) fail("the band of one mask packet did not leave the core");
    wait_accepted(1 + 320 - HELD);
    start = core_cycle;
    while (port_beats < 2 * BEATS && core_cycle - start < 2000) @(posedge clk_core);
    $display("%0d beats at the serializer port before the core reset, %0d of the split band", port_beats,
             port_beats - BEATS);
    pulse_core_reset(9);

    // Rest of the band, the band again, and an empty band
    foreach (rest[k]) begin
      source_queue.push_back(rest[k]);
      source_band.push_back(id);
    end
    put_mask(8'h00, 8'h00);
    foreach (sent_bands[id][k]) band_beats.push_back(sent_bands[id][k]);
    void'(send_band());
    put_mask(8'hFF, 8'h00);
    void'(send_band());
    wait_drained(30000);
    wait_core(400);
    $display("%0d bands left the core, %0d bands' fab_tlast taken", band_end_cycles.size(), fab_lasts_taken);
    if (band_end_cycles.size() != 3) fail($sformatf("%0d bands left the core, 3 expected", band_end_cycles.size()));
  endtask

  // MODEL ACCURACY

  task automatic test_accuracy();
    int failures;
    failures = accuracy::check_cases("tests/cases/trapezoids.txt");
    failures += accuracy::check_random();
    failures += accuracy::check_tones();
    if (failures != 0) fail($sformatf("model accuracy: %0d failures", failures));
  endtask

  // Static methods, so that simulators compile each once rather than at every call.
  class accuracy;

    static function int check_cases(string path);
      int file;
      int failures;
      int cases;
      string line;
      string word;
      string name;
      record_t record;
      logic [15:0] origin_x;
      logic [15:0] origin_y;
      area_t typed;
      bit open;
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("BENCH FAIL cannot read %s", path);
        return 1;
      end
      failures = 0;
      cases = 0;
      open = 1'b0;
      while ($fgets(line, file) > 0) begin
        int fields;
        if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
        fields = $sscanf(line, "%s", word);
        if (word == "record") begin
          int values [8];
          if (open) failures += check_case(name, record, origin_x, origin_y, typed);
          fields = $sscanf(line, "record %s %d %d %d %d %d %d %d %d", name, values[0], values[1], values[2],
                           values[3], values[4], values[5], values[6], values[7]);
          if (fields != 9) begin
            $display("BENCH FAIL unreadable line in %s: %s", path, line);
            failures++;
          end
          origin_x = 16'(values[0]);
          origin_y = 16'(values[1]);
          record = rast_model::make_record(16'(values[2]), 16'(values[3]), 16'(values[4]), 16'(values[5]),
                                           values[6], values[7]);
          foreach (typed[i, j]) typed[i][j] = 0.0;
          open = 1'b1;
          cases++;
        end else if (word == "area" && open) begin
          int row;
          int column;
          real value;
          fields = $sscanf(line, "area %d %d %f", row, column, value);
          if (fields == 3 && row >= 0 && row < ROWS && column >= 0 && column < COLUMNS) begin
            typed[row][column] = value;
          end else begin
            $display("BENCH FAIL unreadable line in %s: %s", path, line);
            failures++;
          end
        end else if (word == "fill" && open) begin
          int row_first;
          int row_last;
          int column_first;
          int column_last;
          real value;
          fields = $sscanf(line, "fill %d %d %d %d %f", row_first, row_last, column_first, column_last, value);
          if (fields == 5 && row_first >= 0 && row_last < ROWS && column_first >= 0 && column_last < COLUMNS) begin
            for (int i = row_first; i <= row_last; i++)
              for (int j = column_first; j <= column_last; j++) typed[i][j] = value;
          end else begin
            $display("BENCH FAIL unreadable line in %s: %s", path, line);
            failures++;
          end
        end else begin
          $display("BENCH FAIL unreadable line in %s: %s", path, line);
          failures++;
        end
      end
      if (open) failures += check_case(name, record, origin_x, origin_y, typed);
      $fclose(file);
      if (cases < 10) begin
        $display("BENCH FAIL only %0d cases in %s", cases, path);
        failures++;
      end
      $display("accuracy: %0d hand-computed cases", cases);
      return failures;
    endfunction

    // Typed areas against exact geometry (to 1e-9 pixel) and against the model (to 18 u).
    static function int check_case(string name, record_t record, logic [15:0] origin_x, logic [15:0] origin_y,
                                   const ref area_t typed);
      image_t coverage;
      record_stats_t stats;
      area_t exact;
      real worst;
      int failures;
      rast_model::rasterize(record, origin_x, origin_y, coverage, stats);
      rast_model::exact_area(record, origin_x, origin_y, exact);
      worst = 0.0;
      failures = 0;
      foreach (typed[i, j]) begin
        real geometry_error;
        real model_error;
        geometry_error = exact[i][j] - typed[i][j];
        if (geometry_error < 0.0) geometry_error = -geometry_error;
        model_error = real'(coverage[i][j]) - 4096.0 * typed[i][j];
        if (model_error < 0.0) model_error = -model_error;
        if (geometry_error > 1.0e-9) begin
          $display("BENCH FAIL case %s pixel (%0d, %0d): exact geometry %f, typed %f", name, i, j, exact[i][j],
                   typed[i][j]);
          failures++;
        end
        if (model_error > 18.0) begin
          $display("BENCH FAIL case %s pixel (%0d, %0d): model %0d u, typed %f u", name, i, j, coverage[i][j],
                   4096.0 * typed[i][j]);
          failures++;
        end
        if (model_error > worst) worst = model_error;
      end
      $display("accuracy: case %s, worst error %.2f u", name, worst);
      return failures;
    endfunction

    // Random trapezoids whose edges do not cross. The plan's 18 u holds where its derivation does (edges
    // crossing at most two columns a row, or exact reciprocal-slope codes). A shallower edge with a rounded
    // code errs by up to 1/512 of the quadratic term where it meets the linear one, so that group is held
    // to 2 u plus 8 u per column that the shallowest edge crosses in a full row.
    static function int check_random();
      real worst [3];
      int count [3];
      int failures;
      failures = 0;
      foreach (worst[k]) begin
        worst[k] = 0.0;
        count[k] = 0;
      end
      for (int trial = 0; trial < 2400; trial++) begin
        int group;
        int y_top;
        int y_bot;
        int left;
        int right;
        int slope_left;
        int slope_right;
        real height;
        real widest;
        real bound;
        real error;
        record_t record;
        image_t coverage;
        record_stats_t stats;
        area_t exact;
        logic [15:0] origin_x;
        logic [15:0] origin_y;
        group = trial % 3;
        origin_x = 16'(stimulus::next_random());
        origin_y = 16'(stimulus::next_random());
        y_top = stimulus::pick(-128, 2047);
        y_bot = y_top + stimulus::pick(1, 800);
        left = stimulus::pick(-128, 1900);
        right = left + stimulus::pick(0, 900);
        case (group)
          0: begin
            slope_left = stimulus::pick(-8192, 8192);
            slope_right = stimulus::pick(-8192, 8192);
          end
          1: begin
            slope_left = 1 << stimulus::pick(0, 19);
            if (stimulus::chance(50)) slope_left = -slope_left;
            slope_right = 1 << stimulus::pick(0, 19);
            if (stimulus::chance(50)) slope_right = -slope_right;
            if (stimulus::chance(20)) slope_left = 0;
            if (slope_left == 524288) slope_left = -524288;
            if (slope_right == 524288) slope_right = -524288;
          end
          default: begin
            slope_left = stimulus::pick(-524288, 524287);
            slope_left = slope_left >>> stimulus::pick(0, 7);
            slope_right = stimulus::pick(-524288, 524287);
            slope_right = slope_right >>> stimulus::pick(0, 7);
          end
        endcase
        height = real'(y_bot - y_top) / 64.0;
        if (real'(right) / 64.0 + real'(slope_right) / 4096.0 * height <
            real'(left) / 64.0 + real'(slope_left) / 4096.0 * height) continue;
        record = rast_model::make_record(16'(y_top) + origin_y, 16'(y_bot) + origin_y, 16'(left) + origin_x,
                                         16'(right) + origin_x, slope_left, slope_right);
        rast_model::rasterize(record, origin_x, origin_y, coverage, stats);
        if (!stats.valid) continue;
        rast_model::exact_area(record, origin_x, origin_y, exact);
        widest = real'((slope_left < 0) ? -slope_left : slope_left);
        if (real'((slope_right < 0) ? -slope_right : slope_right) > widest)
          widest = real'((slope_right < 0) ? -slope_right : slope_right);
        widest = widest / 4096.0;
        bound = (group == 2 && widest > 2.0) ? 2.0 + 8.0 * (widest + 1.0) : 18.0;
        error = 0.0;
        foreach (coverage[i, j]) begin
          real difference;
          difference = real'(coverage[i][j]) - 4096.0 * exact[i][j];
          if (difference < 0.0) difference = -difference;
          if (difference > error) error = difference;
        end
        if (error > bound) begin
          $display("BENCH FAIL model error %.2f u over %.2f u: record %032h origin (%0d, %0d)", error, bound,
                   record, origin_x, origin_y);
          failures++;
        end
        if (error > worst[group]) worst[group] = error;
        count[group]++;
      end
      $display("accuracy: %0d trapezoids, edges up to 2 columns a row: worst error %.2f u (bound 18 u)",
               count[0], worst[0]);
      $display("accuracy: %0d trapezoids, exact reciprocal-slope codes: worst error %.2f u (bound 18 u)",
               count[1], worst[1]);
      $display("accuracy: %0d trapezoids, slopes up to 128 pixels a row: worst error %.2f u", count[2], worst[2]);
      if (count[0] < 300 || count[1] < 300 || count[2] < 300) begin
        $display("BENCH FAIL too few valid random trapezoids");
        failures++;
      end
      return failures;
    endfunction

    // Reverse tone: 15 minus the normal level at every c but 2048, where both give 8.
    static function int check_tones();
      int failures;
      failures = 0;
      for (int value = 0; value <= FULL; value++) begin
        int level;
        level = (value == 2048) ? 8 : 15 - rast_model::gray(value);
        if (rast_model::reverse_gray(value) != level ||
            rast_model::tone_gray(value, 1'b0) != rast_model::gray(value)) begin
          $display("BENCH FAIL reverse tone at c = %0d: %0d, the specification gives %0d", value,
                   rast_model::reverse_gray(value), level);
          failures++;
        end
      end
      if (rast_model::gray(2048) != 8 || rast_model::reverse_gray(0) != 15 ||
          rast_model::reverse_gray(FULL) != 0) begin
        $display("BENCH FAIL reverse tone at c = 0, 2048 or 4096");
        failures++;
      end
      $display("accuracy: reverse tone at every c from 0 to 4096, %0d failures", failures);
      return failures;
    endfunction

  endclass

  // MAIN SEQUENCE

  // The design's assertions are judged only once the reset pins have been
  // low for 20 cycles, since a gate-level run starts from random register
  // values in which an internal reset can read inactive.
  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[k]) seed = seed * 31 + test_name[k];
    end
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("tone=%s", tone_name)) tone_name = "normal";
    workload_tone = (tone_name == "reverse") ? 8'hFF : 8'h00;
    fab_period = 1.25 * core_period;
    stimulus::random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    stimulus::timing_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
    stimulus::probe_count = 0;
    void'(next_random());
    fab_phase = pick_real(0.0, 1.0) * fab_period;
    watchdog_cycles = 60000;
    errors = 0;
    core_cycle = 0;
    fab_cycle = 0;
    fab_accepted = 0;
    gap_percent = 0;
    gap_burst = 1;
    idle_left = 0;
    ready_random = 1'b0;
    ready_hold = 0;
    beat_index = 0;
    bands_received = 0;
    beats_received = 0;
    band_number = 0;
    next_band_id = 0;
    mid_band = 1'b0;
    discarding = 1'b0;
    core_in_reset = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    core_low_cycles = 0;
    window_beats = 0;
    typed_checked = 0;
    port_beats = 0;
    port_band_beat = 0;
    port_bands_started = 0;
    fab_lasts_taken = 0;
    check_band_order = 1'b0;
    fab_edges_in_reset = 0;
    core_side_open = 1'b0;
    fab_reopen_pending = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      stimulus::plan_origin_x[tile] = '0;
      stimulus::plan_origin_y[tile] = '0;
    end
    default_config();
    clear_band();
    $display("test %s seed %0d clk_fab phase %.3f ns, workload tone %s", test_name, seed, fab_phase, tone_name);
    if (tone_name != "normal" && tone_name != "reverse") fail($sformatf("unknown tone %s", tone_name));

    scan_en = 1'b0;
    scan_in = '0;
    ser_tready = 1'b1;
    fab_tvalid = 1'b0;
    fab_tdata = '0;
    fab_tdest = '0;
    fab_tuser = 1'b0;
    fab_tlast = 1'b0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    core_in_reset = 1'b1;
    core_release_time = 0.0;
    #(20.0 * core_period + pick_real(0.0, 3.0));
    $asserton(0, dut);
    rst_fab_n = 1'b1;
    #(pick_real(0.0, 3.0));
    core_in_reset = 1'b0;
    core_release_time = $realtime;
    early_ready_seen = 1'b0;
    rst_core_n = 1'b1;

    case (test_name)
      "workload": test_workload();
      "geometry": test_geometry();
      "wide": test_wide();
      "steps": test_steps();
      "overlap": test_overlap();
      "oversize": test_oversize();
      "stalls": test_stalls();
      "config": test_config();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "accuracy": test_accuracy();
      "tone": test_tone();
      "band_rate": test_band_rate();
      "fifo_reset": test_fifo_reset();
      "disabled_split": test_disabled_split();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name != "accuracy") begin
      wait_core(400);
      if (expected.size() != 0 || beat_index != 0) fail("bands left over at the end");
      $display("%0d bands, %0d beats received", bands_received, beats_received);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1;
    wait_core(watchdog_cycles);
    fail($sformatf("watchdog: %0d core cycles", watchdog_cycles));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
