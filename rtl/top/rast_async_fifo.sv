// Eight-entry asynchronous FIFO with Gray-coded pointers from the fabric clock to the core clock.
module rast_async_fifo #(
  parameter int WIDTH = 133
) (
  input  logic             scan_en,

  // WRITE SIDE, clk_fab
  input  logic             write_clk,
  input  logic             write_reset,      // port closed
  input  logic             write_clear,      // read side seen in reset
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_used,

  // READ SIDE, clk_core
  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_pointer_sync;
  logic       write_enable;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic       empty;
  logic       load;

  // WRITE POINTER

  assign write_enable       = write_valid && !write_reset;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  rast_sync #(.WIDTH(4)) u_sync_read_gray (
    .clk      (write_clk),
    .clear    (write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  assign read_pointer_sync[3] = read_gray_sync[3];
  assign read_pointer_sync[2] = read_pointer_sync[3] ^ read_gray_sync[2];
  assign read_pointer_sync[1] = read_pointer_sync[2] ^ read_gray_sync[1];
  assign read_pointer_sync[0] = read_pointer_sync[1] ^ read_gray_sync[0];

  assign write_used = write_pointer - read_pointer_sync;

  // STORAGE
  // Each entry has its own clock gate in place of a load multiplexer. The
  // entries have no reset, and their gates take no reset term, because the
  // read side can still take words for a few cycles after the write side has
  // entered reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    rast_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && (write_pointer[2:0] == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // READ POINTER
  rast_sync #(.WIDTH(4)) u_sync_write_gray (
    .clk      (read_clk),
    .clear    (read_reset),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  assign empty             = (read_gray == write_gray_sync);
  assign load              = !empty && (!read_valid || read_ready);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // HEAD REGISTER
  logic head_clk;

  rast_clock_gate u_head_gate (
    .clk         (read_clk),
    .enable      (read_reset || load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    read_data <= storage[read_pointer[2:0]];
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_valid <= 1'b0;
    end else if (load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
