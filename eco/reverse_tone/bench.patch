--- a/tb/rast_tb.sv
+++ b/tb/rast_tb.sv
@@ -60,6 +60,8 @@
   realtime fab_period;
   realtime fab_phase;
   int watchdog_cycles;
+  string tone_name;
+  logic [7:0] workload_tone;
 
   // STIMULUS GENERATION
 
@@ -516,17 +518,21 @@
     logic [15:0] origin_x [TILES];
     logic [15:0] origin_y [TILES];
     logic [7:0] mask;
+    logic [7:0] tone;
+    int source;                    // source band of the beats, for the typed pixel checks
     band_image alternatives [$];   // other acceptable results, fabric reset in a split band
 
     // Expected beats of a band from its first `limit` records (all when negative).
     static function band_image build(int number, const ref record_t records [TILES][$],
                                      input logic [15:0] origin_x [TILES], input logic [15:0] origin_y [TILES],
-                                     input logic [7:0] mask, input int limit);
+                                     input logic [7:0] mask, input logic [7:0] tone, input int limit);
       band_image band;
       int taken;
       band = new();
       band.number = number;
       band.mask = mask;
+      band.tone = tone;
+      band.source = -1;
       band.origin_x = origin_x;
       band.origin_y = origin_y;
       foreach (band.beats[beat]) band.beats[beat] = '0;
@@ -542,7 +548,7 @@
         end
         if (mask[tile])
           for (int beat = 0; beat < BEATS; beat++)
-            band.beats[beat][32 * tile +: 32] = rast_model::lane_word(accumulated, beat);
+            band.beats[beat][32 * tile +: 32] = rast_model::lane_word(accumulated, beat, tone[tile]);
       end
       return band;
     endfunction
@@ -601,22 +607,31 @@
   logic [15:0] force_origin_x [TILES];
   logic [15:0] force_origin_y [TILES];
   logic [7:0] force_mask;
+  logic [7:0] force_tone;
   bit pending_origin [TILES];
   logic [15:0] pending_origin_x [TILES];
   logic [15:0] pending_origin_y [TILES];
   bit pending_mask;
   logic [7:0] pending_mask_value;
+  logic [7:0] pending_tone_value;
   record_t band_records [TILES][$];
   logic [15:0] band_origin_x [TILES];
   logic [15:0] band_origin_y [TILES];
   logic [7:0] band_mask;
+  logic [7:0] band_tone;
   bit band_bound;
   int band_record_count;
   int band_beat_count;
   int band_number;
   bit mid_band;
   bit discarding;
-  bit config_uncertain;
+  // A fabric reset loses the beats in the FIFO, so a packet taken in the last FIFO_REACH beats before it may be
+  // lost. Such a packet must be sent again before the next band binds.
+  localparam int FIFO_REACH = 16;
+  longint mask_taken_at;
+  longint origin_taken_at [TILES];
+  bit mask_uncertain;
+  bit origin_uncertain [TILES];
   bit core_in_reset;
   band_image expected [$];
 
@@ -632,20 +647,23 @@
       force_origin_x[tile] = '0;
       force_origin_y[tile] = '0;
       pending_origin[tile] = 1'b0;
+      origin_taken_at[tile] = -1000;
+      origin_uncertain[tile] = 1'b0;
     end
     force_mask = 8'hFF;
+    force_tone = 8'h00;
     pending_mask = 1'b0;
-    config_uncertain = 1'b0;
+    mask_taken_at = -1000;
+    mask_uncertain = 1'b0;
   endfunction
 
   function automatic void bind_config();
-    if (config_uncertain) begin
-      bit complete;
-      complete = pending_mask;
-      for (int tile = 0; tile < TILES; tile++) complete &= pending_origin[tile];
-      if (!complete) fail("stimulus: band after a fabric reset without a full configuration");
-      config_uncertain = 1'b0;
-    end
+    bit complete;
+    complete = pending_mask || !mask_uncertain;
+    for (int tile = 0; tile < TILES; tile++) complete &= pending_origin[tile] || !origin_uncertain[tile];
+    if (!complete) fail("stimulus: band after a fabric reset without the packets that the reset may have lost");
+    mask_uncertain = 1'b0;
+    for (int tile = 0; tile < TILES; tile++) origin_uncertain[tile] = 1'b0;
     for (int tile = 0; tile < TILES; tile++) begin
       if (pending_origin[tile]) begin
         force_origin_x[tile] = pending_origin_x[tile];
