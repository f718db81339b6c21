// Hardened rasterizer tile: chain port, record FIFO, front datapath, merge, drain and control.
module rast_tile #(
  parameter int QUAD_EVALS = 2
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [135:0] chain_in_data,
  input  logic         chain_in_valid,
  output logic         chain_in_ready,
  output logic [135:0] chain_out_data,
  output logic         chain_out_valid,
  input  logic         chain_out_ready,
  output logic [3:0]   mem_ren,
  output logic [27:0]  mem_raddr,
  output logic [3:0]   mem_wen,
  output logic [27:0]  mem_waddr,
  output logic [15:0]  mem_wmask,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata,
  output logic [31:0]  gray_data,
  output logic         gray_valid,
  input  logic         gray_ready,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out
);

  // RESETS
  logic         rst_chain;
  logic         rst_control;
  logic         rst_front;
  logic         rst_merge;
  logic         rst_drain;
  logic         rst_ports;

  // CLOCKS
  logic         clk_front;
  logic         clk_drain;
  logic         front_clock_enable;
  logic         drain_clock_enable;

  // CHAIN AND RECORD FIFO
  logic         tap_push;
  logic [129:0] tap_data;
  logic         fifo_room;
  logic         flit_valid;
  logic [129:0] flit_data;
  logic         flit_pop;

  // FRONT
  logic         enable_write;
  logic         enable_value;
  logic         enable_tone;
  logic         band_end;
  logic         swap_request;
  logic         front_idle;
  logic         span_valid;
  logic [6:0]   span_addr;
  logic [127:0] span_cov;
  logic [7:0]   span_mask;
  logic         span_buffer;

  // CONTROL
  logic         enabled;
  logic         drain_tone;
  logic         swap_grant;
  logic         acc_select;
  logic         drain_start;
  logic         drain_waiting;
  logic         sweep_active;
  logic [6:0]   sweep_address;
  logic         chain_open;

  // MERGE AND DRAIN
  logic         merge_busy;
  logic         drain_read;
  logic [6:0]   drain_read_address;
  logic         drain_clear;
  logic [6:0]   drain_clear_address;
  logic         drain_active;
  logic         drain_finished;

  rast_reset_tree u_reset_tree (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .rst_chain   (rst_chain),
    .rst_control (rst_control),
    .rst_front   (rst_front),
    .rst_merge   (rst_merge),
    .rst_drain   (rst_drain),
    .rst_ports   (rst_ports)
  );

  rast_clock_gate u_gate_front (
    .clk         (clk_core),
    .enable      (front_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_front)
  );

  rast_clock_gate u_gate_drain (
    .clk         (clk_core),
    .enable      (drain_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_drain)
  );

  assign chain_open = !sweep_active;

  rast_chain_port u_chain_port (
    .clk             (clk_core),
    .rst             (rst_chain),
    .rst_pin         (rst_ports),
    .open            (chain_open),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_ready  (chain_in_ready),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_ready (chain_out_ready),
    .tap_push        (tap_push),
    .tap_data        (tap_data),
    .tap_room        (fifo_room)
  );

  rast_record_fifo u_record_fifo (
    .clk        (clk_core),
    .rst        (rst_chain),
    .push       (tap_push),
    .push_data  (tap_data),
    .room       (fifo_room),
    .head_valid (flit_valid),
    .head_data  (flit_data),
    .pop        (flit_pop)
  );

  rast_front #(
    .QUAD_EVALS (QUAD_EVALS)
  ) u_front (
    .clk          (clk_front),
    .rst          (rst_front),
    .flit_valid   (flit_valid),
    .flit_data    (flit_data),
    .flit_pop     (flit_pop),
    .enable_write (enable_write),
    .enable_value (enable_value),
    .enable_tone  (enable_tone),
    .band_end     (band_end),
    .enabled      (enabled),
    .acc_select   (acc_select),
    .swap_request (swap_request),
    .swap_grant   (swap_grant),
    .pipe_empty   (),
    .idle         (front_idle),
    .span_valid   (span_valid),
    .span_addr    (span_addr),
    .span_cov     (span_cov),
    .span_mask    (span_mask),
    .span_buffer  (span_buffer)
  );

  rast_merge u_merge (
    .clk                 (clk_core),
    .clk_gated           (clk_front),
    .rst                 (rst_merge),
    .acc_select          (acc_select),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .span_valid          (span_valid),
    .span_addr           (span_addr),
    .span_cov            (span_cov),
    .span_mask           (span_mask),
    .span_buffer         (span_buffer),
    .drain_read          (drain_read),
    .drain_read_address  (drain_read_address),
    .drain_clear         (drain_clear),
    .drain_clear_address (drain_clear_address),
    .busy                (merge_busy),
    .mem_ren             (mem_ren),
    .mem_raddr           (mem_raddr),
    .mem_wen             (mem_wen),
    .mem_waddr           (mem_waddr),
    .mem_wmask           (mem_wmask),
    .mem_wdata           (mem_wdata),
    .mem_rdata           (mem_rdata)
  );

  rast_drain u_drain (
    .clk           (clk_drain),
    .rst           (rst_drain),
    .rst_pin       (rst_ports),
    .start         (drain_start),
    .acc_select    (acc_select),
    .tone          (drain_tone),
    .mem_rdata     (mem_rdata),
    .read          (drain_read),
    .read_address  (drain_read_address),
    .clear         (drain_clear),
    .clear_address (drain_clear_address),
    .active        (drain_active),
    .finished      (drain_finished),
    .gray_data     (gray_data),
    .gray_valid    (gray_valid),
    .gray_ready    (gray_ready)
  );

  rast_tile_ctrl u_ctrl (
    .clk                 (clk_core),
    .rst                 (rst_control),
    .rst_front           (rst_front),
    .rst_merge           (rst_merge),
    .rst_drain           (rst_drain),
    .rst_pin             (rst_ports),
    .enable_write        (enable_write),
    .enable_value        (enable_value),
    .enable_tone         (enable_tone),
    .enabled             (enabled),
    .band_end            (band_end),
    .swap_request        (swap_request),
    .front_idle          (front_idle),
    .fifo_valid          (flit_valid),
    .merge_busy          (merge_busy),
    .drain_active        (drain_active),
    .drain_finished      (drain_finished),
    .swap_grant          (swap_grant),
    .acc_select          (acc_select),
    .drain_start         (drain_start),
    .drain_waiting       (drain_waiting),
    .drain_tone          (drain_tone),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .front_clock_enable  (front_clock_enable),
    .drain_clock_enable  (drain_clock_enable)
  );

  // SCAN
  // The layout stitches seven chains of at most 800 flops between these pins after placement.
  assign scan_out = '0;

  // ASSERTIONS
  // A span of the finished buffer reaches the merge at least three cycles before the drain starts,
  // so its write lands before the drain's first read. The wait for the start is one unbroken run.
  // The sampled cycles must all be out of reset, since $past reaches back across a short reset.
  finished_buffer_before_drain: assert property (@(posedge clk_core) disable iff (rst_control !== 1'b0)
    $past(rst_control, 1) === 1'b0 && $past(rst_control, 2) === 1'b0 && $past(rst_control, 3) === 1'b0
    && $past(span_valid && span_buffer != acc_select, 3) |-> drain_waiting);

endmodule
