--- a/tb/downlink_synth_tb.sv
+++ b/tb/downlink_synth_tb.sv
@@ -11,7 +11,7 @@
   // ---------------------------------------------------------------- bench sizes
   localparam int MAX_BEATS    = 4096;
   localparam int MAX_EVENTS   = 512;
-  localparam int MAX_WINDOWS  = 64;
+  localparam int MAX_WINDOWS  = 128;
   localparam int MAX_SAMPLES  = 131072;
   localparam int MAX_CAPTURE  = 512;
   localparam int MAX_LAGS     = 64;
@@ -413,6 +413,8 @@
   logic        late_valid = 1'b0;
   logic [63:0] write_started = '0;
   logic [63:0] write_ended = '0;
+  int          switch_writes [4] = '{0, 0, 0, 0};
+  int          switch_misses [4] = '{0, 0, 0, 0};
 
   function automatic logic [63:0] win_first(input int w);
     return windows[w][63:0];
@@ -480,6 +482,11 @@
     end
   endfunction
 
+  // cycle of the sample period in which the last write's setup phase began, 0 where a sample leaves
+  function automatic int write_phase();
+    return int'((write_started - 64'(LATENCY)) & 64'd3);
+  endfunction
+
   // The first new sample of a write while samples flow must leave after the write's setup phase
   // and no later than the cycle in which the write completed.
   function automatic void check_switch(input int w, input int first_new);
@@ -489,8 +496,84 @@
       fail($sformatf("window %0d: the write of cycles %0d to %0d applies from sample %0d, which leaves at %0d",
                      w, write_started, write_ended, win_first(w) + 64'(first_new), leaves));
     end else begin
-      $display("INFO window %0d: the write of cycles %0d to %0d applies from sample %0d, which leaves at %0d", w,
-               write_started, write_ended, win_first(w) + 64'(first_new), leaves);
+      $display("INFO window %0d: the write of cycles %0d to %0d, phase %0d, applies from sample %0d, out at %0d",
+               w, write_started, write_ended, write_phase(), win_first(w) + 64'(first_new), leaves);
+    end
+  endfunction
+
+  // A switch window that no outcome matches. The outcomes with the earliest and the latest first new
+  // sample give the pair before and after the write, and each sample is told as one of them, as one
+  // rail of each (a split sample) or as neither.
+  function automatic void explain_switch(input int w);
+    int          count;
+    int          earliest_block;
+    int          latest_block;
+    int          earliest;
+    int          latest;
+    int          stray;
+    int          stray_first;
+    int          back;
+    int          back_first;
+    logic        seen_new;
+    logic [63:0] n;
+    count = win_count(w);
+    earliest_block = int'(windows[w][127:96]);
+    latest_block = earliest_block + (int'(windows[w][87:80]) - 1) * (count + 1);
+    earliest = int'(samples[earliest_block][31:16]) - 1;
+    latest = int'(samples[latest_block][31:16]) - 1;
+    stray = 0;
+    stray_first = -1;
+    back = 0;
+    back_first = -1;
+    seen_new = 1'b0;
+    for (int j = 0; j < count; j++) begin
+      logic [31:0] old_pair;
+      logic [31:0] new_pair;
+      logic        old_i;
+      logic        old_q;
+      logic        new_i;
+      logic        new_q;
+      old_pair = samples[latest_block + 1 + j];
+      new_pair = samples[earliest_block + 1 + j];
+      old_i = j < latest && capture[j][15:0] === old_pair[15:0];
+      old_q = j < latest && capture[j][31:16] === old_pair[31:16];
+      new_i = j >= earliest && capture[j][15:0] === new_pair[15:0];
+      new_q = j >= earliest && capture[j][31:16] === new_pair[31:16];
+      n = win_first(w) + 64'(j);
+      if (old_i && old_q) begin
+        if (seen_new) begin
+          back++;
+          back_first = back_first < 0 ? j : back_first;
+        end
+      end else if (new_i && new_q) begin
+        seen_new = 1'b1;
+      end else if ((old_i && new_q) || (new_i && old_q)) begin
+        seen_new = 1'b1;
+        fail($sformatf("window %0d: sample %0d (time base %0d) %s is split by the write of cycles %0d to %0d; %s",
+                       w, n, n * 4 + LATENCY, iq(capture[j]), write_started, write_ended,
+                       old_i ? "dac_i holds the value before it and dac_q the value after it"
+                             : "dac_i holds the value after it and dac_q the value before it"));
+      end else begin
+        stray++;
+        stray_first = stray_first < 0 ? j : stray_first;
+      end
+    end
+    // Ahead of the earliest switch only the old pair is known, and from the latest switch only the new.
+    if (stray > 0) begin
+      string known;
+      known = "";
+      if (stray_first < latest) begin
+        known = {known, ", before the write ", iq(samples[latest_block + 1 + stray_first])};
+      end
+      if (stray_first >= earliest) begin
+        known = {known, ", after it ", iq(samples[earliest_block + 1 + stray_first])};
+      end
+      fail($sformatf("window %0d: sample %0d matches neither pair of the outcomes (%0d such samples): dac %s%s", w,
+                     win_first(w) + 64'(stray_first), stray, iq(capture[stray_first]), known));
+    end
+    if (back > 0) begin
+      fail($sformatf("window %0d: sample %0d returns to the pair before the write after a new one (%0d such)", w,
+                     win_first(w) + 64'(back_first), back));
     end
   endfunction
 
@@ -526,6 +609,9 @@
         shown = base + 1;
       end
     end
+    if (samples[offset][31:16] != 0) begin
+      switch_writes[write_phase()]++;
+    end
     if (chosen == 1) begin
       $display("INFO window %0d: outcome %0d, with %0d of %0d packets late, matches at L", w, picked, late_reading,
                windows[w][135:128]);
@@ -535,7 +621,10 @@
     end else begin
       fail($sformatf("window %0d: %0d of %0d outcomes match the output and %0d also the %0d late packets counted",
                      w, shapes, blocks, chosen, late_reading));
-      if (shown >= 0) begin
+      if (samples[offset][31:16] != 0) begin
+        switch_misses[write_phase()]++;
+        explain_switch(w);
+      end else if (shown >= 0) begin
         $display("  against the outcome with %0d late packets:", late_reading);
         void'(block_mismatch(w, shown, 0, 1'b1));
       end
@@ -1195,6 +1284,12 @@
     $display("INFO %s: %0d beats, %0d samples compared, %0d differ, %0d DAC samples", test, beat_next, compared,
              mismatches, valid_count);
     $display("INFO longest stretch of s_axis_tready low out of reset: %0d cycles", ready_low_longest);
+    if (switch_writes.sum() > 0) begin
+      $display("INFO writes while samples flow, by the phase of their setup: %0d %0d %0d %0d", switch_writes[0],
+               switch_writes[1], switch_writes[2], switch_writes[3]);
+      $display("INFO of these, matching no outcome: %0d %0d %0d %0d", switch_misses[0], switch_misses[1],
+               switch_misses[2], switch_misses[3]);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