@@ -653,11 +671,15 @@
       end
       pending_origin[tile] = 1'b0;
     end
-    if (pending_mask) force_mask = pending_mask_value;
+    if (pending_mask) begin
+      force_mask = pending_mask_value;
+      force_tone = pending_tone_value;
+    end
     pending_mask = 1'b0;
     band_origin_x = force_origin_x;
     band_origin_y = force_origin_y;
     band_mask = force_mask;
+    band_tone = force_tone;
     band_bound = 1'b1;
   endfunction
 
@@ -675,10 +697,13 @@
           pending_origin[beat.dest] = 1'b1;
           pending_origin_x[beat.dest] = beat.data[31:16];
           pending_origin_y[beat.dest] = beat.data[47:32];
+          origin_taken_at[beat.dest] = fab_accepted;
         end
         4'd2: begin
           pending_mask = 1'b1;
           pending_mask_value = beat.data[15:8];
+          pending_tone_value = beat.data[23:16];
+          mask_taken_at = fab_accepted;
         end
         default: ;
       endcase
@@ -689,7 +714,9 @@
     end
     if (beat.last) begin
       if (!band_bound) bind_config();
-      expected.push_back(band_image::build(band_number, band_records, band_origin_x, band_origin_y, band_mask, -1));
+      expected.push_back(band_image::build(band_number, band_records, band_origin_x, band_origin_y, band_mask,
+                                           band_tone, -1));
+      expected[$].source = presented_band;
       band_number++;
       clear_band();
     end
@@ -701,10 +728,14 @@
       band_image band;
       int loaded;
       loaded = band_record_count;
-      band = band_image::build(band_number, band_records, band_origin_x, band_origin_y, band_mask, loaded);
-      for (int taken = loaded - 1; taken >= loaded - 16; taken--)
+      band = band_image::build(band_number, band_records, band_origin_x, band_origin_y, band_mask, band_tone,
+                               loaded);
+      band.source = presented_band;
+      for (int taken = loaded - 1; taken >= loaded - 16; taken--) begin
         band.alternatives.push_back(band_image::build(band_number, band_records, band_origin_x, band_origin_y,
-                                               band_mask, taken));
+                                               band_mask, band_tone, taken));
+        band.alternatives[$].source = presented_band;
+      end
       expected.push_back(band);
       $display("[%0t] fabric reset completes band %0d with %0d to %0d records", $realtime, band_number,
                loaded - 16, loaded);
@@ -715,7 +746,9 @@
     clear_band();
     mid_band = 1'b0;
     discarding = 1'b0;
-    config_uncertain = 1'b1;
+    mask_uncertain |= (fab_accepted - mask_taken_at <= FIFO_REACH);
+    for (int tile = 0; tile < TILES; tile++)
+      origin_uncertain[tile] |= (fab_accepted - origin_taken_at[tile] <= FIFO_REACH);
   endfunction
 
   // SERIALIZER MONITOR (clk_core)
@@ -731,6 +764,7 @@
   int core_low_cycles;
   int core_fall_edges = 1000;      // clk_core edges since rst_core_n fell, the first edge after the fall being 1
   bit core_reset_window;           // within the 12 edges in which ser_tvalid may still show a beat from before
+  int window_beats;                // beats taken in that window after the pin has risen again
   longint last_beat_cycle;
   bit ready_random;
   int ready_percent;
@@ -753,6 +787,7 @@
     // Beats within 12 edges of the pin's fall are not judged, even once the pin has risen again: the core's reset
     // acts some cycles after the pin, so a short pulse can end before it, and every band not yet sent is lost.
     if (rst_core_n && !core_reset_window && ser_tvalid === 1'b1 && ser_tready === 1'b1) check_beat();
