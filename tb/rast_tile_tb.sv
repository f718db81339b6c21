// Testbench of one tile on its north memories, driven and checked at the tile's ports.
module rast_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rast_model_pkg::*;

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_END = 2'd1;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int SWEEP_LIMIT = 400;       // cycles from a reset's end to chain_in_ready

  // PORTS

  logic clk_core;
  logic rst_n;
  logic scan_en;
  logic [6:0] scan_in;
  logic [6:0] scan_out;
  logic [135:0] chain_in_data;
  logic chain_in_valid;
  logic chain_in_ready;
  logic [135:0] chain_out_data;
  logic chain_out_valid;
  logic chain_out_ready;
  logic [3:0] mem_ren;
  logic [27:0] mem_raddr;
  logic [3:0] mem_wen;
  logic [27:0] mem_waddr;
  logic [15:0] mem_wmask;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;
  logic [31:0] gray_data;
  logic gray_valid;
  logic gray_ready;

  rast_tile #(
    .QUAD_EVALS (2)
  ) dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_ready  (chain_in_ready),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_ready (chain_out_ready),
    .mem_ren         (mem_ren),
    .mem_raddr       (mem_raddr),
    .mem_wen         (mem_wen),
    .mem_waddr       (mem_waddr),
    .mem_wmask       (mem_wmask),
    .mem_wdata       (mem_wdata),
    .mem_rdata       (mem_rdata),
    .gray_data       (gray_data),
    .gray_valid      (gray_valid),
    .gray_ready      (gray_ready),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  rast_tile_mem u_memory (
    .clk       (clk_core),
    .mem_ren   (mem_ren),
    .mem_raddr (mem_raddr),
    .mem_rdata (mem_rdata),
    .mem_wen   (mem_wen),
    .mem_waddr (mem_waddr),
    .mem_wmask (mem_wmask),
    .mem_wdata (mem_wdata)
  );

  // RUN SETTINGS

  string test_name;
  int seed;
  int errors;
  longint unsigned random_state;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] BENCH FAIL %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // xorshift generator, so that every simulator draws the same records
  function automatic logic [31:0] next_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_word() % (high - low + 1));
  endfunction

  // CLOCK

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  // FLITS AND RECORDS

  function automatic logic [135:0] make_flit(logic [1:0] kind, logic [2:0] hop, bit broadcast,
                                             logic [127:0] payload);
    return {2'b00, broadcast, hop, kind, payload};
  endfunction

  function automatic logic [135:0] end_flit();
    return make_flit(KIND_END, 3'd0, 1'b1, '0);
  endfunction

  function automatic logic [127:0] random_payload();
    return {next_word(), next_word(), next_word(), next_word()};
  endfunction

  // Trapezoid mostly inside the bin, edges crossing at most one column a row.
  function automatic record_t random_record();
    int y_top;
    int x_left;
    y_top = pick(-64, 1900);
    x_left = pick(-64, 1900);
    return rast_model::make_record(16'(y_top), 16'(y_top + pick(1, 640)), 16'(x_left), 16'(x_left + pick(0, 700)),
                                   pick(-4096, 4096), pick(-4096, 4096));
  endfunction

  // Vertical edges inside span `span`, rows `row` to `row + rows - 1`, so the stepper visits one span a row.
  function automatic record_t column_record(int row, int rows, int span);
    return rast_model::make_record(16'(64 * row), 16'(64 * (row + rows)), 16'(512 * span + pick(0, 200)),
                                   16'(512 * span + pick(300, 480)), 0, 0);
  endfunction

  // WEST SOURCE
  // Only the main sequence drives the inputs, always just after a falling edge, and the
  // monitor only pops the flit that it saw taken.

  logic [135:0] source [$];

  function automatic void drive_source();
    chain_in_valid = source.size() > 0;
    if (source.size() > 0) chain_in_data = source[0];
  endfunction

  function automatic void send(logic [135:0] flit);
    source.push_back(flit);
    drive_source();
  endfunction

  function automatic void send_record(record_t record);
    send(make_flit(KIND_RECORD, 3'd0, 1'b0, record));
  endfunction

  function automatic void send_band(int records);
    for (int k = 0; k < records; k++) send_record(random_record());
    send(end_flit());
  endfunction

  function automatic void send_east(int flits);
    for (int k = 0; k < flits; k++) send(make_flit(KIND_RECORD, 3'(pick(1, 7)), 1'b0, random_payload()));
  endfunction

  task automatic step();
    @(negedge clk_core);
    drive_source();
  endtask

  // SCOREBOARD

  typedef struct {
    int band;
    int beat;
    logic [31:0] data;
  } beat_t;

  longint edge_count;
  image_t band_image;
  int band_records;
  int bands_ended;
  beat_t expected_beats [$];
  logic [135:0] expected_east [$];
  longint beats_taken;
  longint east_taken;
  longint last_gray_edge;
  longint last_east_edge;
  longint last_take_edge;
  bit resets_seen;
  bit reset_falls;                      // this edge is E1
  bit reset_before;
  bit power_up_edge;                    // E1 of the first reset, which may take what power-up left
  bit band_wait;                        // no gray beat until a band has ended

  function automatic void clear_image();
    foreach (band_image[i, j]) band_image[i][j] = 0;
    band_records = 0;
  endfunction

  // A flit taken from the west, as the tile must treat it.
  function automatic void take_west(logic [135:0] flit);
    bit broadcast;
    logic [2:0] hop;
    broadcast = flit[133];
    hop = flit[132:130];
    last_take_edge = edge_count;
    if (broadcast || hop != 3'd0) expected_east.push_back(broadcast ? flit : {flit[135:133], hop - 3'd1, flit[129:0]});
    if (!broadcast && hop != 3'd0) return;
    if (flit[129:128] == KIND_RECORD) begin
      rast_model::merge_record(band_image, flit[127:0], 16'd0, 16'd0);
      band_records++;
    end else if (flit[129:128] == KIND_END) begin
      band_wait = 1'b0;
      for (int beat = 0; beat < BEATS; beat++)
        expected_beats.push_back('{band: bands_ended, beat: beat, data: rast_model::lane_word(band_image, beat)});
      $display("[%0t] band %0d ends with %0d records", $realtime, bands_ended, band_records);
      bands_ended++;
      clear_image();
    end
  endfunction

  // A stray flit or beat is reported once a reset, and a band's wrong beats once a band. In the
  // reset window the valid itself is reported instead.
  bit stray_east_seen;
  bit stray_gray_seen;
  int wrong_beats;

  function automatic void check_east(logic [135:0] flit);
    east_taken++;
    last_east_edge = edge_count;
    if (expected_east.size() == 0) begin
      if (power_up_edge) $display("[%0t] chain flit %034h left east on E1 of the power-up reset", $realtime, flit);
      else if (!stray_east_seen && !window_open)
        fail($sformatf("chain flit %034h left east on edge %0d with no flit of its own taken %s", flit, edge_count,
                       resets_seen ? "since the last reset" : "before"));
      stray_east_seen = 1'b1;
      return;
    end
    if (flit !== expected_east[0])
      fail($sformatf("chain flit %034h left east on edge %0d, expected %034h", flit, edge_count, expected_east[0]));
    void'(expected_east.pop_front());
  endfunction

  function automatic void check_gray(logic [31:0] data);
    beat_t expected;
    beats_taken++;
    last_gray_edge = edge_count;
    if (expected_beats.size() == 0) begin
      if (power_up_edge) $display("[%0t] gray beat %08h taken on E1 of the power-up reset", $realtime, data);
      else if (!stray_gray_seen && !window_open)
        fail($sformatf("gray beat %08h taken on edge %0d with no band of its own %s", data, edge_count,
                       resets_seen ? "since the last reset" : "expected"));
      stray_gray_seen = 1'b1;
      return;
    end
    expected = expected_beats.pop_front();
    if (data !== expected.data) begin
      if (wrong_beats == 0)
        fail($sformatf("beat %0d of band %0d: gray_data %08h, expected %08h", expected.beat, expected.band, data,
                       expected.data));
      wrong_beats++;
    end
    if (expected.beat == BEATS - 1) begin
      if (wrong_beats > 1) $display("[%0t] %0d beats of band %0d differ", $realtime, wrong_beats, expected.band);
      wrong_beats = 0;
    end
  endfunction

  // RESET WATCH
  // From E2, the second edge that samples rst_n low, until the sweep has written every word of
  // both buffers and the tile raises chain_in_ready, no port may take or offer a transfer.

  bit watch_reset;
  bit in_reset;
  longint first_low_edge;
  bit gray_at_reset;                    // transfers on E1
  bit east_at_reset;
  longint release_edge;
  bit window_open;
  bit window_flagged [3];
  string window_edges [3];
  bit sweep_written [4][128];
  int sweep_words;

  function automatic string reset_edge(longint at);
    return $sformatf("E%0d", at - first_low_edge + 1);
  endfunction

  function automatic void start_reset();
    in_reset = 1'b1;
    resets_seen = 1'b1;
    reset_before = 1'b1;
    first_low_edge = edge_count;
    release_edge = -1;
    gray_at_reset = last_gray_edge == edge_count;
    east_at_reset = last_east_edge == edge_count;
    expected_beats.delete();
    expected_east.delete();
    clear_image();
    stray_east_seen = 1'b0;
    stray_gray_seen = 1'b0;
    wrong_beats = 0;
    window_open = watch_reset;
    foreach (window_flagged[k]) begin
      window_flagged[k] = 1'b0;
      window_edges[k] = "";
    end
    foreach (sweep_written[port, word]) sweep_written[port][word] = 1'b0;
    sweep_words = 0;
  endfunction

  function automatic void note_sweep();
    for (int port = 0; port < 4; port++) begin
      logic [6:0] word;
      word = mem_waddr[7*port +: 7];
      if (mem_wen[port] === 1'b1 && mem_wmask[4*port +: 4] === 4'hF && mem_wdata[64*port +: 64] === '0 &&
          !sweep_written[port][word]) begin
        sweep_written[port][word] = 1'b1;
        sweep_words++;
      end
    end
  endfunction

  function automatic void flag_window(int index, string name, logic value);
    if (value !== 1'b0) window_edges[index] = {window_edges[index], " ", reset_edge(edge_count)};
    if (value !== 1'b0 && !window_flagged[index]) begin
      window_flagged[index] = 1'b1;
      fail($sformatf("%s is %b on %s (edge %0d), %s", name, value, reset_edge(edge_count), edge_count,
                     release_edge < 0 ? "in reset" : {"after the release on ", reset_edge(release_edge),
                     ", before the sweep has ended"}));
    end
  endfunction

  function automatic void check_window();
    if (release_edge >= 0 && sweep_words == 512 && chain_in_ready === 1'b1) begin
      window_open = 1'b0;
      $display("[%0t] sweep ended, chain_in_ready 1 on %s", $realtime, reset_edge(edge_count));
      if (window_edges[0] != "") $display("  chain_in_ready was 1 on%s", window_edges[0]);
      if (window_edges[1] != "") $display("  chain_out_valid was 1 on%s", window_edges[1]);
      if (window_edges[2] != "") $display("  gray_valid was 1 on%s", window_edges[2]);
      return;
    end
    flag_window(0, "chain_in_ready", chain_in_ready);
    flag_window(1, "chain_out_valid", chain_out_valid);
    flag_window(2, "gray_valid", gray_valid);
  endfunction

  // BAND GAP WATCH

  bit gap_watch;
  int first_band_spans;
  int first_band_reads;
  longint last_first_read;
  longint first_second_read;
  logic [6:0] last_first_address;
  logic [6:0] first_second_address;

  function automatic void note_reads();
    if (mem_ren[1:0] != 2'b00 && first_band_reads < first_band_spans) begin
      first_band_reads++;
      if (first_band_reads == first_band_spans) begin
        last_first_read = edge_count;
        last_first_address = mem_raddr[6:0];
      end
    end
    if (mem_ren[3:2] != 2'b00 && first_second_read < 0) begin
      first_second_read = edge_count;
      first_second_address = mem_raddr[20:14];
    end
  endfunction

  // MONITOR
  // Port values are read before the edge's updates, as the tile and the macros sample them.

  always @(posedge clk_core) begin
    edge_count++;
    reset_falls = rst_n === 1'b0 && !in_reset;
    power_up_edge = reset_falls && !reset_before;
    if (edge_count > first_low_edge) note_sweep();
    if (window_open) check_window();
    if (gap_watch) note_reads();

    if (chain_in_valid === 1'b1 && chain_in_ready === 1'b1) begin
      take_west(chain_in_data);
      void'(source.pop_front());
    end
    if (chain_out_valid === 1'b1 && chain_out_ready === 1'b1) check_east(chain_out_data);
    if (gray_valid === 1'b1 && gray_ready === 1'b1) begin
      if (band_wait && !reset_falls)
        fail($sformatf("gray beat %08h taken on %s (edge %0d), before the tile was sent a band", gray_data,
                       reset_edge(edge_count), edge_count));
      check_gray(gray_data);
    end

    // What was taken on E1 still belongs to the time before the reset.
    if (reset_falls) start_reset();
    else if (rst_n === 1'b1 && in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
    end
  end

  // SEQUENCE STEPS

  // The port is open once the sweep has written every word and chain_in_ready is 1.
  task automatic wait_open();
    int cycles;
    cycles = 0;
    while ((sweep_words < 512 || chain_in_ready !== 1'b1) && cycles < SWEEP_LIMIT) begin
      step();
      cycles++;
    end
    if (sweep_words < 512 || chain_in_ready !== 1'b1)
      fail($sformatf("port not open %0d cycles after the reset: %0d of 512 words swept, chain_in_ready %b",
                     SWEEP_LIMIT, sweep_words, chain_in_ready));
  endtask

  task automatic wait_drained(int limit, string what);
    int cycles;
    cycles = 0;
    while ((source.size() > 0 || expected_beats.size() > 0 || expected_east.size() > 0) && cycles < limit) begin
      step();
      cycles++;
    end
    if (source.size() > 0) fail($sformatf("%s: %0d flits not taken after %0d cycles", what, source.size(), limit));
    if (expected_beats.size() > 0)
      fail($sformatf("%s: %0d gray beats still expected after %0d cycles, next beat %0d of band %0d", what,
                     expected_beats.size(), limit, expected_beats[0].beat, expected_beats[0].band));
    if (expected_east.size() > 0)
      fail($sformatf("%s: %0d chain flits still expected east after %0d cycles, next %034h", what,
                     expected_east.size(), limit, expected_east[0]));
    source.delete();
    expected_beats.delete();
    expected_east.delete();
    drive_source();
  endtask

  task automatic wait_beats(longint count);
    longint start;
    int cycles;
    start = beats_taken;
    cycles = 0;
    while (beats_taken - start < count && cycles < 2000) begin
      step();
      cycles++;
    end
    if (beats_taken - start < count) fail($sformatf("no %0d gray beats within %0d cycles", count, cycles));
  endtask

  // Called just after a falling edge: the next rising edge is E1. The west source drops its flits
  // after E1, as a neighbour in the same reset would, and may offer one flit in the cycle before
  // the release edge.
  task automatic pulse_reset(int cycles, bit offer = 1'b0, logic [135:0] flit = '0);
    $display("[%0t] rst_n low for %0d cycles from edge %0d", $realtime, cycles, edge_count + 1);
    rst_n = 1'b0;
    step();
    source.delete();
    drive_source();
    repeat (cycles - 1) step();
    rst_n = 1'b1;
    if (offer) send(flit);
  endtask

  // The flit offered at a reset's end waits for the sweep and then leaves east.
  task automatic wait_offered_flit();
    int cycles;
    cycles = 0;
    while (expected_east.size() + source.size() > 0 && cycles < SWEEP_LIMIT) begin
      step();
      cycles++;
    end
    if (source.size() > 0) begin
      fail("the flit offered before the release edge was never taken");
    end else if (expected_east.size() > 0) begin
      fail($sformatf("the flit taken on %s, offered before the release edge %s, never left east (expected %034h)",
                     reset_edge(last_take_edge), reset_edge(release_edge), expected_east[0]));
    end
    source.delete();
    expected_east.delete();
    drive_source();
  endtask

  // TESTS

  task automatic test_tile_reset();
    logic [135:0] flit;

    // Held flit across a short reset
    send_band(12);
    wait_drained(4000, "band before the first reset");
    watch_reset = 1'b1;
    step();
    flit = make_flit(KIND_RECORD, 3'd3, 1'b0, random_payload());
    pulse_reset(2, 1'b1, flit);
    wait_offered_flit();
    send_band(12);
    wait_drained(4000, "band after the idle reset");

    // Reset in a drain
    send_band(20);
    wait_beats(40);
    pulse_reset(2);
    if (!gray_at_reset) fail("no gray transfer on E1 of the reset in a drain");
    wait_open();
    send_band(12);
    wait_drained(4000, "band after the reset in a drain");

    // Longer reset with chain and gray transfers
    send_band(20);
    wait_beats(20);
    send_east(100);
    repeat (12) step();
    flit = make_flit(KIND_RECORD, 3'd3, 1'b0, random_payload());
    pulse_reset(5, 1'b1, flit);
    if (!gray_at_reset || !east_at_reset) fail("no gray or chain transfer on E1 of the longer reset");
    wait_offered_flit();
    send_band(16);
    send_band(8);
    wait_drained(8000, "bands after the longer reset");
  endtask

  task automatic test_short_reset();
    record_t band_a;
    record_t band_b;
    band_a = rast_model::make_record(16'd0, 16'd64, 16'd0, 16'd2048, 0, 0);
    band_b = rast_model::make_record(16'd0, 16'd64, 16'd512, 16'd1020, 0, 0);

    for (int cycles = 2; cycles <= 3; cycles++)
      for (int offset = 10; offset <= 14; offset++) begin
        send_record(band_a);
        send(end_flit());
        wait_drained(2000, "band A");
        repeat (16) step();

        send_record(band_b);
        send(end_flit());
        while (source.size() > 0) step();
        while (edge_count < last_take_edge + offset - 1) step();
        if (edge_count != last_take_edge + offset - 1)
          fail($sformatf("band B's end-of-band flit taken too late for offset %0d", offset));
        $display("[%0t] reset of %0d cycles, E1 %0d edges after band B's end-of-band flit", $realtime, cycles, offset);
        pulse_reset(cycles);
        wait_open();
      end

    send_record(band_a);
    send(end_flit());
    send_record(band_b);
    send(end_flit());
    send_band(10);
    wait_drained(4000, "bands after the last reset");
  endtask

  task automatic test_power_up();
    // A random power-up can leave the reset tree out of reset, the sweep under way and the drain idle
    // with a beat in its output register. Every register behind the drain gate's enable and
    // gray_valid is set, so that the enable is known at E1, and the sweep keeps the unknown front
    // from being granted a swap. Each is released before E1 and keeps its value until the design
    // next writes it.
    force dut.u_reset_tree.rst_root = 1'b0;
    force dut.u_reset_tree.rst_chain = 1'b0;
    force dut.u_reset_tree.rst_control = 1'b0;
    force dut.u_reset_tree.rst_front = 1'b0;
    force dut.u_reset_tree.rst_merge = 1'b0;
    force dut.u_reset_tree.rst_drain = 1'b0;
    force dut.u_ctrl.sweep_active = 1'b1;
    force dut.u_ctrl.sweep_address = 7'd77;
    force dut.u_ctrl.drain_waiting = 1'b0;
    force dut.u_ctrl.start_count = 4'd6;
    force dut.u_drain.running = 1'b0;
    force dut.u_drain.outstanding = 3'd0;
    force dut.u_drain.stage_valid[1] = 1'b0;
    force dut.u_drain.stage_valid[2] = 1'b0;
    force dut.u_drain.stage_valid[3] = 1'b0;
    force dut.u_drain.queue_write = 3'd5;
    force dut.u_drain.queue_read = 3'd5;
    force dut.u_drain.gray_valid = 1'b1;
    force dut.u_drain.gray_data = 32'h5A3C_96E1;
    #0.25;
    release dut.u_reset_tree.rst_root;
    release dut.u_reset_tree.rst_chain;
    release dut.u_reset_tree.rst_control;
    release dut.u_reset_tree.rst_front;
    release dut.u_reset_tree.rst_merge;
    release dut.u_reset_tree.rst_drain;
    release dut.u_ctrl.sweep_active;
    release dut.u_ctrl.sweep_address;
    release dut.u_ctrl.drain_waiting;
    release dut.u_ctrl.start_count;
    release dut.u_drain.running;
    release dut.u_drain.outstanding;
    release dut.u_drain.stage_valid[1];
    release dut.u_drain.stage_valid[2];
    release dut.u_drain.stage_valid[3];
    release dut.u_drain.queue_write;
    release dut.u_drain.queue_read;
    release dut.u_drain.gray_valid;
    release dut.u_drain.gray_data;
    if (dut.drain_clock_enable !== 1'b0 && dut.drain_clock_enable !== 1'b1)
      fail($sformatf("drain gate enable is %b before E1", dut.drain_clock_enable));
    if (gray_valid !== 1'b1) fail($sformatf("gray_valid is %b before E1, not the power-up beat", gray_valid));

    // Shortest reset with a beat waiting
    watch_reset = 1'b1;
    band_wait = 1'b1;
    pulse_reset(2);
    $asserton(0, dut);
    if (!gray_at_reset) fail("no gray beat on E1 of the power-up reset");
    wait_open();
    repeat (40) step();

    // Bands after power-up
    send_band(12);
    wait_drained(4000, "first band after power-up");
    send_band(20);
    wait_drained(4000, "second band after power-up");
  endtask

  task automatic test_band_gap();
    record_t first_band [$];
    record_t second_band [$];
    image_t coverage;
    record_stats_t stats;
    int gap;
    int last_row;
    int last_span;
    int first_row;
    int first_span;

    for (int k = 0; k < 30; k++) first_band.push_back(column_record(pick(0, 28), 4, pick(0, 3)));
    for (int k = 0; k < 30; k++) second_band.push_back(column_record(pick(0, 28), 4, pick(0, 3)));

    // Spans of the first band, and the words of its last span and of the second band's first
    first_band_spans = 0;
    foreach (first_band[k]) begin
      rast_model::rasterize(first_band[k], 16'd0, 16'd0, coverage, stats);
      first_band_spans += stats.visited;
    end
    for (int row = 0; row < ROWS; row++)
      for (int span = 0; span < SPANS; span++)
        if (stats.spans[row][span]) begin
          last_row = row;
          last_span = span;
        end
    rast_model::rasterize(second_band[0], 16'd0, 16'd0, coverage, stats);
    first_row = -1;
    for (int row = 0; row < ROWS && first_row < 0; row++)
      for (int span = 0; span < SPANS && first_row < 0; span++)
        if (stats.spans[row][span]) begin
          first_row = row;
          first_span = span;
        end

    first_band_reads = 0;
    last_first_read = -1;
    first_second_read = -1;
    gap_watch = 1'b1;
    foreach (first_band[k]) send_record(first_band[k]);
    send(end_flit());
    foreach (second_band[k]) send_record(second_band[k]);
    send(end_flit());
    wait_drained(4000, "two bands back to back");
    gap_watch = 1'b0;

    if (last_first_read < 0 || first_second_read < 0) begin
      fail($sformatf("merge reads not seen: %0d of %0d in the first buffer, second buffer %s", first_band_reads,
                     first_band_spans, first_second_read < 0 ? "never read" : "read"));
      return;
    end
    if (last_first_address != 7'(4 * last_row + last_span) || first_second_address != 7'(4 * first_row + first_span))
      fail($sformatf("merge read words %0d and %0d, expected the first band's last span %0d and the second band's first %0d",
                     last_first_address, first_second_address, 4 * last_row + last_span, 4 * first_row + first_span));
    gap = int'(first_second_read - last_first_read);
    $display("first band's last span read on edge %0d, second band's first span on edge %0d", last_first_read,
             first_second_read);
    $display("FIGURE band_gap_cycles %0d", gap);
    if (gap > 1) fail($sformatf("%0d edges between the bands' reads, the swap allows 1", gap));
  endtask

  // MAIN SEQUENCE
  // The design's assertions are judged once the first reset has been low for eight cycles.

  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("test=%s", test_name)) test_name = "tile_reset";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[k]) seed = seed * 31 + test_name[k];
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    void'(pick(0, 1));
    $display("test %s seed %0d", test_name, seed);
    errors = 0;
    edge_count = 0;
    beats_taken = 0;
    east_taken = 0;
    bands_ended = 0;
    last_take_edge = -1;
    last_gray_edge = -1;
    last_east_edge = -1;
    resets_seen = 1'b0;
    stray_east_seen = 1'b0;
    stray_gray_seen = 1'b0;
    wrong_beats = 0;
    watch_reset = 1'b0;
    in_reset = 1'b0;
    reset_before = 1'b0;
    band_wait = 1'b0;
    window_open = 1'b0;
    gap_watch = 1'b0;
    clear_image();

    scan_en = 1'b0;
    scan_in = '0;
    chain_in_valid = 1'b0;
    chain_in_data = '0;
    chain_out_ready = 1'b1;
    gray_ready = 1'b1;
    rst_n = 1'b0;

    // The power-up run makes its own first reset.
    if (test_name != "power_up") begin
      repeat (8) step();
      $asserton(0, dut);
      rst_n = 1'b1;
      resets_seen = 1'b0;
      wait_open();
    end

    case (test_name)
      "power_up": test_power_up();
      "tile_reset": test_tile_reset();
      "short_reset": test_short_reset();
      "band_gap": test_band_gap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (50) step();
    if (expected_beats.size() != 0 || expected_east.size() != 0) fail("beats or flits left over at the end");
    $display("%0d bands ended, %0d gray beats and %0d east flits taken", bands_ended, beats_taken, east_taken);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    fail($sformatf("watchdog: %0d core cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
