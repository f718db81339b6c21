// Bin loader: writes records into the loading bank and binds each band's configuration.
module rast_bin_loader (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  abort,               // fabric reset alone
  input  logic                  scan_en,

  // FIFO HEAD
  input  logic                  beat_valid,
  input  logic [132:0]          beat,                // {tlast, tuser, tdest, tdata}
  output logic                  beat_ready,

  // BANK WRITE PORT
  output logic                  bank_write,
  output logic [7:0]            bank_address,
  output logic                  load_bank,

  // PARTS HANDED TO THE BROADCASTER
  output logic [1:0]            bank_full,
  input  logic [1:0]            bank_release,
  output logic [1:0][7:0][8:0]  part_end,            // end address of each bin
  output logic [1:0][7:0]       part_mask,
  output logic [1:0][7:0]       part_tone,           // read with a band's first part only
  output logic [1:0]            part_first,
  output logic [1:0]            part_last,
  output logic [1:0][7:0]       part_origin_valid,
  output logic [1:0][7:0][31:0] part_origin          // {y, x}
);

  localparam logic [3:0] TYPE_ORIGIN = 4'd1;
  localparam logic [3:0] TYPE_MASK   = 4'd2;

  // BEAT FIELDS
  logic         beat_last;
  logic         beat_config;
  logic [2:0]   beat_bin;
  logic [127:0] payload;
  logic [3:0]   config_type;

  assign beat_last   = beat[132];
  assign beat_config = beat[131];
  assign beat_bin    = beat[130:128];
  assign payload     = beat[127:0];
  assign config_type = payload[3:0];

  // STATE
  logic       group_clk;
  logic [7:0] write_address;
  logic [2:0] previous_bin;
  logic       band_bound;            // the band has its configuration
  logic       parts_handed;          // a part of the band has gone to the broadcaster
  logic       closing;               // fabric reset, band to be completed
  logic       capture_pending;       // bound origins are copied on the next cycle
  logic       capture_bank;
  logic [7:0] mask_in_force;
  logic [7:0] band_mask;
  logic       band_mask_from_packet;
  logic [7:0] pending_mask;
  logic       pending_mask_valid;
  logic [7:0] tone_next;             // tone mask for the next band to bind
  logic [7:0] pending_origin_valid;
  logic [7:0][31:0] pending_origin;

  // DECISIONS
  logic       active;
  logic       bank_free;
  logic       out_of_order;
  logic       apply_config;
  logic       end_flush;
  logic       split;
  logic       write_record;
  logic       close_part;
  logic       bind_set;
  logic       handoff;
  logic       handoff_last;
  logic       drop;
  logic       packet_mask;
  logic [7:0] packet_origin;
  logic [7:0] bind_mask;
  logic [7:0] mask_now;
  logic [7:0] bind_tone;
  logic [1:0] handoff_bank;

  assign active       = beat_valid && !closing && !abort;
  assign bank_free    = !bank_full[load_bank];
  assign out_of_order = (write_address != 8'd0) && (beat_bin < previous_bin);

  // A packet with fab_tlast ends its band on the same cycle, so it waits for
  // a free bank. A packet right after a bind waits for the origin copy.
  assign apply_config = active && beat_config && !capture_pending && (!beat_last || bank_free);
  assign end_flush    = apply_config && beat_last;
  assign split        = active && !beat_config && out_of_order && bank_free;
  assign write_record = active && !beat_config && !out_of_order && bank_free;
  assign close_part   = closing && bank_free;

  assign beat_ready   = apply_config || write_record;
  assign bind_set     = (write_record || end_flush) && !band_bound;
  assign handoff_last = end_flush || close_part || (write_record && beat_last);
  assign handoff      = handoff_last || split || (write_record && (write_address == 8'd255));
  assign drop         = abort && band_bound && !parts_handed;

  assign packet_mask   = apply_config && (config_type == TYPE_MASK);
  assign packet_origin = (apply_config && (config_type == TYPE_ORIGIN)) ? (8'd1 << beat_bin) : 8'd0;

  always_comb begin
    if (packet_mask) begin
      bind_mask = payload[15:8];
    end else if (pending_mask_valid) begin
      bind_mask = pending_mask;
    end else begin
      bind_mask = mask_in_force;
    end
  end

  assign mask_now = bind_set ? bind_mask : band_mask;
  assign bind_tone = packet_mask ? payload[23:16] : tone_next;
  assign handoff_bank = handoff ? (load_bank ? 2'b10 : 2'b01) : 2'b00;

  assign bank_write   = write_record;
  assign bank_address = write_address;

  // GROUP CLOCK GATE
  rast_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (reset || abort || closing || capture_pending || beat_valid || (|bank_release)),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // BANK OWNERSHIP
  always_ff @(posedge group_clk) begin
    if (reset) begin
      bank_full <= 2'b00;
      load_bank <= 1'b0;
    end else begin
      bank_full <= (bank_full & ~bank_release) | handoff_bank;
      if (handoff) begin
        load_bank <= !load_bank;
      end
    end
  end

  // PART ADDRESS AND BIN ENDS
  always_ff @(posedge group_clk) begin
    if (reset) begin
      write_address <= 8'd0;
    end else if (handoff || drop) begin
      write_address <= 8'd0;
    end else if (write_record) begin
      write_address <= write_address + 8'd1;
    end
  end

  always_ff @(posedge group_clk) begin
    if (write_record) begin
      previous_bin <= beat_bin;
    end
  end

  // Records of a part are in bin order, so bin k ends where bin k+1 starts.
  always_ff @(posedge group_clk) begin
    for (int bin = 0; bin < 8; bin++) begin
      if (write_record && (bin >= beat_bin)) begin
        part_end[load_bank][bin] <= {1'b0, write_address} + 9'd1;
      end else if ((write_record || handoff) && (write_address == 8'd0)) begin
        part_end[load_bank][bin] <= 9'd0;
      end
    end
  end

  // PART DESCRIPTOR
  always_ff @(posedge group_clk) begin
    if (reset) begin
      part_first <= 2'b00;
      part_last  <= 2'b00;
    end else if (handoff) begin
      part_first[load_bank] <= !parts_handed;
      part_last[load_bank]  <= handoff_last;
    end
  end

  always_ff @(posedge group_clk) begin
    if (handoff) begin
      part_mask[load_bank] <= mask_now;
    end
  end

  // BAND STATE
  always_ff @(posedge group_clk) begin
    if (reset) begin
      band_bound      <= 1'b0;
      parts_handed    <= 1'b0;
      closing         <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      if (bind_set) begin
        band_bound <= 1'b1;
      end
      if (handoff) begin
        parts_handed <= !handoff_last;
      end
      if (handoff_last || drop) begin
        band_bound <= 1'b0;
      end

      if (abort && band_bound && parts_handed) begin
        closing <= 1'b1;
      end
      if (close_part) begin
        closing <= 1'b0;
      end

      capture_pending <= bind_set;
    end
  end

  always_ff @(posedge group_clk) begin
    if (bind_set) begin
      capture_bank <= load_bank;
    end
  end

  // MASK
  always_ff @(posedge group_clk) begin
    if (reset) begin
      mask_in_force         <= 8'hFF;
      band_mask             <= 8'hFF;
      band_mask_from_packet <= 1'b0;
      pending_mask_valid    <= 1'b0;
    end else begin
      if (packet_mask) begin
        pending_mask_valid <= 1'b1;
      end
      if (bind_set) begin
        band_mask             <= bind_mask;
        band_mask_from_packet <= packet_mask || pending_mask_valid;
        pending_mask_valid    <= 1'b0;
      end
      if (handoff && !parts_handed) begin
        mask_in_force <= mask_now;
      end
      // A dropped band gives its packets back to the pending set.
      if (drop && band_mask_from_packet) begin
        pending_mask_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (packet_mask) begin
      pending_mask <= payload[15:8];
    end
  end

  // TONE
  // The tone mask binds by the enable mask's rule with one register. A band
  // copies it into its bank at the bind, so a packet can replace it at once,
  // and a dropped band leaves it as the next band's.
  always_ff @(posedge group_clk) begin
    if (reset) begin
      tone_next <= 8'h00;
    end else if (packet_mask) begin
      tone_next <= payload[23:16];
    end
  end

  always_ff @(posedge group_clk) begin
    if (reset) begin
      part_tone <= '0;
    end else if (bind_set) begin
      part_tone[load_bank] <= bind_tone;
    end
  end

  // ORIGINS
  always_ff @(posedge group_clk) begin
    if (reset) begin
      pending_origin_valid <= 8'd0;
      part_origin_valid    <= '0;
    end else begin
      pending_origin_valid <= pending_origin_valid | packet_origin;
      if (bind_set) begin
        pending_origin_valid         <= 8'd0;
        part_origin_valid[load_bank] <= pending_origin_valid | packet_origin;
      end
      if (drop) begin
        pending_origin_valid <= pending_origin_valid | part_origin_valid[load_bank];
      end
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_pending_origin
    logic        origin_clk;
    logic [31:0] origin;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || packet_origin[tile]),
      .test_enable (scan_en),
      .gated_clk   (origin_clk)
    );

    always_ff @(posedge origin_clk) begin
      origin <= payload[47:16];
    end

    assign pending_origin[tile] = origin;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_part_origin
    logic            origin_clk;
    logic [7:0][31:0] origin;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (capture_pending && (capture_bank == bank))),
      .test_enable (scan_en),
      .gated_clk   (origin_clk)
    );

    always_ff @(posedge origin_clk) begin
      origin <= pending_origin;
    end

    assign part_origin[bank] = origin;
  end

endmodule
