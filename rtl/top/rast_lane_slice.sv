// Collector lane: gray port under the tile, registered stages to the join and the lane FIFO beside it.
module rast_lane_slice #(
  parameter int STAGES = 1                 // register stages between the tile and the join, 0 to 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // GRAY PORT OF THE TILE
  input  logic [31:0] gray_data,
  input  logic        gray_valid,
  output logic        gray_ready,

  // JOIN SIDE
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data
);

  // A credit comes back 2 x STAGES + 4 cycles after it is spent, so that many
  // entries keep the lane at one beat per cycle.
  localparam int DEPTH        = 2 * STAGES + 4;
  localparam int POINTER_BITS = (DEPTH > 4) ? 3 : 2;

  logic                    lane_clk;
  logic                    ready;
  logic                    take;
  logic [STAGES:0]         forward_valid;
  logic [STAGES:0][31:0]   forward_data;
  logic [STAGES:0]         credit_return;
  logic [3:0]              credits;
  logic [3:0]              credits_next;
  logic                    write;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [3:0]              count;
  logic [31:0]             storage [DEPTH];

  assign gray_ready = ready;
  assign take       = gray_valid && ready;
  assign write      = forward_valid[STAGES];

  // LANE CLOCK GATE
  rast_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (reset || gray_valid || (|forward_valid) || (|credit_return) || pop),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // FORWARD STAGES
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      forward_valid <= '0;
    end else begin
      forward_valid[0] <= take;
      for (int stage = 1; stage <= STAGES; stage++) begin
        forward_valid[stage] <= forward_valid[stage-1];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    forward_data[0] <= gray_data;
    for (int stage = 1; stage <= STAGES; stage++) begin
      forward_data[stage] <= forward_data[stage-1];
    end
  end

  // CREDIT RETURN STAGES
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return[0] <= pop;
      for (int stage = 1; stage <= STAGES; stage++) begin
        credit_return[stage] <= credit_return[stage-1];
      end
    end
  end

  // CREDITS AND READY
  assign credits_next = credits - {3'd0, take} + {3'd0, credit_return[STAGES]};

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      credits <= 4'(DEPTH);
      ready   <= 1'b0;
    end else begin
      credits <= credits_next;
      ready   <= (credits_next != 4'd0);
    end
  end

  // LANE FIFO
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (write && (write_pointer == entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= forward_data[STAGES];
    end

    assign storage[entry] = word;
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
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
