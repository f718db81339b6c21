// Reset pin synchronizers and the reset handshake of the fabric FIFO.
module rast_reset_ctrl (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,

  // CORE DOMAIN
  output logic core_reset,          // core pin, delayed
  output logic fifo_read_reset,     // read side of the FIFO
  input  logic tile_reset,          // reset leaf of tile 0
  input  logic tile_ready,          // chain_in_ready of tile 0

  // FABRIC DOMAIN
  output logic fab_reset,           // fabric pin
  output logic fab_core_reset,      // core pin seen in the fabric domain
  output logic fifo_write_close,    // next value of fifo_write_reset
  output logic fifo_write_reset,    // write side of the FIFO, port closed
  output logic fifo_write_clear     // write pointer cleared, read side in reset
);

  localparam int DELAY = 4;

  // PIN SYNCHRONIZERS, CORE DOMAIN
  logic core_pin_core_n;
  logic fab_pin_core_n;

  rast_sync #(.WIDTH(2)) u_sync_pins_core (
    .clk      (clk_core),
    .clear    (1'b0),
    .data_in  ({rst_core_n, rst_fab_n}),
    .data_out ({core_pin_core_n, fab_pin_core_n})
  );

  // PIN SYNCHRONIZERS, FABRIC DOMAIN
  logic core_pin_fab_n;
  logic fab_pin_fab_n;

  rast_sync #(.WIDTH(2)) u_sync_pins_fab (
    .clk      (clk_fab),
    .clear    (1'b0),
    .data_in  ({rst_core_n, rst_fab_n}),
    .data_out ({core_pin_fab_n, fab_pin_fab_n})
  );

  // HANDSHAKE SYNCHRONIZERS
  logic request;          // core: read side held in reset
  logic fab_need;         // fabric: in reset, asks for an episode
  logic fab_ack;          // fabric: pointers cleared, pins released
  logic request_fab;
  logic need_core;
  logic ack_core;

  rast_sync #(.WIDTH(1)) u_sync_request (
    .clk      (clk_fab),
    .clear    (1'b0),
    .data_in  (request),
    .data_out (request_fab)
  );

  rast_sync #(.WIDTH(2)) u_sync_fab_state (
    .clk      (clk_core),
    .clear    (1'b0),
    .data_in  ({fab_need, fab_ack}),
    .data_out ({need_core, ack_core})
  );

  // TILE SWEEP
  // After a core reset the core side stays in reset until tile 0 has swept its
  // buffers and raised chain_in_ready, so that the port opens last. All tiles
  // leave reset on the same edge and sweep for the same time.
  logic tile_ready_seen;
  logic sweeping;

  always_ff @(posedge clk_core) begin
    tile_ready_seen <= tile_ready;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || tile_reset) begin
      sweeping <= 1'b1;
    end else if (tile_ready_seen) begin
      sweeping <= 1'b0;
    end
  end

  // CORE SIDE
  // The assertion waits four cycles after the synchronizer, so that fab_tready
  // is already low when the read side and the core logic enter reset.
  logic [DELAY-1:0] core_delay;
  logic [DELAY-1:0] any_delay;
  logic             pins_core;
  logic             pins_pending;
  logic             trigger;
  logic             done;          // released, waiting for the acknowledge to fall

  assign pins_core = !core_pin_core_n || !fab_pin_core_n;

  always_ff @(posedge clk_core) begin
    core_delay <= {core_delay[DELAY-2:0], !core_pin_core_n};
    any_delay  <= {any_delay[DELAY-2:0], pins_core};
  end

  assign core_reset   = core_delay[DELAY-1];
  assign trigger      = any_delay[DELAY-1];
  assign pins_pending = pins_core || (|any_delay);

  always_ff @(posedge clk_core) begin
    if (trigger) begin
      request <= 1'b1;
      done    <= 1'b0;
    end else if (request) begin
      if (!pins_pending && ack_core && !sweeping) begin
        request <= 1'b0;
        done    <= 1'b1;
      end
    end else if (done) begin
      if (!ack_core) begin
        done <= 1'b0;
      end
    end else if (need_core) begin
      request <= 1'b1;
    end
  end

  assign fifo_read_reset = request;

  // FABRIC SIDE
  localparam int STRETCH = 3;

  logic               pins_fab;
  logic [STRETCH-1:0] released;

  assign pins_fab = !core_pin_fab_n || !fab_pin_fab_n;

  always_ff @(posedge clk_fab) begin
    if (pins_fab) begin
      released <= '0;
    end else begin
      released <= {released[STRETCH-2:0], 1'b1};
    end
  end

  // States: need (reset), ack (waiting for the core side), neither (open).
  // The write pointer clears on the edge that raises the acknowledge, once the read side is seen in
  // reset. A pointer cleared earlier would look like new words to a read side that still runs.
  assign fifo_write_clear = fab_need && !pins_fab && released[STRETCH-1] && request_fab;

  always_ff @(posedge clk_fab) begin
    if (pins_fab) begin
      fab_need <= 1'b1;
      fab_ack  <= 1'b0;
    end else if (fab_need) begin
      if (fifo_write_clear) begin
        fab_need <= 1'b0;
        fab_ack  <= 1'b1;
      end
    end else if (fab_ack) begin
      if (!request_fab) begin
        fab_ack <= 1'b0;
      end
    end else if (request_fab) begin
      fab_need <= 1'b1;
    end
  end

  // fab_tready is loaded from the same term, so the port closes on the edge
  // on which the write side enters reset.
  assign fifo_write_close = pins_fab || fab_need || fab_ack || request_fab;

  always_ff @(posedge clk_fab) begin
    fifo_write_reset <= fifo_write_close;
    fab_reset        <= !fab_pin_fab_n;
    fab_core_reset   <= !core_pin_fab_n;
  end

endmodule
