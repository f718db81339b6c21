--- a/tb/rast_model_pkg.sv
+++ b/tb/rast_model_pkg.sv
@@ -294,6 +294,17 @@
       return level > 15 ? 15 : level;
     endfunction
 
+    // Reverse tone quantizes the uncovered area. At c = 2048 this gives 8, not 15 minus the normal 8.
+    static function int reverse_gray(int value);
+      int level;
+      level = (15 * (FULL - value) + 2048) >>> 12;
+      return level > 15 ? 15 : level;
+    endfunction
+
+    static function int tone_gray(int value, bit reverse);
+      return reverse ? reverse_gray(value) : gray(value);
+    endfunction
+
     static function void merge_record(inout image_t accumulated, input record_t record,
                                       input logic [15:0] origin_x, input logic [15:0] origin_y);
       image_t coverage;
@@ -302,11 +313,11 @@
       foreach (accumulated[i, j]) accumulated[i][j] = merge_value(accumulated[i][j], coverage[i][j]);
     endfunction
 
-    // One 32-bit lane of serializer beat `beat` for a merged bin.
-    static function logic [31:0] lane_word(input image_t accumulated, input int beat);
+    // One 32-bit lane of serializer beat `beat` for a merged bin, in the tile's tone for the band.
+    static function logic [31:0] lane_word(input image_t accumulated, input int beat, input bit reverse = 1'b0);
       logic [31:0] word;
       for (int pixel = 0; pixel < 8; pixel++)
-        word[4 * pixel +: 4] = 4'(gray(accumulated[beat / 4][8 * (beat % 4) + pixel]));
+        word[4 * pixel +: 4] = 4'(tone_gray(accumulated[beat / 4][8 * (beat % 4) + pixel], reverse));
       return word;
     endfunction
 
