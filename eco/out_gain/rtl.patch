--- a/rtl/top/dac_formatter.sv
+++ b/rtl/top/dac_formatter.sv
@@ -96,6 +96,16 @@
     held_q <= sample_q;
   end
 
+  // The gain of a sample is taken with the sample, so that both of its
+  // multiplies, I and then Q, use one gain whenever OUT_GAIN is written.
+  // Like held_i and held_q it has no reset: each capture loads it, and no
+  // output takes a product made before the first capture after reset.
+  logic [11:0] held_gain;
+
+  always_ff @(posedge capture_clock) begin
+    held_gain <= gain_local;
+  end
+
   always_ff @(posedge capture_clock) begin
     if (reset) begin
       held_first <= 1'b0;
@@ -122,8 +132,8 @@
   logic signed [42:0] scaled_high;
 
   always_ff @(posedge clk) begin
-    scaled_low  <= held_i * $signed({1'b0, gain_local[5:0]});
-    scaled_high <= held_i * $signed({1'b0, gain_local[11:6]});
+    scaled_low  <= held_i * $signed({1'b0, held_gain[5:0]});
+    scaled_high <= held_i * $signed({1'b0, held_gain[11:6]});
   end
 
   // ---------------------------------------------------------------- rounding sum
