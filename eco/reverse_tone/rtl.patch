diff -ruN a/rtl/tile/rast_drain.sv b/rtl/tile/rast_drain.sv
--- a/rtl/tile/rast_drain.sv
+++ b/rtl/tile/rast_drain.sv
@@ -4,6 +4,7 @@
   input  logic         rst,
   input  logic         start,
   input  logic         acc_select,
+  input  logic         tone,                 // reverse tone of the band, taken at the start
   input  logic [255:0] mem_rdata,
   output logic         read,
   output logic [6:0]   read_address,
@@ -30,6 +31,8 @@
   logic [127:0] read_word;
 
   // QUANTIZE
+  logic         reverse;
+  logic [15:0]  level [8];
   logic [19:0]  scaled [8];
   logic [31:0]  beat;
 
@@ -45,6 +48,14 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
+      reverse <= 1'b0;
+    end else if (start) begin
+      reverse <= tone;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
       running      <= 1'b0;
       read_address <= 7'd0;
     end else begin
@@ -85,10 +96,11 @@
   assign finished = !running && !stage_valid[1] && !stage_valid[2] && !stage_valid[3];
   assign active = running || outstanding != 3'd0;
 
-  // Gray level min(15, floor((15 c + 2048) / 4096))
+  // Gray level min(15, floor((15 c + 2048) / 4096)), of 4096 - c in reverse tone
   always_comb begin
     for (int pixel = 0; pixel < 8; pixel++) begin
