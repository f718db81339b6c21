// Valencia-RAST core: feeder, eight tiles with their buffer macros, and the collector.
module rast_core (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         scan_en,
  input  logic [64:0]  scan_in,         // tile k: 7k to 7k + 6, clk_core: 56 to 62, clk_fab: 63 and 64
  output logic [64:0]  scan_out,

  // FABRIC STREAM
  input  logic [127:0] fab_tdata,
  input  logic [2:0]   fab_tdest,
  input  logic         fab_tuser,
  input  logic         fab_tlast,
  input  logic         fab_tvalid,
  output logic         fab_tready,

  // SERIALIZER STREAM
  output logic [255:0] ser_tdata,
  output logic         ser_tlast,
  output logic         ser_tvalid,
  input  logic         ser_tready
);

  // RESETS
  logic       core_reset;
  logic       fifo_read_reset;
  logic       fab_reset;
  logic       fab_core_reset;
  logic       fifo_write_close;
  logic       fifo_write_reset;
  logic       fifo_write_clear;
  logic [7:0] tile_reset_n;
  logic [7:0] lane_reset;
  logic       join_reset;
  logic       feeder_reset;
  logic       abort;
  logic [8:0] chain_ready;

  rast_reset_ctrl u_reset_ctrl (
    .clk_core         (clk_core),
    .clk_fab          (clk_fab),
    .rst_core_n       (rst_core_n),
    .rst_fab_n        (rst_fab_n),
    .core_reset       (core_reset),
    .fifo_read_reset  (fifo_read_reset),
    .tile_reset       (!tile_reset_n[0]),
    .tile_ready       (chain_ready[0]),
    .fab_reset        (fab_reset),
    .fab_core_reset   (fab_core_reset),
    .fifo_write_close (fifo_write_close),
    .fifo_write_reset (fifo_write_reset),
    .fifo_write_clear (fifo_write_clear)
  );

  rast_core_reset_tree u_reset_tree (
    .clk               (clk_core),
    .core_reset        (core_reset),
    .fifo_reset        (fifo_read_reset),
    .tile_reset_n      (tile_reset_n),
    .lane_reset        (lane_reset),
    .join_reset        (join_reset),
    .feeder_reset      (feeder_reset),
    .feeder_abort      (abort)
  );

  // FABRIC RECEIVER AND FIFO
  logic         write_valid;
  logic [132:0] write_data;
  logic [3:0]   write_used;
  logic         beat_valid;
  logic [132:0] beat;
  logic         beat_ready;

  rast_fab_rx u_fab_rx (
    .clk            (clk_fab),
    .fab_reset      (fab_reset),
    .fab_core_reset (fab_core_reset),
    .write_close    (fifo_write_close),
    .write_reset    (fifo_write_reset),
    .fab_tdata      (fab_tdata),
    .fab_tdest      (fab_tdest),
    .fab_tuser      (fab_tuser),
    .fab_tlast      (fab_tlast),
    .fab_tvalid     (fab_tvalid),
    .fab_tready     (fab_tready),
    .write_used     (write_used),
    .write_valid    (write_valid),
    .write_data     (write_data)
  );

  rast_async_fifo #(.WIDTH(133)) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_fab),
    .write_reset (fifo_write_reset),
    .write_clear (fifo_write_clear),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_used  (write_used),
    .read_clk    (clk_core),
    .read_reset  (fifo_read_reset),
    .read_valid  (beat_valid),
    .read_data   (beat),
    .read_ready  (beat_ready)
  );

  // LOADER
  logic                  bank_write;
  logic [7:0]            bank_address;
  logic                  load_bank;
  logic [1:0]            bank_full;
  logic [1:0]            bank_release;
  logic [1:0][7:0][8:0]  part_end;
  logic [1:0][7:0]       part_mask;
  logic [1:0][7:0]       part_tone;
  logic [1:0]            part_first;
  logic [1:0]            part_last;
  logic [1:0][7:0]       part_origin_valid;
  logic [1:0][7:0][31:0] part_origin;

  rast_bin_loader u_loader (
    .clk               (clk_core),
    .reset             (feeder_reset),
    .abort             (abort),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat              (beat),
    .beat_ready        (beat_ready),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .load_bank         (load_bank),
    .bank_full         (bank_full),
    .bank_release      (bank_release),
    .part_end          (part_end),
    .part_mask         (part_mask),
    .part_tone         (part_tone),
    .part_first        (part_first),
    .part_last         (part_last),
    .part_origin_valid (part_origin_valid),
    .part_origin       (part_origin)
  );

  // BROADCASTER
  logic                  read_enable;
  logic                  read_bank;
  logic [7:0]            read_address;
  logic [127:0]          read_data0;
  logic [127:0]          read_data1;
  logic                  mask_push;
  logic [7:0]            mask_value;
  logic                  mask_credit;
  logic [8:0][135:0]     chain_data;
  logic [8:0]            chain_valid;

  rast_broadcaster u_broadcaster (
    .clk               (clk_core),
    .reset             (feeder_reset),
    .scan_en           (scan_en),
    .bank_full         (bank_full),
    .bank_release      (bank_release),
    .part_end          (part_end),
    .part_mask         (part_mask),
    .part_tone         (part_tone),
    .part_first        (part_first),
    .part_last         (part_last),
    .part_origin_valid (part_origin_valid),
    .part_origin       (part_origin),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_data0        (read_data0),
    .read_data1        (read_data1),
    .mask_push         (mask_push),
    .mask_value        (mask_value),
    .mask_credit       (mask_credit),
    .chain_valid       (chain_valid[0]),
    .chain_data        (chain_data[0]),
    .chain_ready       (chain_ready[0])
  );

  // BIN BANKS
  // A bank belongs to the broadcaster while it is full and to the loader otherwise.
  logic       bank0_enable;
  logic       bank0_write;
  logic [7:0] bank0_address;
  logic       bank1_enable;
  logic       bank1_write;
  logic [7:0] bank1_address;

  assign bank0_write   = bank_write && !load_bank && !bank_full[0];
  assign bank0_enable  = bank_full[0] ? (read_enable && !read_bank) : bank0_write;
  assign bank0_address = bank_full[0] ? read_address : bank_address;
  assign bank1_write   = bank_write && load_bank && !bank_full[1];
  assign bank1_enable  = bank_full[1] ? (read_enable && read_bank) : bank1_write;
  assign bank1_address = bank_full[1] ? read_address : bank_address;

  rast_bank_sram u_bank0 (
    .clk          (clk_core),
    .reset        (feeder_reset),
    .scan_en      (scan_en),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (beat[127:0]),
    .read_data    (read_data0)
  );

  rast_bank_sram u_bank1 (
    .clk          (clk_core),
    .reset        (feeder_reset),
    .scan_en      (scan_en),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (beat[127:0]),
    .read_data    (read_data1)
  );

  // TILES AND THEIR BUFFER MACROS
  logic [7:0][3:0]   mem_ren;
  logic [7:0][27:0]  mem_raddr;
  logic [7:0][3:0]   mem_wen;
  logic [7:0][27:0]  mem_waddr;
  logic [7:0][15:0]  mem_wmask;
  logic [7:0][255:0] mem_wdata;
  logic [7:0][255:0] mem_rdata;
  logic [7:0][31:0]  gray_data;
  logic [7:0]        gray_valid;
  logic [7:0]        gray_ready;

  rast_tile u_tile0 (
    .clk_core        (clk_core),
    .rst_n           (tile_reset_n[0]),
    .scan_en         (scan_en),
    .chain_in_data   (chain_data[0]),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_ready  (chain_ready[0]),
    .chain_out_data  (chain_data[1]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_ready (chain_ready[1]),
    .mem_ren         (mem_ren[0]),
    .mem_raddr       (mem_raddr[0]),
    .mem_wen         (mem_wen[0]),
    .mem_waddr       (mem_waddr[0]),
    .mem_wmask       (mem_wmask[0]),
    .mem_wdata       (mem_wdata[0]),
    .mem_rdata       (mem_rdata[0]),
    .gray_data       (gray_data[0]),
    .gray_valid      (gray_valid[0]),
    .gray_ready      (gray_ready[0]),
    .scan_in         (scan_in[6:0]),
    .scan_out        (scan_out[6:0])
  );

  rast_tile_mem u_tile_mem0 (
    .clk       (clk_core),
    .mem_ren   (mem_ren[0]),
    .mem_raddr (mem_raddr[0]),
    .mem_rdata (mem_rdata[0]),
    .mem_wen   (mem_wen[0]),
    .mem_waddr (mem_waddr[0]),
    .mem_wmask (mem_wmask[0]),
    .mem_wdata (mem_wdata[0])
  );

  rast_tile u_tile1 (
    .clk_core        (clk_core),
    .rst_n           (tile_reset_n[1]),
    .scan_en         (scan_en),
    .chain_in_data   (chain_data[1]),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_ready  (chain_ready[1]),
    .chain_out_data  (chain_data[2]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_ready (chain_ready[2]),
    .mem_ren         (mem_ren[1]),
    .mem_raddr       (mem_raddr[1]),
    .mem_wen         (mem_wen[1]),
    .mem_waddr       (mem_waddr[1]),
    .mem_wmask       (mem_wmask[1]),
    .mem_wdata       (mem_wdata[1]),
    .mem_rdata       (mem_rdata[1]),
    .gray_data       (gray_data[1]),
    .gray_valid      (gray_valid[1]),
    .gray_ready      (gray_ready[1]),
    .scan_in         (scan_in[13:7]),
    .scan_out        (scan_out[13:7])
  );

  rast_tile_mem u_tile_mem1 (
    .clk       (clk_core),
    .mem_ren   (mem_ren[1]),
    .mem_raddr (mem_raddr[1]),
    .mem_rdata (mem_rdata[1]),
    .mem_wen   (mem_wen[1]),
    .mem_waddr (mem_waddr[1]),
    .mem_wmask (mem_wmask[1]),
    .mem_wdata (mem_wdata[1])
  );

  rast_tile u_tile2 (
    .clk_core        (clk_core),
    .rst_n           (tile_reset_n[2]),
    .scan_en         (scan_en),
    .chain_in_data   (chain_data[2]),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_ready  (chain_ready[2]),
    .chain_out_data  (chain_data[3]),
    .chain_out_valid (chain_valid[3]),
    .chain_out_ready (chain_ready[3]),
    .mem_ren         (mem_ren[2]),
    .mem_raddr       (mem_raddr[2]),
    .mem_wen         (mem_wen[2]),
    .mem_waddr       (mem_waddr[2]),
    .mem_wmask       (mem_wmask[2]),
    .mem_wdata       (mem_wdata[2]),
    .mem_rdata       (mem_rdata[2]),
    .gray_data       (gray_data[2]),
    .gray_valid      (gray_valid[2]),
    .gray_ready      (gray_ready[2]),
    .scan_in         (scan_in[20:14]),
    .scan_out        (scan_out[20:14])
  );

  rast_tile_mem u_tile_mem2 (
    .clk       (clk_core),
    .mem_ren   (mem_ren[2]),
    .mem_raddr (mem_raddr[2]),
    .mem_rdata (mem_rdata[2]),
    .mem_wen   (mem_wen[2]),
    .mem_waddr (mem_waddr[2]),
    .mem_wmask (mem_wmask[2]),
    .mem_wdata (mem_wdata[2])
  );

  rast_tile u_tile3 (
    .clk_core        (clk_core),
    .rst_n           (tile_reset_n[3]),
    .scan_en         (scan_en),
    .chain_in_data   (chain_data[3]),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_ready  (chain_ready[3]),
    .chain_out_data  (chain_data[4]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_ready (chain_ready[4]),
    .mem_ren         (mem_ren[3]),
    .mem_raddr       (mem_raddr[3]),
    .mem_wen         (mem_wen[3]),
    .mem_waddr       (mem_waddr[3]),
    .mem_wmask       (mem_wmask[3]),
    .mem_wdata       (mem_wdata[3]),
    .mem_rdata       (mem_rdata[3]),
    .gray_data       (gray_data[3]),
    .gray_valid      (gray_valid[3]),
    .gray_ready      (gray_ready[3]),
    .scan_in         (scan_in[27:21]),
    .scan_out        (scan_out[27:21])
  );

  rast_tile_mem u_tile_mem3 (
    .clk       (clk_core),
    .mem_ren   (mem_ren[3]),
    .mem_raddr (mem_raddr[3]),
    .mem_rdata (mem_rdata[3]),
    .mem_wen   (mem_wen[3]),
    .mem_waddr (mem_waddr[3]),
    .mem_wmask (mem_wmask[3]),
    .mem_wdata (mem_wdata[3])
  );

  rast_tile u_tile4 (
    .clk_core        (clk_core),
    .rst_n           (tile_reset_n[4]),
    .scan_en         (scan_en),
    .chain_in_data   (chain_data[4]),
    .chain_in_valid  (chain_valid[4]),
    .chain_in_ready  (chain_ready[4]),
    .chain_out_data  (chain_data[5]),
    .chain_out_valid (chain_valid[5]),
    .chain_out_ready (chain_ready[5]),
    .mem_ren         (mem_ren[4]),
    .mem_raddr       (mem_raddr[4]),
    .mem_wen         (mem_wen[4]),
    .mem_waddr       (mem_waddr[4]),
    .mem_wmask       (mem_wmask[4]),
    .mem_wdata       (mem_wdata[4]),
    .mem_rdata       (mem_rdata[4]),
    .gray_data       (gray_data[4]),
    .gray_valid      (gray_valid[4]),
    .gray_ready      (gray_ready[4]),
    .scan_in         (scan_in[34:28]),
    .scan_out        (scan_out[34:28])
  );

  rast_tile_mem u_tile_mem4 (
    .clk       (clk_core),
    .mem_ren   (mem_ren[4]),
    .mem_raddr (mem_raddr[4]),
    .mem_rdata (mem_rdata[4]),
    .mem_wen   (mem_wen[4]),
    .mem_waddr (mem_waddr[4]),
    .mem_wmask (mem_wmask[4]),
    .mem_wdata (mem_wdata[4])
  );

  rast_tile u_tile5 (
    .clk_core        (clk_core),
    .rst_n           (tile_reset_n[5]),
    .scan_en         (scan_en),
    .chain_in_data   (chain_data[5]),
    .chain_in_valid  (chain_valid[5]),
    .chain_in_ready  (chain_ready[5]),
    .chain_out_data  (chain_data[6]),
    .chain_out_valid (chain_valid[6]),
    .chain_out_ready (chain_ready[6]),
    .mem_ren         (mem_ren[5]),
    .mem_raddr       (mem_raddr[5]),
    .mem_wen         (mem_wen[5]),
    .mem_waddr       (mem_waddr[5]),
    .mem_wmask       (mem_wmask[5]),
    .mem_wdata       (mem_wdata[5]),
    .mem_rdata       (mem_rdata[5]),
    .gray_data       (gray_data[5]),
    .gray_valid      (gray_valid[5]),
    .gray_ready      (gray_ready[5]),
    .scan_in         (scan_in[41:35]),
    .scan_out        (scan_out[41:35])
  );

  rast_tile_mem u_tile_mem5 (
    .clk       (clk_core),
    .mem_ren   (mem_ren[5]),
    .mem_raddr (mem_raddr[5]),
    .mem_rdata (mem_rdata[5]),
    .mem_wen   (mem_wen[5]),
    .mem_waddr (mem_waddr[5]),
    .mem_wmask (mem_wmask[5]),
    .mem_wdata (mem_wdata[5])
  );

  rast_tile u_tile6 (
    .clk_core        (clk_core),
    .rst_n           (tile_reset_n[6]),
    .scan_en         (scan_en),
    .chain_in_data   (chain_data[6]),
    .chain_in_valid  (chain_valid[6]),
    .chain_in_ready  (chain_ready[6]),
    .chain_out_data  (chain_data[7]),
    .chain_out_valid (chain_valid[7]),
    .chain_out_ready (chain_ready[7]),
    .mem_ren         (mem_ren[6]),
    .mem_raddr       (mem_raddr[6]),
    .mem_wen         (mem_wen[6]),
    .mem_waddr       (mem_waddr[6]),
    .mem_wmask       (mem_wmask[6]),
    .mem_wdata       (mem_wdata[6]),
    .mem_rdata       (mem_rdata[6]),
    .gray_data       (gray_data[6]),
    .gray_valid      (gray_valid[6]),
    .gray_ready      (gray_ready[6]),
    .scan_in         (scan_in[48:42]),
    .scan_out        (scan_out[48:42])
  );

  rast_tile_mem u_tile_mem6 (
    .clk       (clk_core),
    .mem_ren   (mem_ren[6]),
    .mem_raddr (mem_raddr[6]),
    .mem_rdata (mem_rdata[6]),
    .mem_wen   (mem_wen[6]),
    .mem_waddr (mem_waddr[6]),
    .mem_wmask (mem_wmask[6]),
    .mem_wdata (mem_wdata[6])
  );

  rast_tile u_tile7 (
    .clk_core        (clk_core),
    .rst_n           (tile_reset_n[7]),
    .scan_en         (scan_en),
    .chain_in_data   (chain_data[7]),
    .chain_in_valid  (chain_valid[7]),
    .chain_in_ready  (chain_ready[7]),
    .chain_out_data  (chain_data[8]),
    .chain_out_valid (chain_valid[8]),
    .chain_out_ready (chain_ready[8]),
    .mem_ren         (mem_ren[7]),
    .mem_raddr       (mem_raddr[7]),
    .mem_wen         (mem_wen[7]),
    .mem_waddr       (mem_waddr[7]),
    .mem_wmask       (mem_wmask[7]),
    .mem_wdata       (mem_wdata[7]),
    .mem_rdata       (mem_rdata[7]),
    .gray_data       (gray_data[7]),
    .gray_valid      (gray_valid[7]),
    .gray_ready      (gray_ready[7]),
    .scan_in         (scan_in[55:49]),
    .scan_out        (scan_out[55:49])
  );

  rast_tile_mem u_tile_mem7 (
    .clk       (clk_core),
    .mem_ren   (mem_ren[7]),
    .mem_raddr (mem_raddr[7]),
    .mem_rdata (mem_rdata[7]),
    .mem_wen   (mem_wen[7]),
    .mem_waddr (mem_waddr[7]),
    .mem_wmask (mem_wmask[7]),
    .mem_wdata (mem_wdata[7])
  );

  // Flits that pass tile 7 are dropped.
  assign chain_ready[8] = 1'b1;

  // SCAN
  // The layout stitches the top's own flops into chains 56 to 64, one clock to a chain.
  assign scan_out[64:56] = '0;

  // COLLECTOR
  rast_collector u_collector (
    .clk         (clk_core),
    .lane_reset  (lane_reset),
    .join_reset  (join_reset),
    .scan_en     (scan_en),
    .gray_data   (gray_data),
    .gray_valid  (gray_valid),
    .gray_ready  (gray_ready),
    .mask_push   (mask_push),
    .mask_value  (mask_value),
    .mask_credit (mask_credit),
    .ser_tdata   (ser_tdata),
    .ser_tlast   (ser_tlast),
    .ser_tvalid  (ser_tvalid),
    .ser_tready  (ser_tready)
  );

endmodule
