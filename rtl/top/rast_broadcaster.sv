// Broadcaster: deals the records of each part round robin over the bins and sends the chain flits.
module rast_broadcaster (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // PARTS FROM THE LOADER
  input  logic [1:0]            bank_full,
  output logic [1:0]            bank_release,
  input  logic [1:0][7:0][8:0]  part_end,
  input  logic [1:0][7:0]       part_mask,
  input  logic [1:0][7:0]       part_tone,
  input  logic [1:0]            part_first,
  input  logic [1:0]            part_last,
  input  logic [1:0][7:0]       part_origin_valid,
  input  logic [1:0][7:0][31:0] part_origin,

  // BANK READ PORT
  output logic                  read_enable,
  output logic                  read_bank,
  output logic [7:0]            read_address,
  input  logic [127:0]          read_data0,
  input  logic [127:0]          read_data1,

  // MASK FIFO OF THE COLLECTOR
  output logic                  mask_push,
  output logic [7:0]            mask_value,
  input  logic                  mask_credit,

  // CHAIN TO TILE 0
  output logic                  chain_valid,
  output logic [135:0]          chain_data,
  input  logic                  chain_ready
);

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_START  = 3'd1;
  localparam logic [2:0] PHASE_ENABLE = 3'd2;
  localparam logic [2:0] PHASE_ORIGIN = 3'd3;
  localparam logic [2:0] PHASE_RECORD = 3'd4;
  localparam logic [2:0] PHASE_PUSH   = 3'd5;
  localparam logic [2:0] PHASE_END    = 3'd6;

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_END    = 2'd1;
  localparam logic [1:0] KIND_ORIGIN = 2'd2;
  localparam logic [1:0] KIND_ENABLE = 2'd3;

  localparam int MASK_CREDITS = 4;

  logic             group_clk;
  logic [2:0]       phase;
  logic             bank;
  logic [7:0][8:0]  pointer;
  logic [2:0]       last_bin;
  logic [2:0]       enable_index;
  logic [7:0]       origins_left;
  logic [7:0]       mask_sent;
  logic [7:0]       tone_sent;
  logic [2:0]       credits;

  // ISSUE STAGE REGISTER
  // The bank registers the address at the macro, so read data arrives two
  // cycles after the issue, while the flit waits in the send stage.
  logic             issue_valid;
  logic             issue_record;
  logic             issue_bank;
  logic [1:0]       issue_kind;
  logic [2:0]       issue_hop;
  logic             issue_broadcast;
  logic [31:0]      issue_payload;
  logic             issue_tone;          // payload bit 1 of an enable flit

  // SEND STAGE REGISTER
  logic             send_valid;
  logic             send_record;
  logic             send_bank;
  logic [1:0]       send_kind;
  logic [2:0]       send_hop;
  logic             send_broadcast;
  logic [31:0]      send_payload;

  // CURRENT PART
  logic [7:0][8:0]  start_address;
  logic [7:0][8:0]  end_address;         // copied when the part starts
  logic [7:0]       mask;
  logic [7:0]       tone;
  logic             part_ready;

  assign mask       = part_mask[bank];
  assign tone       = part_tone[bank];
  assign part_ready = bank_full[bank];

  always_comb begin
    for (int bin = 0; bin < 8; bin++) begin
      start_address[bin] = (bin == 0) ? 9'd0 : part_end[bank][bin-1];
    end
  end

  // OUTPUT BUFFER
  logic [3:0]       held;
  logic             issue_room;
  logic [133:0]     flit;
  logic [127:0]     flit_payload;

  // Four entries cover the two stages in flight, so the chain takes a flit every cycle.
  assign issue_room   = !held[3] && !(held[2] && (issue_valid || send_valid)) && !(held[1] && issue_valid && send_valid);
  assign flit_payload = send_record ? (send_bank ? read_data1 : read_data0) : {96'd0, send_payload};
  assign flit         = {send_broadcast, send_hop, send_kind, flit_payload};

  // Flit bits 135:134 are always zero and bypass the buffer.
  assign chain_data[135:134] = 2'b00;

  rast_out_buffer #(.WIDTH(134), .SKID(3)) u_out_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (send_valid),
    .push_data (flit),
    .held      (held),
    .out_valid (chain_valid),
    .out_data  (chain_data[133:0]),
    .out_ready (chain_ready)
  );

  // ROUND ROBIN OVER THE BINS
  // A bin's request is a register, set at the start of the part for an enabled
  // bin with records and cleared when its last record is read, so that the
  // pick starts from a flop and the bank address register is reached in time.
  logic [7:0] request;
  logic [7:0] last_record;
  logic [7:0] above_last;
  logic [7:0] request_above;
  logic [7:0] candidates;
  logic [7:0] pick;
  logic [2:0] pick_bin;
  logic [8:0] pick_pointer;

  always_comb begin
    for (int bin = 0; bin < 8; bin++) begin
      last_record[bin] = (pointer[bin] + 9'd1 == end_address[bin]);
      above_last[bin]  = (bin > last_bin);
    end
  end

  assign request_above = request & above_last;
  assign candidates    = (request_above != 8'd0) ? request_above : request;
  assign pick          = candidates & (~candidates + 8'd1);

  always_comb begin
    pick_bin     = 3'd0;
    pick_pointer = 9'd0;
    for (int bin = 0; bin < 8; bin++) begin
      if (pick[bin]) begin
        pick_bin     = bin[2:0];
        pick_pointer = pointer[bin];
      end
    end
  end

  // ORIGIN SELECTION
  logic [7:0]  origin_pick;
  logic [2:0]  origin_bin;
  logic [31:0] origin_value;

  assign origin_pick = origins_left & (~origins_left + 8'd1);

  always_comb begin
    origin_bin   = 3'd0;
    origin_value = 32'd0;
    for (int bin = 0; bin < 8; bin++) begin
      if (origin_pick[bin]) begin
        origin_bin   = bin[2:0];
        origin_value = part_origin[bank][bin];
      end
    end
  end

  // PHASE DECISIONS
  logic issue_enable;
  logic issue_origin;
  logic issue_read;
  logic issue_end;
  logic part_done;
  logic load_part;
  logic push_now;
  logic [2:0] after_config;

  // The part's registers load on every idle cycle, the last of which starts
  // the part, so that the wide loads do not wait for the bank's full flag.
  assign load_part    = (phase == PHASE_IDLE);
  assign push_now     = (phase == PHASE_PUSH) && (credits != 3'd0);
  assign issue_enable = (phase == PHASE_ENABLE) && issue_room;
  assign issue_origin = (phase == PHASE_ORIGIN) && issue_room;
  assign issue_read   = (phase == PHASE_RECORD) && (request != 8'd0) && issue_room;
  assign issue_end    = (phase == PHASE_END) && issue_room;
  assign part_done    = issue_end || ((phase == PHASE_RECORD) && (request == 8'd0) && !part_last[bank]);

  assign read_enable  = issue_read;
  assign read_bank    = bank;
  assign read_address = pick_pointer[7:0];

  // GROUP CLOCK GATE
  rast_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (reset || part_ready || issue_valid || send_valid || mask_credit || mask_push || (|bank_release)),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // PHASE
  always_comb begin
    if (origins_left != 8'd0) begin
      after_config = PHASE_ORIGIN;
    end else begin
      after_config = PHASE_RECORD;
    end
  end

  always_ff @(posedge group_clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      bank  <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (part_ready) begin
            phase <= part_first[bank] ? PHASE_START : PHASE_RECORD;
          end
        end
        PHASE_START: begin
          phase <= (mask != mask_sent || tone != tone_sent) ? PHASE_ENABLE : after_config;
        end
        PHASE_ENABLE: begin
          if (issue_enable && (enable_index == 3'd7)) begin
            phase <= after_config;
          end
        end
        PHASE_ORIGIN: begin
          if (issue_origin && ((origins_left & ~origin_pick) == 8'd0)) begin
            phase <= PHASE_RECORD;
          end
        end
        // The band's mask goes to the collector with its last part, once its fab_tlast has been
        // taken, because the lanes of disabled tiles give their zero beats as soon as it arrives.
        PHASE_RECORD: begin
          if (request == 8'd0) begin
            phase <= part_last[bank] ? PHASE_PUSH : PHASE_IDLE;
          end
        end
        PHASE_PUSH: begin
          if (push_now) begin
            phase <= PHASE_END;
          end
        end
        PHASE_END: begin
          if (issue_end) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
      if (part_done) begin
        bank <= !bank;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (reset) begin
      bank_release <= 2'b00;
    end else if (part_done) begin
      bank_release <= bank ? 2'b10 : 2'b01;
    end else begin
      bank_release <= 2'b00;
    end
  end

  // BIN POINTERS
  always_ff @(posedge group_clk) begin
    for (int bin = 0; bin < 8; bin++) begin
      if (load_part) begin
        pointer[bin] <= start_address[bin];
      end else if (issue_read && pick[bin]) begin
        pointer[bin] <= pointer[bin] + 9'd1;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (load_part) begin
      end_address <= part_end[bank];
    end
  end

  always_ff @(posedge group_clk) begin
    if (reset) begin
      request <= 8'd0;
    end else if (load_part) begin
      for (int bin = 0; bin < 8; bin++) begin
        request[bin] <= mask[bin] && (start_address[bin] != part_end[bank][bin]);
      end
    end else if (issue_read) begin
      request <= request & ~(pick & last_record);
    end
  end

  // The search starts at bin 0 in every part.
  always_ff @(posedge group_clk) begin
    if (load_part) begin
      last_bin <= 3'd7;
    end else if (issue_read) begin
      last_bin <= pick_bin;
    end
  end

  // CONFIGURATION FLITS
  always_ff @(posedge group_clk) begin
    if (reset) begin
      enable_index <= 3'd0;
      origins_left <= 8'd0;
      mask_sent    <= 8'hFF;
      tone_sent    <= 8'h00;
    end else begin
      if (load_part) begin
        enable_index <= 3'd0;
        origins_left <= part_first[bank] ? part_origin_valid[bank] : 8'd0;
      end
      if (issue_enable) begin
        enable_index <= enable_index + 3'd1;
      end
      if (issue_enable && (enable_index == 3'd7)) begin
        mask_sent <= mask;
        tone_sent <= tone;
      end
      if (issue_origin) begin
        origins_left <= origins_left & ~origin_pick;
      end
    end
  end

  // MASK FIFO CREDITS
  always_ff @(posedge group_clk) begin
    if (reset) begin
      credits <= 3'(MASK_CREDITS);
    end else if (push_now && !mask_credit) begin
      credits <= credits - 3'd1;
    end else if (mask_credit && !push_now) begin
      credits <= credits + 3'd1;
    end
  end

  always_ff @(posedge group_clk) begin
    if (reset) begin
      mask_push <= 1'b0;
    end else begin
      mask_push <= push_now;
    end
  end

  always_ff @(posedge group_clk) begin
    if (push_now) begin
      mask_value <= mask;
    end
  end

  // ISSUE STAGE
  always_ff @(posedge group_clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_enable || issue_origin || issue_read || issue_end;
    end
  end

  always_ff @(posedge group_clk) begin
    issue_record    <= issue_read;
    issue_bank      <= bank;
    issue_broadcast <= issue_end;
    if (issue_enable) begin
      issue_kind    <= KIND_ENABLE;
      issue_hop     <= enable_index;
      issue_payload <= {31'd0, mask[enable_index]};
    end else if (issue_origin) begin
      issue_kind    <= KIND_ORIGIN;
      issue_hop     <= origin_bin;
      issue_payload <= origin_value;
    end else if (issue_end) begin
      issue_kind    <= KIND_END;
      issue_hop     <= 3'd0;
      issue_payload <= 32'd0;
    end else begin
      issue_kind    <= KIND_RECORD;
      issue_hop     <= pick_bin;
      issue_payload <= 32'd0;
    end
  end

  always_ff @(posedge group_clk) begin
    issue_tone <= issue_enable && tone[enable_index];
  end

  // SEND STAGE
  always_ff @(posedge group_clk) begin
    if (reset) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= issue_valid;
    end
  end

  always_ff @(posedge group_clk) begin
    send_record    <= issue_record;
    send_bank      <= issue_bank;
    send_kind      <= issue_kind;
    send_hop       <= issue_hop;
    send_broadcast <= issue_broadcast;
    send_payload   <= {issue_payload[31:2], issue_payload[1] || issue_tone, issue_payload[0]};
  end

endmodule
