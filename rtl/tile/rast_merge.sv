// Read-merge-write pipeline into each span's buffer, and the macro port registers.
module rast_merge (
  input  logic         clk,                  // free-running, port registers
  input  logic         clk_gated,            // setup-to-merge group
  input  logic         rst,
  input  logic         acc_select,           // the drain takes the other buffer
  input  logic         sweep_active,
  input  logic [6:0]   sweep_address,
  input  logic         span_valid,
  input  logic [6:0]   span_addr,
  input  logic [127:0] span_cov,
  input  logic [7:0]   span_mask,
  input  logic         span_buffer,
  input  logic         drain_read,
  input  logic [6:0]   drain_read_address,
  input  logic         drain_clear,
  input  logic [6:0]   drain_clear_address,
  output logic         busy,
  output logic [3:0]   mem_ren,
  output logic [27:0]  mem_raddr,
  output logic [3:0]   mem_wen,
  output logic [27:0]  mem_waddr,
  output logic [15:0]  mem_wmask,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata
);

  localparam logic [16:0] FULL = 17'd4096;

  // READ ISSUED, MACRO SAMPLING
  logic         issue_valid;
  logic [6:0]   issue_address;
  logic         issue_buffer;
  logic [127:0] issue_cov;
  logic [7:0]   issue_mask;

  // READ SAMPLED, DATA ON THE PINS
  logic         sample_valid;
  logic [6:0]   sample_address;
  logic         sample_buffer;
  logic [127:0] sample_cov;
  logic [7:0]   sample_mask;

  // MERGE
  logic         merge_valid;
  logic [6:0]   merge_address;
  logic         merge_buffer;
  logic [127:0] merge_cov;
  logic [7:0]   merge_mask;
  logic [127:0] read_word;
  logic [127:0] base_word;
  logic [127:0] merged_word;
  logic [16:0]  pixel_sum [8];

  // WRITE HISTORY BY DISTANCE
  logic         written_valid   [1:3];
  logic [6:0]   written_address [1:3];
  logic         written_buffer  [1:3];
  logic [127:0] written_word    [2:3];
  logic [127:0] write_word;
  logic [3:1]   forward;
  logic [3:1]   forward_next;

  // PORT REGISTER INPUTS
  logic [1:0]   merge_read;                  // by buffer
  logic [1:0]   merge_write;
  logic [1:0]   drain_buffer;
  logic [3:0]   ren_next;
  logic [27:0]  raddr_next;
  logic [3:0]   wen_next;
  logic [27:0]  waddr_next;
  logic [15:0]  wmask_next;
  logic [255:0] wdata_next;

  // The write-data port registers of the written buffer hold the distance-1 word. Write data is
  // zero on every port that is not writing a merged word, so an OR replaces the buffer select and
  // keeps a 128-bit select tree out of the merge loop.
  assign write_word = mem_wdata[255:128] | mem_wdata[127:0];

  // Forward match, one cycle ahead of the merge
  always_comb begin
    forward_next[1] = merge_valid && merge_buffer == sample_buffer && merge_address == sample_address;
    forward_next[2] = written_valid[1] && written_buffer[1] == sample_buffer && written_address[1] == sample_address;
    forward_next[3] = written_valid[2] && written_buffer[2] == sample_buffer && written_address[2] == sample_address;
  end

  // Forward select, youngest first
  always_comb begin
    if (forward[1]) begin
      base_word = write_word;
    end else if (forward[2]) begin
      base_word = written_word[2];
    end else if (forward[3]) begin
      base_word = written_word[3];
    end else begin
      base_word = read_word;
    end
  end

  // Saturating add
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      pixel_sum[pixel] = {1'b0, base_word[16*pixel +: 16]} + {1'b0, merge_cov[16*pixel +: 16]};
      merged_word[16*pixel +: 16] = (pixel_sum[pixel] > FULL) ? FULL[15:0] : pixel_sum[pixel][15:0];
    end
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk_gated) begin
    issue_address <= span_addr;
    issue_buffer  <= span_buffer;
    issue_cov     <= span_cov;
    issue_mask    <= span_mask;

    sample_address <= issue_address;
    sample_buffer  <= issue_buffer;
    sample_cov     <= issue_cov;
    sample_mask    <= issue_mask;

    merge_address <= sample_address;
    merge_buffer  <= sample_buffer;
    merge_cov     <= sample_cov;
    merge_mask    <= sample_mask;
    read_word     <= sample_buffer ? mem_rdata[255:128] : mem_rdata[127:0];
    forward       <= forward_next;

    written_address[1] <= merge_address;
    written_buffer[1]  <= merge_buffer;
    written_address[2] <= written_address[1];
    written_buffer[2]  <= written_buffer[1];
    written_word[2]    <= write_word;
    written_address[3] <= written_address[2];
    written_buffer[3]  <= written_buffer[2];
    written_word[3]    <= written_word[2];
  end

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      issue_valid      <= 1'b0;
      sample_valid     <= 1'b0;
      merge_valid      <= 1'b0;
      written_valid[1] <= 1'b0;
      written_valid[2] <= 1'b0;
      written_valid[3] <= 1'b0;
    end else begin
      issue_valid      <= span_valid;
      sample_valid     <= issue_valid;
      merge_valid      <= sample_valid;
      written_valid[1] <= merge_valid;
      written_valid[2] <= written_valid[1];
      written_valid[3] <= written_valid[2];
    end
  end

  assign busy = issue_valid || sample_valid || merge_valid || written_valid[1] || written_valid[2] || written_valid[3];

  // PORT SELECTION
  // Ports 0 and 1 are buffer 0, ports 2 and 3 buffer 1. Reads and writes of the merge take the
  // ports of the buffer in their own tag, so the last spans of a band still reach their buffer
  // after the swap. The drain has the rest of its buffer's ports, and the sweep takes all four.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      merge_read[buffer]   = span_valid && span_buffer == 1'(buffer);
      merge_write[buffer]  = merge_valid && merge_buffer == 1'(buffer);
      drain_buffer[buffer] = acc_select != 1'(buffer);
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (sweep_active) begin
        ren_next[port]             = 1'b0;
        raddr_next[7*port +: 7]    = sweep_address;
        wen_next[port]             = 1'b1;
        waddr_next[7*port +: 7]    = sweep_address;
        wmask_next[4*port +: 4]    = 4'hF;
        wdata_next[64*port +: 64]  = '0;
      end else begin
        ren_next[port]             = merge_read[port/2] || (drain_buffer[port/2] && drain_read);
        raddr_next[7*port +: 7]    = merge_read[port/2] ? span_addr : drain_read_address;
        wen_next[port]             = merge_write[port/2] ? |merge_mask[4*(port%2) +: 4] : drain_buffer[port/2] && drain_clear;
        waddr_next[7*port +: 7]    = merge_write[port/2] ? merge_address : drain_clear_address;
        wmask_next[4*port +: 4]    = merge_write[port/2] ? merge_mask[4*(port%2) +: 4] : 4'hF;
        wdata_next[64*port +: 64]  = merge_write[port/2] ? merged_word[64*(port%2) +: 64] : '0;
      end
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    mem_raddr <= raddr_next;
    mem_waddr <= waddr_next;
    mem_wmask <= wmask_next;
    mem_wdata <= wdata_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ren <= 4'd0;
      mem_wen <= 4'd0;
    end else begin
      mem_ren <= ren_next;
      mem_wen <= wen_next;
    end
  end

  // ASSERTIONS
  // The drain starts after the last write into its buffer, so the two never meet on a port.
  no_shared_read_port: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    drain_read |-> (merge_read & drain_buffer) == 2'b00);

  no_shared_write_port: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    drain_clear |-> (merge_write & drain_buffer) == 2'b00);

  // The registered flags equal the live compare against the write history.
  forward_distance_1: assert property (@(posedge clk_gated) disable iff (rst !== 1'b0)
    merge_valid |-> forward[1] == (written_valid[1] && written_buffer[1] == merge_buffer && written_address[1] == merge_address));

  forward_distance_2: assert property (@(posedge clk_gated) disable iff (rst !== 1'b0)
    merge_valid |-> forward[2] == (written_valid[2] && written_buffer[2] == merge_buffer && written_address[2] == merge_address));

  forward_distance_3: assert property (@(posedge clk_gated) disable iff (rst !== 1'b0)
    merge_valid |-> forward[3] == (written_valid[3] && written_buffer[3] == merge_buffer && written_address[3] == merge_address));

  // A read sampled on the edge that writes the same word never uses the macro's data.
  same_edge_forwarded: assert property (@(posedge clk_gated) disable iff (rst !== 1'b0)
    $past(rst, 1) === 1'b0 && $past(rst, 2) === 1'b0
    && merge_valid && $past(written_valid[1] && issue_buffer == written_buffer[1] && issue_address == written_address[1], 2)
    |-> forward != 3'b000);

  // Judged only when both buffers write, since the data registers have no reset.
  one_buffer_write_data: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (|mem_wen[1:0] && |mem_wen[3:2]) |-> (mem_wdata[255:128] == '0 || mem_wdata[127:0] == '0));

  no_span_in_sweep: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    span_valid |-> !sweep_active);

endmodule
