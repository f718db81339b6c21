package rast_model_pkg;

  localparam int ROWS = 32;
  localparam int COLUMNS = 32;
  localparam int SPANS = 4;
  localparam int BEATS = 128;
  localparam int FULL = 4096;
  localparam int QUAD_EVALS = 2;

  typedef int image_t [ROWS][COLUMNS];
  typedef real area_t [ROWS][COLUMNS];

  // RECORD FIELDS

  typedef struct packed {
    logic [11:0] rslope_right;
    logic [11:0] rslope_left;
    logic [19:0] slope_right;
    logic [19:0] slope_left;
    logic [15:0] x_right;
    logic [15:0] x_left;
    logic [15:0] y_bot;
    logic [15:0] y_top;
  } record_t;

  typedef struct {
    int visited;          // spans the stepper visits
    int passes;           // stepper passes at QUAD_EVALS per edge
    int empty;            // visited spans with no covered pixel
    int max_columns;      // most quadratic boundaries of one edge in one span
    int ties;             // linear terms whose dropped bits are exactly one half
    int near_ties;        // linear terms whose dropped bits are one unit below one half
    bit valid;            // every stepped x within the 24-bit range
    bit [ROWS-1:0][SPANS-1:0] spans;  // visited spans by row
  } record_stats_t;

  // Static methods, so that simulators compile each once rather than at every call.
  class rast_model;

    static function longint local16(logic [15:0] value, logic [15:0] origin);
      logic [15:0] difference;
      difference = value - origin;
      return longint'($signed(difference));
    endfunction

    static function longint wrap24(longint value);
      return (value <<< 40) >>> 40;
    endfunction

    static function longint wrap16(longint value);
      return (value <<< 48) >>> 48;
    endfunction

    static function bit fits24(longint value);
      return value >= -(longint'(1) <<< 23) && value < (longint'(1) <<< 23);
    endfunction

    static function longint min64(longint a, longint b);
      return a < b ? a : b;
    endfunction

    static function longint max64(longint a, longint b);
      return a > b ? a : b;
    endfunction

    // RECIPROCAL-SLOPE CODE

    static function real power2(int exponent);
      real value;
      value = 1.0;
      for (int k = 0; k < exponent; k++) value = value * 2.0;
      for (int k = 0; k > exponent; k--) value = value / 2.0;
      return value;
    endfunction

    // Nearest code to 1/abs(slope), clamped to the code range.
    static function logic [11:0] slope_code(logic [19:0] slope);
      real magnitude;
      real reciprocal;
      int exponent;
      int mantissa;
      magnitude = real'($signed(slope));
      if (magnitude < 0.0) magnitude = -magnitude;
      if (magnitude == 0.0) return 12'hFFF;
      reciprocal = 4096.0 / magnitude;
      if (reciprocal <= 1.0 / 128.0) return 12'h000;
      exponent = 15;
      while (exponent > 0 && reciprocal < power2(exponent - 7)) exponent--;
      mantissa = $rtoi(reciprocal * power2(15 - exponent) + 0.5) - 256;
      if (mantissa > 255) begin
        if (exponent == 15) return 12'hFFF;
        exponent++;
        mantissa = 0;
      end
      return {exponent[3:0], mantissa[7:0]};
    endfunction

    static function record_t make_record(logic [15:0] y_top, logic [15:0] y_bot,
                                         logic [15:0] x_left, logic [15:0] x_right,
                                         int slope_left, int slope_right);
      record_t record;
      record.y_top = y_top;
      record.y_bot = y_bot;
      record.x_left = x_left;
      record.x_right = x_right;
      record.slope_left = slope_left[19:0];
      record.slope_right = slope_right[19:0];
      record.rslope_left = slope_code(slope_left[19:0]);
      record.rslope_right = slope_code(slope_right[19:0]);
      return record;
    endfunction

    // EDGE AREA TERM

    static function longint edge_area(longint xt, longint xb, longint height,
                                      logic [11:0] code, longint boundary);
      longint xmin;
      longint xmax;
      longint position;
      longint distance;
      int shift;
      xmin = min64(xt, xb);
      xmax = max64(xt, xb);
      position = boundary * 4096;
      if (position <= xmin) return 0;
      if (position < xmax) begin
        distance = position - xmin;
        shift = 28 - int'(code[11:8]);
        return (distance * distance * longint'(256 + int'(code[7:0])) + (longint'(1) <<< (shift - 1))) >>> shift;
      end
      return (height * (8192 * boundary - xt - xb) + 64) >>> 7;
    endfunction

    // RECORD COVERAGE

    static function void add_column(ref longint contribution [8], input int span,
                                    input int column, input longint value);
      if (column >= 8 * span && column < 8 * span + 8)
        contribution[column - 8 * span] += value;
    endfunction

    // Clamped coverage of one record in one bin, as the tile's arithmetic forms it.
    static function void rasterize(input record_t record, input logic [15:0] origin_x,
                                   input logic [15:0] origin_y, output image_t coverage,
                                   output record_stats_t stats);
      longint yt;
      longint yb;
      longint x0 [2];
      longint slope [2];
      logic [11:0] code [2];
      longint xt [2];
      longint xb [2];
      bit first_row;

      foreach (coverage[i, j]) coverage[i][j] = 0;
      stats = '{visited: 0, passes: 0, empty: 0, max_columns: 0, ties: 0, near_ties: 0, valid: 1'b1, spans: '0};

      yt = local16(record.y_top, origin_y);
      yb = local16(record.y_bot, origin_y);
      x0[0] = local16(record.x_left, origin_x) * 64;
      x0[1] = local16(record.x_right, origin_x) * 64;
      slope[0] = longint'($signed(record.slope_left));
      slope[1] = longint'($signed(record.slope_right));
      code[0] = record.rslope_left;
      code[1] = record.rslope_right;
      first_row = 1'b1;

      for (int row = 0; row < ROWS; row++) begin
        longint y0;
        longint y1;
        longint height;
        longint xmin [2];
        longint xmax [2];
        longint least;
        longint most;
        int span_first;
        int span_last;
        longint carry;

        y0 = max64(yt, 64 * row);
        y1 = min64(yb, 64 * row + 64);
        if (y1 <= y0) continue;
        height = y1 - y0;

        // Edge stepper
        for (int side = 0; side < 2; side++) begin
          longint top;
          longint bottom;
          if (first_row) top = x0[side] + ((slope[side] * (y0 - yt)) >>> 6);
          else top = xb[side];
          bottom = top + ((slope[side] * height) >>> 6);
          if (!fits24(top) || !fits24(bottom)) stats.valid = 1'b0;
          xt[side] = wrap24(top);
          xb[side] = wrap24(bottom);
          xmin[side] = min64(xt[side], xb[side]);
          xmax[side] = max64(xt[side], xb[side]);
        end
        first_row = 1'b0;

        // Rounding of the linear terms
        for (int side = 0; side < 2; side++) begin
          longint linear;
          longint remainder;
          linear = (xmax[side] + 4095) >>> 12;
          if (linear >= 0 && linear <= COLUMNS) begin
            remainder = (height * (8192 * linear - xt[side] - xb[side])) & 127;
            if (remainder == 64) stats.ties++;
            if (remainder == 63) stats.near_ties++;
          end
        end

        least = min64(xmin[0], xmin[1]);
        most = max64(xmax[0], xmax[1]);
        span_first = int'(max64(0, min64(3, least >>> 15)));
        span_last = int'(max64(0, min64(3, most >>> 15)));

        // Spans with second differences and prefix sum
        carry = 0;
        for (int span = span_first; span <= span_last; span++) begin
          longint contribution [8];
          int lowest;
          int passes;
          bit covered;
          longint sum;

          foreach (contribution[k]) contribution[k] = 0;
          lowest = (span > 0) ? -1 : 0;
          passes = 1;
          for (int side = 0; side < 2; side++) begin
            longint sign;
            longint linear;
            int quadratic;
            sign = (side == 0) ? 1 : -1;
            quadratic = 0;
            for (int boundary = 8 * span + lowest; boundary <= 8 * span + 8; boundary++) begin
              longint position;
              longint value;
              longint weight;
              position = longint'(boundary) * 4096;
              if (position > xmin[side] && position < xmax[side]) begin
                if (boundary > 8 * span || span == 0) quadratic++;
                value = sign * edge_area(xt[side], xb[side], height, code[side], boundary);
                weight = (boundary == 0) ? -1 : -2;
                add_column(contribution, span, boundary - 1, value);
                add_column(contribution, span, boundary, weight * value);
                add_column(contribution, span, boundary + 1, value);
              end
            end
            linear = (xmax[side] + 4095) >>> 12;
            if (linear >= 8 * span + lowest && linear <= 8 * span + 8) begin
              longint value;
              longint weight;
              value = sign * edge_area(xt[side], xb[side], height, code[side], linear);
              weight = (linear == 0) ? -1 : -2;
              add_column(contribution, span, int'(linear) - 1, value);
              add_column(contribution, span, int'(linear), (weight + 1) * value + sign * height * 64);
            end else if (span == 0 && linear < 0) begin
              add_column(contribution, span, 0, sign * height * 64);
            end
            if ((quadratic + QUAD_EVALS - 1) / QUAD_EVALS > passes)
              passes = (quadratic + QUAD_EVALS - 1) / QUAD_EVALS;
            if (quadratic > stats.max_columns) stats.max_columns = quadratic;
          end

          sum = carry;
          covered = 1'b0;
          for (int k = 0; k < 8; k++) begin
            longint value;
            sum = wrap16(sum + contribution[k]);
            value = sum;
            if (value < 0) value = 0;
            if (value > FULL) value = FULL;
            coverage[row][8 * span + k] = int'(value);
            if (value != 0) covered = 1'b1;
          end
          carry = sum;
          stats.spans[row][span] = 1'b1;
          stats.visited++;
          stats.passes += passes;
          if (!covered) stats.empty++;
        end
      end
    endfunction

    // MERGE AND GRAY

    static function int merge_value(int old_value, int coverage);
      return (old_value + coverage > FULL) ? FULL : old_value + coverage;
    endfunction

    static function int gray(int value);
      int level;
      level = (15 * value + 2048) >>> 12;
      return level > 15 ? 15 : level;
    endfunction

    // Reverse tone quantizes the uncovered area. At c = 2048 this gives 8, not 15 minus the normal 8.
    static function int reverse_gray(int value);
      int level;
      level = (15 * (FULL - value) + 2048) >>> 12;
      return level > 15 ? 15 : level;
    endfunction

    static function int tone_gray(int value, bit reverse);
      return reverse ? reverse_gray(value) : gray(value);
    endfunction

    static function void merge_record(inout image_t accumulated, input record_t record,
                                      input logic [15:0] origin_x, input logic [15:0] origin_y);
      image_t coverage;
      record_stats_t stats;
      rasterize(record, origin_x, origin_y, coverage, stats);
      foreach (accumulated[i, j]) accumulated[i][j] = merge_value(accumulated[i][j], coverage[i][j]);
    endfunction

    // One 32-bit lane of serializer beat `beat` for a merged bin, in the tile's tone for the band.
    static function logic [31:0] lane_word(input image_t accumulated, input int beat, input bit reverse = 1'b0);
      logic [31:0] word;
      for (int pixel = 0; pixel < 8; pixel++)
        word[4 * pixel +: 4] = 4'(tone_gray(accumulated[beat / 4][8 * (beat % 4) + pixel], reverse));
      return word;
    endfunction

    // EXACT GEOMETRY

    static function void add_crossing(ref real breaks [$], input real intercept, input real slope,
                                      input real position, input real y0, input real y1);
      real y;
      if (slope == 0.0) return;
      y = (position - intercept) / slope;
      if (y > y0 && y < y1) breaks.push_back(y);
    endfunction

    static function real pixel_width(real left, real right, real slope_left, real slope_right,
                                     real top, int column, real y);
      real low;
      real high;
      low = left + slope_left * (y - top);
      high = right + slope_right * (y - top);
      if (low < column) low = column;
      if (high > column + 1) high = column + 1;
      return (high > low) ? high - low : 0.0;
    endfunction

    // Area in pixels between the two straight edges, per pixel, with no fixed-point step.
    static function void exact_area(input record_t record, input logic [15:0] origin_x,
                                    input logic [15:0] origin_y, output area_t area);
      real top;
      real bottom;
      real left;
      real right;
      real slope_left;
      real slope_right;

      top = real'(local16(record.y_top, origin_y)) / 64.0;
      bottom = real'(local16(record.y_bot, origin_y)) / 64.0;
      left = real'(local16(record.x_left, origin_x)) / 64.0;
      right = real'(local16(record.x_right, origin_x)) / 64.0;
      slope_left = real'($signed(record.slope_left)) / 4096.0;
      slope_right = real'($signed(record.slope_right)) / 4096.0;

      foreach (area[row, column]) begin
        real y0;
        real y1;
        real breaks [$];
        real total;
        area[row][column] = 0.0;
        y0 = (top > row) ? top : real'(row);
        y1 = (bottom < row + 1) ? bottom : real'(row + 1);
        if (y1 <= y0) continue;

        // Breakpoints of the piecewise-linear width
        breaks.push_back(y0);
        breaks.push_back(y1);
        add_crossing(breaks, left - slope_left * top, slope_left, real'(column), y0, y1);
        add_crossing(breaks, left - slope_left * top, slope_left, real'(column + 1), y0, y1);
        add_crossing(breaks, right - slope_right * top, slope_right, real'(column), y0, y1);
        add_crossing(breaks, right - slope_right * top, slope_right, real'(column + 1), y0, y1);
        if (slope_left != slope_right) begin
          real meet;
          meet = ((right - slope_right * top) - (left - slope_left * top)) / (slope_left - slope_right);
          if (meet > y0 && meet < y1) breaks.push_back(meet);
        end
        breaks.sort();

        total = 0.0;
        for (int k = 0; k + 1 < breaks.size(); k++) begin
          real low;
          real high;
          low = breaks[k];
          high = breaks[k + 1];
          if (high <= low) continue;
          total += (high - low) * 0.5 *
                   (pixel_width(left, right, slope_left, slope_right, top, column, low) +
                    pixel_width(left, right, slope_left, slope_right, top, column, high));
        end
        area[row][column] = total;
      end
    endfunction

  endclass

endpackage
