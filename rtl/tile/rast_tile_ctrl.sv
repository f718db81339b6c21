// Tile control: reset sweep, enable, buffer swap and clock gate enables.
module rast_tile_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_front,
  input  logic       rst_merge,
  input  logic       rst_drain,
  input  logic       enable_write,
  input  logic       enable_value,
  output logic       enabled,
  input  logic       swap_request,
  input  logic       pipe_empty,
  input  logic       front_idle,
  input  logic       fifo_valid,
  input  logic       merge_busy,
  input  logic       merge_write_pending,
  input  logic       drain_active,
  input  logic       drain_finished,
  output logic       swap_grant,
  output logic       acc_select,
  output logic       sweep_active,
  output logic [6:0] sweep_address,
  output logic       front_clock_enable,
  output logic       drain_clock_enable
);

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

  // BUFFER SWAP
  assign swap_grant = swap_request && pipe_empty && !merge_write_pending && drain_finished && !sweep_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_select <= 1'b0;
    end else if (swap_grant) begin
      acc_select <= !acc_select;
    end
  end

  // CLOCK GATE ENABLES
  assign front_clock_enable = rst_front || rst_merge || enabled || fifo_valid || !front_idle || merge_busy;
  assign drain_clock_enable = rst_drain || swap_grant || drain_active;

endmodule
