// Drain of the finished buffer: read, clear, quantize and queue the gray beats.
module rast_drain (
  input  logic         clk,                  // drain group
  input  logic         rst,
  input  logic         rst_pin,              // tile pin, ahead of the registered reset
  input  logic         start,
  input  logic         acc_select,
  input  logic         tone,                 // reverse tone of the band, taken at the start
  input  logic [255:0] mem_rdata,
  output logic         read,
  output logic [6:0]   read_address,
  output logic         clear,
  output logic [6:0]   clear_address,
  output logic         active,
  output logic         finished,             // last clear has landed
  output logic [31:0]  gray_data,
  output logic         gray_valid,
  input  logic         gray_ready
);

  // Output register and four queue entries. Three reads in flight and a full output register still
  // leave room for a read every cycle.
  localparam logic [2:0] CAPACITY = 3'd5;

  // READ SEQUENCER
  logic         running;
  logic [2:0]   outstanding;                 // beats read and not yet taken

  // READ PIPELINE
  logic         stage_valid   [1:3];
  logic [6:0]   stage_address [1:2];
  logic [127:0] read_word;

  // QUANTIZE
  logic         reverse;
  logic [15:0]  level [8];
  logic [19:0]  scaled [8];
  logic [31:0]  beat;

  // OUTPUT QUEUE
  logic [31:0]  queue [4];
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic         queue_empty;
  logic         take;
  logic         output_load;

  assign read = running && outstanding < CAPACITY;

  always_ff @(posedge clk) begin
    if (rst) begin
      reverse <= 1'b0;
    end else if (start) begin
      reverse <= tone;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      read_address <= 7'd0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (read && read_address == 7'd127) begin
        running <= 1'b0;
      end
      if (read) begin
        read_address <= read_address + 7'd1;
      end
    end
  end

  // Macro samples the address at the end of stage 1, read data captured at the end of stage 2
  always_ff @(posedge clk) begin
    stage_address[1] <= read_address;
    stage_address[2] <= stage_address[1];
    read_word        <= acc_select ? mem_rdata[127:0] : mem_rdata[255:128];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
      stage_valid[3] <= 1'b0;
    end else begin
      stage_valid[1] <= read;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
    end
  end

  // The clear reaches the port register as the read data is captured, two cycles after the sample.
  assign clear = stage_valid[2];
  assign clear_address = stage_address[2];

  assign finished = !running && !stage_valid[1] && !stage_valid[2] && !stage_valid[3];
  assign active = running || outstanding != 3'd0;

  // Gray level min(15, floor((15 c + 2048) / 4096)), of 4096 - c in reverse tone
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      level[pixel] = reverse ? 16'd4096 - read_word[16*pixel +: 16] : read_word[16*pixel +: 16];
      scaled[pixel] = {level[pixel], 4'b0000} - {4'b0000, level[pixel]} + 20'd2048;
      beat[4*pixel +: 4] = (scaled[pixel][19:16] != 4'd0) ? 4'd15 : scaled[pixel][15:12];
    end
  end

  // Output register and queue
  // Every beat is written to the queue, also when it passes straight to the output register, so
  // gray_ready reaches only the output register, the read pointer and the outstanding count.
  assign take = gray_valid && gray_ready;
  assign output_load = !gray_valid || take;
  assign queue_empty = queue_write == queue_read;

  always_ff @(posedge clk) begin
    if (output_load) begin
      gray_data <= queue_empty ? beat : queue[queue_read[1:0]];
    end
    if (stage_valid[3]) begin
      queue[queue_write[1:0]] <= beat;
    end
  end

  // The output register also clears from the pin, which also opens the drain gate.
  always_ff @(posedge clk) begin
    if (rst || rst_pin) begin
      gray_valid <= 1'b0;
    end else begin
      gray_valid <= !output_load || !queue_empty || stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'b00, read} - {2'b00, take};
      if (stage_valid[3]) begin
        queue_write <= queue_write + 3'd1;
      end
      if (output_load && (!queue_empty || stage_valid[3])) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  // ASSERTIONS
  queue_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stage_valid[3] |-> queue_write - queue_read != 3'd4);

  no_start_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    start |-> finished);

endmodule