+    if (rst_core_n && core_reset_window && ser_tvalid === 1'b1 && ser_tready === 1'b1) window_beats++;
 
     previous_valid = (ser_tvalid === 1'b1);
     previous_ready = (ser_tready === 1'b1);
@@ -784,6 +819,7 @@
     foreach (live[k]) if (live[k].beats[beat_index] === ser_tdata) still.push_back(live[k]);
     if (still.size() == 0) report_mismatch(live[0]);
     else live = still;
+    check_typed_pixels(live[0]);
     if (ser_tlast !== (beat_index == BEATS - 1))
       fail($sformatf("ser_tlast=%b on beat %0d of band %0d", ser_tlast, beat_index, live[0].number));
     beat_index++;
@@ -807,8 +843,9 @@
           shown++;
           $display("  band %0d tile %0d beat %0d pixel row %0d column %0d: expected gray %0d, got %0d",
                    band.number, tile, beat_index, beat_index / 4, 8 * (beat_index % 4) + pixel, want, got);
-          $display("  tile %0d origin (%0d, %0d) enabled %b, %0d records:", tile, band.origin_x[tile],
-                   band.origin_y[tile], band.mask[tile], band.records[tile].size());
+          $display("  tile %0d origin (%0d, %0d) enabled %b, reverse tone %b, %0d records:", tile,
+                   band.origin_x[tile], band.origin_y[tile], band.mask[tile], band.tone[tile],
+                   band.records[tile].size());
           foreach (band.records[tile][k]) if (k < 12) $display("    %s", record_text(band.records[tile][k]));
         end
       end
@@ -817,6 +854,36 @@
                    beat_index, band.number, band.beats[beat_index], ser_tdata));
   endfunction
 
