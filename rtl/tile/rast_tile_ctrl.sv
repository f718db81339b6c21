// Tile control: reset sweep, enable, buffer swap, drain start and clock gate enables.
module rast_tile_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_front,
  input  logic       rst_merge,
  input  logic       rst_drain,
  input  logic       rst_pin,               // tile pin, ahead of the registered reset
  input  logic       enable_write,
  input  logic       enable_value,
  input  logic       enable_tone,
  output logic       enabled,
  input  logic       band_end,
  input  logic       swap_request,
  input  logic       front_idle,
  input  logic       fifo_valid,
  input  logic       merge_busy,
  input  logic       drain_active,
  input  logic       drain_finished,
  output logic       swap_grant,
  output logic       acc_select,
  output logic       drain_start,
  output logic       drain_waiting,         // swapped, drain not started
  output logic       drain_tone,            // tone of the band whose drain starts
  output logic       sweep_active,
  output logic [6:0] sweep_address,
  output logic       front_clock_enable,
  output logic       drain_clock_enable
);

  // The swap request rises as the stepper issues the band's last pass, whose write reaches the port
  // register 10 cycles later. The drain's first read reaches its port register 2 cycles after the
  // start, so a start at least 11 cycles after the request keeps that read 3 edges behind the last
  // write. A swap that waited for the previous drain has mostly served that delay.
  localparam logic [3:0] START_DELAY = 4'd11;

  logic [3:0] start_count;                   // cycles left to the earliest drain start
  logic       drain_due;

  // RESET SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active  <= 1'b1;
      sweep_address <= 7'd0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 1'b1;
    end else if (enable_write) begin
      enabled <= enable_value;
    end
  end

  // TONE
  // The next band's enable flit can arrive while the finished band waits for
  // its swap, and the band after that can end between the swap and the drain
  // start. The tone is therefore held at the band's end-of-band flit and
  // passed on at its swap. A drain that starts on the swap's own edge takes
  // the held copy.
  logic tone;
  logic tone_held;
  logic band_tone;

  always_ff @(posedge clk) begin
    if (rst) begin
      tone      <= 1'b0;
      tone_held <= 1'b0;
      band_tone <= 1'b0;
    end else begin
      if (enable_write) begin
        tone <= enable_tone;
      end
      if (band_end) begin
        tone_held <= tone;
      end
      if (swap_grant) begin
        band_tone <= tone_held;
      end
    end
  end

  assign drain_tone = swap_grant ? tone_held : band_tone;

  // BUFFER SWAP
  assign swap_grant = swap_request && drain_finished && !drain_waiting && !sweep_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_select <= 1'b0;
    end else if (swap_grant) begin
      acc_select <= !acc_select;
    end
  end

  // DRAIN START
  assign drain_due = swap_grant || drain_waiting;
  assign drain_start = drain_due && start_count == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= START_DELAY;
    end else if (!swap_request && !drain_due) begin
      start_count <= START_DELAY;
    end else if (start_count != 4'd0) begin
      start_count <= start_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_waiting <= 1'b0;
    end else begin
      drain_waiting <= drain_due && !drain_start;
    end
  end

  // CLOCK GATE ENABLES
  assign front_clock_enable = rst_front || rst_merge || enabled || fifo_valid || !front_idle || merge_busy || drain_waiting;
  // The gray port's valid register clears from the pin, so the pin also opens the drain gate. A
  // power-up beat in that register with the drain idle would otherwise leave during the reset.
  assign drain_clock_enable = rst_drain || rst_pin || drain_start || drain_active;

endmodule