-      scaled[pixel] = {read_word[16*pixel +: 16], 4'b0000} - {4'b0000, read_word[16*pixel +: 16]} + 20'd2048;
+      level[pixel] = reverse ? 16'd4096 - read_word[16*pixel +: 16] : read_word[16*pixel +: 16];
+      scaled[pixel] = {level[pixel], 4'b0000} - {4'b0000, level[pixel]} + 20'd2048;
       beat[4*pixel +: 4] = (scaled[pixel][19:16] != 4'd0) ? 4'd15 : scaled[pixel][15:12];
     end
   end
diff -ruN a/rtl/tile/rast_front.sv b/rtl/tile/rast_front.sv
--- a/rtl/tile/rast_front.sv
+++ b/rtl/tile/rast_front.sv
@@ -9,6 +9,8 @@
   output logic         flit_pop,
   output logic         enable_write,
   output logic         enable_value,
+  output logic         enable_tone,
+  output logic         band_end,
   input  logic         enabled,
   input  logic         acc_select,
   output logic         swap_request,
@@ -58,6 +60,8 @@
 
   assign enable_write = is_enable;
   assign enable_value = flit_data[0];
+  assign enable_tone = flit_data[1];
+  assign band_end = end_pop && enabled;
 
   // END OF BAND
   // The end-of-band flit of an enabled tile leaves the FIFO once setup is empty and is held at the
diff -ruN a/rtl/tile/rast_tile.sv b/rtl/tile/rast_tile.sv
--- a/rtl/tile/rast_tile.sv
+++ b/rtl/tile/rast_tile.sv
@@ -49,6 +49,8 @@
   // FRONT
   logic         enable_write;
   logic         enable_value;
+  logic         enable_tone;
+  logic         band_end;
   logic         swap_request;
   logic         front_idle;
   logic         span_valid;
@@ -59,6 +61,7 @@
 
   // CONTROL
   logic         enabled;
+  logic         drain_tone;
   logic         swap_grant;
   logic         acc_select;
   logic         drain_start;
@@ -138,6 +141,8 @@
     .flit_pop     (flit_pop),
     .enable_write (enable_write),
     .enable_value (enable_value),
+    .enable_tone  (enable_tone),
+    .band_end     (band_end),
     .enabled      (enabled),
     .acc_select   (acc_select),
     .swap_request (swap_request),
@@ -182,6 +187,7 @@
     .rst           (rst_drain),
     .start         (drain_start),
     .acc_select    (acc_select),
+    .tone          (drain_tone),
     .mem_rdata     (mem_rdata),
     .read          (drain_read),
     .read_address  (drain_read_address),
@@ -202,7 +208,9 @@
     .rst_drain           (rst_drain),
     .enable_write        (enable_write),
     .enable_value        (enable_value),
+    .enable_tone         (enable_tone),
     .enabled             (enabled),
+    .band_end            (band_end),
     .swap_request        (swap_request),
     .front_idle          (front_idle),
     .fifo_valid          (flit_valid),
@@ -213,6 +221,7 @@
     .acc_select          (acc_select),
     .drain_start         (drain_start),
     .drain_waiting       (drain_waiting),
+    .drain_tone          (drain_tone),
     .sweep_active        (sweep_active),
     .sweep_address       (sweep_address),
     .front_clock_enable  (front_clock_enable),
diff -ruN a/rtl/tile/rast_tile_ctrl.sv b/rtl/tile/rast_tile_ctrl.sv
--- a/rtl/tile/rast_tile_ctrl.sv
+++ b/rtl/tile/rast_tile_ctrl.sv
@@ -7,7 +7,9 @@
   input  logic       rst_drain,
   input  logic       enable_write,
   input  logic       enable_value,
+  input  logic       enable_tone,
   output logic       enabled,
+  input  logic       band_end,
   input  logic       swap_request,
   input  logic       front_idle,
   input  logic       fifo_valid,
@@ -18,6 +20,7 @@
   output logic       acc_select,
   output logic       drain_start,
   output logic       drain_waiting,         // swapped, drain not started
+  output logic       drain_tone,            // tone of the band whose drain starts
   output logic       sweep_active,
   output logic [6:0] sweep_address,
   output logic       front_clock_enable,
@@ -55,6 +58,36 @@
     end
   end
 
+  // TONE
+  // The next band's enable flit can arrive while the finished band waits for
+  // its swap, and the band after that can end between the swap and the drain
+  // start. The tone is therefore held at the band's end-of-band flit and
+  // passed on at its swap. A drain that starts on the swap's own edge takes
+  // the held copy.
+  logic tone;
+  logic tone_held;
+  logic band_tone;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tone      <= 1'b0;
+      tone_held <= 1'b0;
+      band_tone <= 1'b0;
+    end else begin
+      if (enable_write) begin
+        tone <= enable_tone;
+      end
+      if (band_end) begin
+        tone_held <= tone;
+      end
+      if (swap_grant) begin
+        band_tone <= tone_held;
+      end
+    end
+  end
+
+  assign drain_tone = swap_grant ? tone_held : band_tone;
+
   // BUFFER SWAP
   assign swap_grant = swap_request && drain_finished && !drain_waiting && !sweep_active;
 
diff -ruN a/rtl/top/rast_bin_loader.sv b/rtl/top/rast_bin_loader.sv
--- a/rtl/top/rast_bin_loader.sv
+++ b/rtl/top/rast_bin_loader.sv
@@ -20,6 +20,7 @@
   input  logic [1:0]            bank_release,
   output logic [1:0][7:0][8:0]  part_end,            // end address of each bin
   output logic [1:0][7:0]       part_mask,
+  output logic [1:0][7:0]       part_tone,           // read with a band's first part only
   output logic [1:0]            part_first,
   output logic [1:0]            part_last,
   output logic [1:0][7:0]       part_origin_valid,
@@ -56,6 +57,7 @@
   logic       band_mask_from_packet;
   logic [7:0] pending_mask;
   logic       pending_mask_valid;
+  logic [7:0] tone_next;             // tone mask for the next band to bind
   logic [7:0] pending_origin_valid;
   logic [7:0][31:0] pending_origin;
 
@@ -76,6 +78,7 @@
   logic [7:0] packet_origin;
   logic [7:0] bind_mask;
   logic [7:0] mask_now;
+  logic [7:0] bind_tone;
   logic [1:0] handoff_bank;
 
   assign active       = beat_valid && !closing && !abort;
@@ -110,6 +113,7 @@
   end
 
   assign mask_now = bind_set ? bind_mask : band_mask;
+  assign bind_tone = packet_mask ? payload[23:16] : tone_next;
   assign handoff_bank = handoff ? (load_bank ? 2'b10 : 2'b01) : 2'b00;
 
   assign bank_write   = write_record;
@@ -248,6 +252,26 @@
     end
   end
 
+  // TONE
+  // The tone mask binds by the enable mask's rule with one register. A band
+  // copies it into its bank at the bind, so a packet can replace it at once,
+  // and a dropped band leaves it as the next band's.
+  always_ff @(posedge group_clk) begin
+    if (reset) begin
+      tone_next <= 8'h00;
+    end else if (packet_mask) begin
+      tone_next <= payload[23:16];
+    end
+  end
+
+  always_ff @(posedge group_clk) begin
+    if (reset) begin
+      part_tone <= '0;
+    end else if (bind_set) begin
+      part_tone[load_bank] <= bind_tone;
+    end
+  end
+
   // ORIGINS
   always_ff @(posedge group_clk) begin
     if (reset) begin
diff -ruN a/rtl/top/rast_broadcaster.sv b/rtl/top/rast_broadcaster.sv
--- a/rtl/top/rast_broadcaster.sv
+++ b/rtl/top/rast_broadcaster.sv
@@ -9,6 +9,7 @@
   output logic [1:0]            bank_release,
   input  logic [1:0][7:0][8:0]  part_end,
   input  logic [1:0][7:0]       part_mask,
+  input  logic [1:0][7:0]       part_tone,
   input  logic [1:0]            part_first,
   input  logic [1:0]            part_last,
   input  logic [1:0][7:0]       part_origin_valid,
@@ -54,6 +55,7 @@
   logic [2:0]       enable_index;
   logic [7:0]       origins_left;
   logic [7:0]       mask_sent;
+  logic [7:0]       tone_sent;
   logic [2:0]       credits;
 
   // ISSUE STAGE REGISTER
@@ -66,6 +68,7 @@
   logic [2:0]       issue_hop;
   logic             issue_broadcast;
   logic [31:0]      issue_payload;
+  logic             issue_tone;          // payload bit 1 of an enable flit
 
   // SEND STAGE REGISTER
   logic             send_valid;
@@ -80,9 +83,11 @@
   logic [7:0][8:0]  start_address;
   logic [7:0][8:0]  end_address;         // copied when the part starts
   logic [7:0]       mask;
+  logic [7:0]       tone;
   logic             part_ready;
 
   assign mask       = part_mask[bank];
+  assign tone       = part_tone[bank];
   assign part_ready = bank_full[bank];
 
   always_comb begin
@@ -224,7 +229,7 @@
         end
         PHASE_PUSH: begin
           if (push_now) begin
-            phase <= (mask != mask_sent) ? PHASE_ENABLE : after_config;
+            phase <= (mask != mask_sent || tone != tone_sent) ? PHASE_ENABLE : after_config;
           end
         end
         PHASE_ENABLE: begin
@@ -311,6 +316,7 @@
       enable_index <= 3'd0;
       origins_left <= 8'd0;
       mask_sent    <= 8'hFF;
+      tone_sent    <= 8'h00;
     end else begin
       if (load_part) begin
         enable_index <= 3'd0;
@@ -321,6 +327,7 @@
       end
       if (issue_enable && (enable_index == 3'd7)) begin
         mask_sent <= mask;
+        tone_sent <= tone;
       end
       if (issue_origin) begin
         origins_left <= origins_left & ~origin_pick;
@@ -385,6 +392,10 @@
     end
   end
 
+  always_ff @(posedge group_clk) begin
+    issue_tone <= issue_enable && tone[enable_index];
+  end
+
   // SEND STAGE
   always_ff @(posedge group_clk) begin
     if (reset) begin
@@ -400,7 +411,7 @@
     send_kind      <= issue_kind;
     send_hop       <= issue_hop;
     send_broadcast <= issue_broadcast;
-    send_payload   <= issue_payload;
+    send_payload   <= {issue_payload[31:2], issue_payload[1] || issue_tone, issue_payload[0]};
   end
 
 endmodule
diff -ruN a/rtl/top/rast_core.sv b/rtl/top/rast_core.sv
--- a/rtl/top/rast_core.sv
+++ b/rtl/top/rast_core.sv
@@ -110,6 +110,7 @@
   logic [1:0]            bank_release;
   logic [1:0][7:0][8:0]  part_end;
   logic [1:0][7:0]       part_mask;
+  logic [1:0][7:0]       part_tone;
   logic [1:0]            part_first;
   logic [1:0]            part_last;
   logic [1:0][7:0]       part_origin_valid;
@@ -130,6 +131,7 @@
     .bank_release      (bank_release),
     .part_end          (part_end),
     .part_mask         (part_mask),
+    .part_tone         (part_tone),
     .part_first        (part_first),
     .part_last         (part_last),
     .part_origin_valid (part_origin_valid),
@@ -156,6 +158,7 @@
     .bank_release      (bank_release),
     .part_end          (part_end),
     .part_mask         (part_mask),
+    .part_tone         (part_tone),
     .part_first        (part_first),
     .part_last         (part_last),
     .part_origin_valid (part_origin_valid),
