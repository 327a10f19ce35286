--- a/tb/downlink_synth_tb.sv
+++ b/tb/downlink_synth_tb.sv
@@ -411,6 +411,8 @@
   int          lags [MAX_LAGS];
   logic [31:0] late_reading = '0;
   logic        late_valid = 1'b0;
+  logic [63:0] write_started = '0;
+  logic [63:0] write_ended = '0;
 
   function automatic logic [63:0] win_first(input int w);
     return windows[w][63:0];
@@ -478,6 +480,20 @@
     end
   endfunction
 
+  // The first new sample of a write while samples flow must leave after the write's setup phase
+  // and no later than the cycle in which the write completed.
+  function automatic void check_switch(input int w, input int first_new);
+    logic [63:0] leaves;
+    leaves = (win_first(w) + 64'(first_new)) * 4 + LATENCY;
+    if (leaves <= write_started || leaves > write_ended) begin
+      fail($sformatf("window %0d: the write of cycles %0d to %0d applies from sample %0d, which leaves at %0d",
+                     w, write_started, write_ended, win_first(w) + 64'(first_new), leaves));
+    end else begin
+      $display("INFO window %0d: the write of cycles %0d to %0d applies from sample %0d, which leaves at %0d", w,
+               write_started, write_ended, win_first(w) + 64'(first_new), leaves);
+    end
+  endfunction
+
   function automatic void finish_hypotheses(input int w);
     int blocks;
     int count;
@@ -513,6 +529,9 @@
     if (chosen == 1) begin
       $display("INFO window %0d: outcome %0d, with %0d of %0d packets late, matches at L", w, picked, late_reading,
                windows[w][135:128]);
+      if (samples[offset + picked * (count + 1)][31:16] != 0) begin
+        check_switch(w, int'(samples[offset + picked * (count + 1)][31:16]) - 1);
+      end
     end else begin
       fail($sformatf("window %0d: %0d of %0d outcomes match the output and %0d also the %0d late packets counted",
                      w, shapes, blocks, chosen, late_reading));
@@ -626,6 +645,8 @@
     logic        error;
     logic        aborted;
     int          cycles;
+    logic [63:0] started;
+    logic [63:0] ended;
   } apb_result_t;
 
   function automatic int register_domain(input logic [11:0] address);
@@ -661,6 +682,8 @@
     apb_paddr   <= address;
     apb_pwdata  <= write ? wdata : $urandom;
     result.cycles = 0;
+    result.started = now;
+    result.ended = now;
     result.aborted = 1'b0;
     result.data = '0;
     result.error = 1'b0;
@@ -682,6 +705,7 @@
         if (apb_pready === 1'b1) begin
           result.data = apb_prdata;
           result.error = apb_pslverr;
+          result.ended = now;
           if (!write && $isunknown(apb_prdata)) begin
             fail($sformatf("APB read data of %03h is unknown", address));
           end
@@ -740,6 +764,8 @@
     if (result.error && register_domain(address) != 0) begin
       fail($sformatf("write of %08h to %03h ends with pslverr", data, address));
     end
+    write_started = result.started;
+    write_ended = result.ended;
   endtask
 
   task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
@@ -789,6 +815,8 @@
 
     // unused bits read zero
     apb_write(REG_CTRL, 32'hFFFF_FFFF);
+    apb_expect(REG_CTRL, 32'h7, 32'hFFFF_FFFF);
+    apb_write(REG_CTRL, 32'h1);
     apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF);
     apb_write(REG_OUT_GAIN, 32'hFFFF_FFFF);
     apb_expect(REG_OUT_GAIN, 32'hFFF, 32'hFFFF_FFFF);