+  // TYPED PIXELS
+
+  // Gray values typed from the specification for single pixels of chosen source bands, checked on the port
+  // apart from the model.
+  typedef struct {
+    int source;
+    int tile;
+    int row;
+    int column;
+    int gray;
+  } typed_pixel_t;
+
+  typed_pixel_t typed_pixels [$];
+  int typed_checked;
+
+  function automatic void check_typed_pixels(band_image band);
+    foreach (typed_pixels[k]) begin
+      typed_pixel_t pixel;
+      logic [3:0] got;
+      pixel = typed_pixels[k];
+      if (pixel.source != band.source || 4 * pixel.row + pixel.column / 8 != beat_index) continue;
+      got = ser_tdata[32 * pixel.tile + 4 * (pixel.column % 8) +: 4];
+      typed_checked++;
+      if (got !== 4'(pixel.gray))
+        fail($sformatf("band %0d tile %0d pixel row %0d column %0d: gray %0d, the specification gives %0d (tone %b)",
+                       band.number, pixel.tile, pixel.row, pixel.column, got, pixel.gray,
+                       band.tone[pixel.tile]));
+    end
+  endfunction
+
   // RESET CHECKS
 
   int fab_edges_in_reset;
@@ -931,8 +998,9 @@
     stimulus::plan_origin_y[tile] = y;
   endfunction
 
-  function automatic void put_mask(logic [7:0] mask);
-    band_beats.push_back('{data: {112'b0, mask, 4'b0, 4'd2}, dest: 3'(pick(0, 7)), user: 1'b1, last: 1'b0});
+  function automatic void put_mask(logic [7:0] mask, logic [7:0] tone = 8'h00, int dest = -1);
+    if (dest < 0) dest = pick(0, 7);
+    band_beats.push_back('{data: {104'b0, tone, mask, 4'b0, 4'd2}, dest: 3'(dest), user: 1'b1, last: 1'b0});
   endfunction
 
   function automatic void put_noop(logic [3:0] kind, bit last);
@@ -951,16 +1019,24 @@
     for (int tile = 0; tile < TILES; tile++) put_random_origin(tile);
   endfunction
 
-  // Ends the band on its last beat, or with a flush when it is empty.
-  function automatic int send_band();
+  // Ends the band on its last beat, or with a flush when it is empty. With `first` set the band goes ahead of
+  // every band still queued.
+  function automatic int send_band(bit first = 1'b0);
     int id;
     if (band_beats.size() == 0) put_noop(4'd0, 1'b1);
     band_beats[$].last = 1'b1;
     id = next_band_id++;
     sent_bands[id] = band_beats;
-    foreach (band_beats[k]) begin
-      source_queue.push_back(band_beats[k]);
-      source_band.push_back(id);
+    if (first) begin
+      for (int k = band_beats.size() - 1; k >= 0; k--) begin
+        source_queue.push_front(band_beats[k]);
+        source_band.push_front(id);
+      end
+    end else begin
+      foreach (band_beats[k]) begin
+        source_queue.push_back(band_beats[k]);
+        source_band.push_back(id);
+      end
     end
     band_beats.delete();
     return id;
@@ -1012,6 +1088,7 @@
     rast_sim_pkg::clear_counts();
     for (int band = 0; band < bands; band++) begin
       record_t shapes [$];
+      if (band == 0 && workload_tone != 8'h00) put_mask(8'hFF, workload_tone, 0);
       for (int tile = 0; tile < TILES; tile++) begin
         int shift_x;
         int shift_y;
@@ -1280,11 +1357,13 @@
   endtask
 
   task automatic test_stalls();
+    logic [7:0] tones [10] = '{8'hFF, 8'h00, 8'h5A, 8'hA5, 8'h00, 8'h0F, 8'hF0, 8'h00, 8'hFF, 8'h00};
     ready_random = 1'b1;
     gap_percent = 20;
     gap_burst = 12;
     for (int band = 0; band < 10; band++) begin
       ready_percent = (band % 3 == 0) ? 90 : (band % 3 == 1) ? 50 : 10;
+      put_mask(8'hFF, tones[band]);
       put_all_origins();
       for (int tile = 0; tile < TILES; tile++) begin
         int count;
@@ -1310,12 +1389,12 @@
     for (int tile = 0; tile < TILES; tile++)
       for (int k = 0; k < 12; k++) put_record(tile, stimulus::full_rate_record(tile, 6, 0, 3));
     void'(send_band());
-    put_mask(8'b1101_1011);
+    put_mask(8'b1101_1011, 8'b0010_0101);
     for (int tile = 0; tile < TILES; tile++)
       for (int k = 0; k < 3; k++) put_record(tile, stimulus::valid_geometry(tile, 0, 40));
     // After a record: applies to the next band
     put_random_origin(3);
-    put_mask(8'b1101_1111);
+    put_mask(8'b1101_1111, 8'b1010_0001);
     void'(send_band());
 
     // Tile 5 gets a new origin while disabled
@@ -1325,13 +1404,13 @@
     void'(send_band());
 
     // All tiles disabled, records dropped
-    put_mask(8'h00);
+    put_mask(8'h00, 8'hFF);
     put_noop(4'd0, 1'b0);
     for (int tile = 0; tile < TILES; tile++) put_record(tile, stimulus::full_rate_record(tile, 4, 0, 3));
     void'(send_band());
 
     // Overridden packets, reserved types, then everything enabled
-    put_mask(8'h0F);
+    put_mask(8'h0F, 8'hF0);
     put_random_origin(6);
     put_noop(4'd7, 1'b0);
     put_mask(8'hFF);
@@ -1376,15 +1455,16 @@
     wait_drained(30000);
   endtask
 
-  function automatic void put_config_band(int records_per_bin, int rows);
+  function automatic void put_config_band(int records_per_bin, int rows, logic [7:0] tone = 8'h00);
     put_all_origins();
-    put_mask(8'hFF);
+    put_mask(8'hFF, tone);
     for (int tile = 0; tile < TILES; tile++)
       for (int k = 0; k < records_per_bin; k++) put_record(tile, stimulus::full_rate_record(tile, rows, 0, 3));
   endfunction
 
   task automatic test_core_reset();
     int id;
+    int window_start;
     // Mid-band reset: the source finishes the band, then sends it again
     for (int band = 0; band < 4; band++) begin
       put_config_band(6, 3);
@@ -1450,6 +1530,60 @@
       void'(send_band());
       wait_drained(30000);
     end
+
+    // Tones and a partial mask in force, a reset while the tiles merge and the output streams, then a band
+    // with no mask packet: every tile enabled and in normal tone
+    put_all_origins();
+    put_mask(8'b0111_1110, 8'hA5);
+    for (int tile = 0; tile < TILES; tile++)
+      for (int k = 0; k < 5; k++) put_record(tile, stimulus::full_rate_record(tile, 4, 0, 3));
+    void'(send_band());
+    put_config_band(5, 4, 8'h5A);
+    void'(send_band());
+    put_config_band(5, 4, 8'hFF);
+    void'(send_band());
+    wait_source_empty();
+    while (beat_index == 0) @(posedge clk_core);
+    wait_core(pick(0, 100));
+    pulse_core_reset(pick(8, 40));
+    put_all_origins();
+    put_random_records(3);
+    void'(send_band());
+    wait_drained(30000);
+
+    // Every tile reversed, a reset while the tiles merge, then the same packet offered in the first clk_fab
+    // cycle after the pin rises. The reset must have cleared the last tone mask sent, or no enable flit goes out.
+    for (int band = 0; band < 2; band++) begin
+      put_config_band(8, 4, 8'hFF);
+      void'(send_band());
+    end
+    wait_source_empty();
+    wait_core(pick(40, 200));
+    pulse_core_reset(pick(8, 30));
+    put_mask(8'hFF, 8'hFF);
+    put_all_origins();
+    put_random_records(3);
+    void'(send_band());
+    @(posedge clk_fab);
+    #0.01;
+    if (fab_tvalid !== 1'b1 || fab_tuser !== 1'b1 || fab_tdata[3:0] !== 4'd2)
+      fail("stimulus: the mask packet was not offered in the first clk_fab cycle after the core reset");
+    wait_drained(30000);
+
+    // A pulse of 8 cycles while the output streams, so that beats are still taken after the pin has risen
+    for (int band = 0; band < 3; band++) begin
+      put_config_band(4, 2, 8'h0F);
+      void'(send_band());
+    end
+    wait_source_empty();
+    while (beat_index == 0) @(posedge clk_core);
+    wait_core(pick(0, 60));
+    window_start = window_beats;
+    pulse_core_reset(8);
+    put_config_band(4, 2, 8'hF0);
+    void'(send_band());
+    wait_drained(30000);
+    $display("%0d beats taken after the pin rose, within 12 edges of its fall", window_beats - window_start);
   endtask
 
   task automatic test_fab_reset();
@@ -1475,9 +1609,9 @@
     void'(send_band());
     wait_drained(30000);
 
-    // Split band cut in its second part: completed with what was loaded
+    // Split band cut in its second part: completed with what was loaded, in its own tone
     put_all_origins();
-    put_mask(8'hFF);
+    put_mask(8'hFF, 8'hE7);
     for (int k = 0; k < 420; k++) begin
       int tile;
       tile = (k * TILES) / 420;
@@ -1499,6 +1633,217 @@
       pulse_fab_reset(pick(7, 10), slot);
       repeat (20) @(posedge clk_fab);
     end
+
+    // Tones in force through a reset that drops a band without a mask packet. The band after it has none
+    // either, so it keeps the tone mask and the tiles' tones.
+    put_config_band(5, 2, 8'h69);
+    void'(send_band());
+    target = band_number + 1;
+    put_all_origins();
+    for (int tile = 0; tile < TILES; tile++)
+      for (int k = 0; k < 6; k++) put_record(tile, stimulus::full_rate_record(tile, 3, 0, 3));
+    void'(send_band());
+    while (!(band_number == target && band_beat_count > 30)) @(posedge clk_fab);
+    pulse_fab_reset(pick(6, 20));
+    put_all_origins();
+    put_random_records(4);
+    void'(send_band());
+    wait_drained(30000);
+
+    // A dropped band whose mask packet changes the tone: the packet stays in force for the next band
+    target = band_number;
+    put_all_origins();
+    put_mask(8'hFF, 8'h0F);
+    for (int tile = 0; tile < TILES; tile++)
+      for (int k = 0; k < 6; k++) put_record(tile, stimulus::full_rate_record(tile, 3, 0, 3));
+    void'(send_band());
+    while (!(band_number == target && band_beat_count > 30)) @(posedge clk_fab);
+    pulse_fab_reset(pick(6, 20));
+    put_all_origins();
+    put_random_records(4);
+    void'(send_band());
+    wait_drained(30000);
+
+    // A reset in the middle of traffic, with a mask packet offered in the first clk_fab cycle after the pin
+    // rises. The band queued behind the dropped one carries no packet and takes the new tone. Both keep the
+    // dropped band's origins, which their records were drawn for.
+    put_config_band(5, 2, 8'hC3);
+    void'(send_band());
+    target = band_number + 1;
+    put_all_origins();
+    for (int tile = 0; tile < TILES; tile++)
+      for (int k = 0; k < 6; k++) put_record(tile, stimulus::full_rate_record(tile, 3, 0, 3));
+    void'(send_band());
+    put_random_records(3);
+    void'(send_band());
+    while (!(band_number == target && band_beat_count > 30)) @(posedge clk_fab);
+    pulse_fab_reset(pick(6, 20));
+    put_mask(8'hFF, 8'h3C);
+    put_random_records(3);
+    void'(send_band(1'b1));
+    @(posedge clk_fab);
+    #0.01;
+    if (fab_tvalid !== 1'b1 || fab_tuser !== 1'b1 || fab_tdata[3:0] !== 4'd2)
+      fail("stimulus: the mask packet was not offered in the first clk_fab cycle after the fabric reset");
+    wait_drained(30000);
+  endtask
+
+  // REVERSE TONE
+
+  function automatic void put_random_records(int count);
+    for (int tile = 0; tile < TILES; tile++)
+      for (int k = 0; k < count; k++) put_record(tile, stimulus::valid_geometry(tile, pick(0, 11), 40));
+  endfunction
+
+  // Exact coverage in one pixel, from the same rectangles as the gray step pads
+  function automatic void put_pixel_area(int tile, int row, int column, int amount);
+    record_t pads [$];
+    stimulus::pad_pixel(tile, row, column, amount, pads);
+    foreach (pads[k]) put_record(tile, pads[k]);
+  endfunction
+
+  // Set between clk_core edges. A change made on an edge can reach the monitor and the design on different sides
+  // of it in Verilator.
+  task automatic drive_ready(bit value);
+    @(negedge clk_core);
+    ser_tready = value;
+  endtask
+
+  function automatic void expect_gray(int source, int tile, int row, int column, int gray);
+    typed_pixels.push_back('{source: source, tile: tile, row: row, column: column, gray: gray});
+  endfunction
+
+  task automatic test_tone();
+    int columns [9] = '{2, 3, 4, 6, 7, 9, 11, 13, 20};
+    int normal [9] = '{15, 0, 8, 8, 0, 15, 7, 8, 0};
+    int reverse [9] = '{0, 15, 8, 8, 15, 0, 8, 7, 15};
+    logic [7:0] figure_mask [3] = '{8'hFF, 8'hFF, 8'b1111_1101};
+    logic [7:0] figure_tone [3] = '{8'hFF, 8'h55, 8'hAA};
+
+    // Typed figures. The first band follows the power-up reset with every tile reversed. Per tile and row:
+    // full pixel, an empty neighbour, half a pixel by a rectangle and by a diagonal with its empty neighbour, a
+    // saturated pixel, 2047 u, 2049 u and an untouched pixel. Tile 1 is disabled and reversed in the last band.
+    for (int band = 0; band < 3; band++) begin
+      int id;
+      put_mask(figure_mask[band], figure_tone[band]);
+      put_all_origins();
+      for (int tile = 0; tile < TILES; tile++) begin
+        int row;
+        row = 4 * tile + band;
+        put_pixel_area(tile, row, 2, 4096);
+        put_pixel_area(tile, row, 4, 2048);
+        put_record(tile, stimulus::local_record(tile, 64 * row, 64 * row + 64, 64 * 6, 64 * 7, 4096, 0));
+        put_pixel_area(tile, row, 9, 4096);
+        put_pixel_area(tile, row, 9, 4096);
+        put_pixel_area(tile, row, 11, 2047);
+        put_pixel_area(tile, row, 13, 2049);
+      end
+      id = send_band();
+      for (int tile = 0; tile < TILES; tile++)
+        foreach (columns[k])
+          expect_gray(id, tile, 4 * tile + band, columns[k],
+                      !figure_mask[band][tile] ? 0 : figure_tone[band][tile] ? reverse[k] : normal[k]);
+    end
+
+    // Tone changes with the enable mask unchanged, back to normal, then a band without a packet
+    put_mask(8'hFF, 8'h3C);
+    put_random_records(3);
+    void'(send_band());
+    put_mask(8'hFF, 8'h00);
+    put_random_records(3);
+    void'(send_band());
+    put_random_records(3);
+    void'(send_band());
+
+    // An overridden tone, and a packet after a record that applies to the next band
+    put_mask(8'hFF, 8'hFF);
+    put_mask(8'hFF, 8'h0F);
+    put_random_records(2);
+    put_mask(8'hFF, 8'hF0);
+    put_random_records(1);
+    void'(send_band());
+    put_random_records(3);
+    void'(send_band());
+
+    // A packet in an empty band applies to that band and stays in force
+    put_mask(8'hFF, 8'h81);
+    void'(send_band());
+    put_random_records(3);
+    void'(send_band());
+
+    // Mixed tones with tile 4 disabled and its tone bit flipping, then tile 4 alone in reverse tone
+    put_mask(8'b1110_1111, 8'b0101_1010);
+    put_random_records(3);
+    void'(send_band());
+    put_mask(8'b1110_1111, 8'b1011_0101);
+    put_random_records(3);
+    void'(send_band());
+    put_mask(8'hFF, 8'b0001_0000);
+    put_random_records(3);
+    void'(send_band());
+
+    // A disable in normal tone that follows a busy band in reverse tone
+    put_mask(8'hFF, 8'hFF);
+    for (int k = 0; k < 20; k++) put_record(6, stimulus::full_rate_record(6, 8, 0, 3));
+    void'(send_band());
+    put_mask(8'b1011_1111, 8'h00);
+    put_random_records(2);
+    void'(send_band());
+    wait_drained(30000);
+
+    // Short bins, some empty, with every tone flipped each band and the output stalled. Each swap then waits on
+    // the previous drain, and the next band's enable flit reaches the tile before the swap.
+    drive_ready(1'b0);
+    for (int band = 0; band < 8; band++) begin
+      if (band < 4) put_mask(8'hFF, (band % 2 == 1) ? 8'hFF : 8'h00);
+      else put_mask(8'hFF, (band % 2 == 1) ? 8'hA5 : 8'h5A);
+      for (int tile = 0; tile < TILES; tile++) begin
+        int count;
+        count = pick(0, 2);
+        for (int k = 0; k < count; k++) put_record(tile, stimulus::random_word_record(tile, 8));
+      end
+      void'(send_band());
+    end
+    wait_core(1500);
+    drive_ready(1'b1);
+    wait_drained(30000);
+
+    // Busy bins, then a band in the other tone whose bin is empty or holds one short record, so that its end
+    // reaches the tile between the busy band's swap and its drain start. The next busy band takes the second
+    // tone, so that at that drain start neither the held nor the latest tone is the busy band's own.
+    for (int round = 0; round < 6; round++) begin
+      logic [7:0] busy_tone;
+      busy_tone = (round < 3) ? ((round % 2 == 1) ? 8'hFF : 8'h00) : ((round % 2 == 1) ? 8'h69 : 8'h96);
+      put_mask(8'hFF, busy_tone);
+      put_all_origins();
+      for (int tile = 0; tile < TILES; tile++)
+        for (int k = 0; k < 7; k++) put_record(tile, stimulus::full_rate_record(tile, 8, 0, 3));
+      void'(send_band());
+      put_mask(8'hFF, ~busy_tone);
+      for (int tile = 0; tile < TILES; tile++)
+        if (round % 3 == 1 || (round % 3 == 2 && tile % 2 == 0))
+          put_record(tile, stimulus::random_word_record(tile, 8));
+      void'(send_band());
+    end
+    wait_drained(30000);
+
+    // A band of two parts in one tone, then a light band in another
+    put_mask(8'hFF, 8'hC3);
+    put_all_origins();
+    for (int k = 0; k < 300; k++) begin
+      int tile;
+      tile = (k * TILES) / 300;
+      put_record(tile, stimulus::random_word_record(tile, 1));
+    end
+    void'(send_band());
+    put_mask(8'hFF, 8'h3C);
+    put_random_records(2);
+    void'(send_band());
+    wait_drained(30000);
+
+    $display("typed pixels: %0d of %0d checked", typed_checked, typed_pixels.size());
+    if (typed_checked != typed_pixels.size())
+      fail($sformatf("only %0d of %0d typed pixels were checked", typed_checked, typed_pixels.size()));
   endtask
 
   // MODEL ACCURACY
@@ -1507,6 +1852,7 @@
     int failures;
     failures = accuracy::check_cases("tests/cases/trapezoids.txt");
     failures += accuracy::check_random();
+    failures += accuracy::check_tones();
     if (failures != 0) fail($sformatf("model accuracy: %0d failures", failures));
   endtask
 
@@ -1727,6 +2073,29 @@
       return failures;
     endfunction
 
+    // Reverse tone: 15 minus the normal level at every c but 2048, where both give 8.
+    static function int check_tones();
+      int failures;
+      failures = 0;
+      for (int value = 0; value <= FULL; value++) begin
+        int level;
+        level = (value == 2048) ? 8 : 15 - rast_model::gray(value);
+        if (rast_model::reverse_gray(value) != level ||
+            rast_model::tone_gray(value, 1'b0) != rast_model::gray(value)) begin
+          $display("BENCH FAIL reverse tone at c = %0d: %0d, the specification gives %0d", value,
+                   rast_model::reverse_gray(value), level);
+          failures++;
+        end
+      end
+      if (rast_model::gray(2048) != 8 || rast_model::reverse_gray(0) != 15 ||
+          rast_model::reverse_gray(FULL) != 0) begin
+        $display("BENCH FAIL reverse tone at c = 0, 2048 or 4096");
+        failures++;
+      end
+      $display("accuracy: reverse tone at every c from 0 to 4096, %0d failures", failures);
+      return failures;
+    endfunction
+
   endclass
 
   // MAIN SEQUENCE
@@ -1742,6 +2111,8 @@
       foreach (test_name[k]) seed = seed * 31 + test_name[k];
     end
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
+    if (!$value$plusargs("tone=%s", tone_name)) tone_name = "normal";
+    workload_tone = (tone_name == "reverse") ? 8'hFF : 8'h00;
     fab_period = 1.25 * core_period;
     stimulus::random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
     stimulus::timing_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
@@ -1769,6 +2140,8 @@
     previous_valid = 1'b0;
     previous_ready = 1'b0;
     core_low_cycles = 0;
+    window_beats = 0;
+    typed_checked = 0;
     fab_edges_in_reset = 0;
     core_side_open = 1'b0;
     fab_reopen_pending = 1'b0;
@@ -1778,7 +2151,8 @@
     end
     default_config();
     clear_band();
-    $display("test %s seed %0d clk_fab phase %.3f ns", test_name, seed, fab_phase);
+    $display("test %s seed %0d clk_fab phase %.3f ns, workload tone %s", test_name, seed, fab_phase, tone_name);
+    if (tone_name != "normal" && tone_name != "reverse") fail($sformatf("unknown tone %s", tone_name));
 
     scan_en = 1'b0;
     scan_in = '0;
@@ -1813,6 +2187,7 @@
       "core_reset": test_core_reset();
       "fab_reset": test_fab_reset();
       "accuracy": test_accuracy();
+      "tone": test_tone();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
