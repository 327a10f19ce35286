--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -34,6 +34,8 @@
 
   // core-domain settings
   output logic                       out_enable,
+  output logic                       iq_swap,
+  output logic                       q_negate,
   output logic [11:0]                out_gain,
   output logic [15:0]                guard_i,
   output logic [15:0]                guard_q,
@@ -339,13 +341,15 @@
   always_ff @(posedge clk) begin
     if (core_reset) begin
       out_enable <= 1'b1;
+      iq_swap    <= 1'b0;
+      q_negate   <= 1'b0;
       out_gain   <= 12'h100;
       guard_i    <= '0;
       guard_q    <= '0;
       guard_mask <= '0;
     end else if (write_access) begin
       case (held_word)
-        WORD_CTRL        : out_enable <= held_wdata[0];
+        WORD_CTRL        : {q_negate, iq_swap, out_enable} <= held_wdata[2:0];
         WORD_OUT_GAIN    : out_gain <= held_wdata[11:0];
         WORD_GUARD_LEVEL : {guard_q, guard_i} <= held_wdata;
         WORD_GUARD_MASK  : guard_mask <= held_wdata[3:0];
@@ -365,7 +369,7 @@
   end
 
   // ---------------------------------------------------------------- read data
-  assign ctrl_value        = {31'd0, out_enable};
+  assign ctrl_value        = {29'd0, q_negate, iq_swap, out_enable};
   assign gain_value        = {20'd0, out_gain};
   assign guard_level_value = {guard_q, guard_i};
   assign guard_mask_value  = {28'd0, guard_mask};
--- a/rtl/top/dac_formatter.sv
+++ b/rtl/top/dac_formatter.sv
@@ -17,6 +17,8 @@
   input  logic signed [35:0] sample_q,
 
   input  logic               out_enable,
+  input  logic               iq_swap,
+  input  logic               q_negate,
   input  logic [11:0]        out_gain,
 
   output logic [15:0]        dac_i,
@@ -28,6 +30,10 @@
   // Two registers bring the settings from the west end of the spine.
   logic        enable_stage;
   logic        enable_local;
+  logic        swap_stage;
+  logic        swap_local;
+  logic        negate_stage;
+  logic        negate_local;
   logic [11:0] gain_stage;
   logic [11:0] gain_local;
 
@@ -35,11 +41,19 @@
     if (reset) begin
       enable_stage <= 1'b1;
       enable_local <= 1'b1;
+      swap_stage   <= 1'b0;
+      swap_local   <= 1'b0;
+      negate_stage <= 1'b0;
+      negate_local <= 1'b0;
       gain_stage   <= 12'h100;
       gain_local   <= 12'h100;
     end else begin
       enable_stage <= out_enable;
       enable_local <= enable_stage;
+      swap_stage   <= iq_swap;
+      swap_local   <= swap_stage;
+      negate_stage <= q_negate;
+      negate_local <= negate_stage;
       gain_stage   <= out_gain;
       gain_local   <= gain_stage;
     end
@@ -137,6 +151,27 @@
     return value[15:0];
   endfunction
 
+  // Returns -saturate(value) with -32768 taken to 32767. It compares value
+  // itself, so that the negation runs beside the compare and not after it.
+  // The upper bound is saturate's own compare, because 32767 negates to
+  // -32767 without a clamp.
+  function automatic logic [15:0] negate_saturated(input logic signed [29:0] value);
+    if (value > 30'sd32767) begin
+      return 16'h8001;
+    end
+    if (value < -30'sd32767) begin
+      return 16'h7fff;
+    end
+    return -value[15:0];
+  endfunction
+
+  // ---------------------------------------------------------------- order and sign
+  logic [15:0] in_phase;
+  logic [15:0] quadrature;
+
+  assign in_phase   = saturate(rounded_i);
+  assign quadrature = negate_local ? negate_saturated(rounded) : saturate(rounded);
+
   // ---------------------------------------------------------------- east edge registers
   // dac_valid starts with the first sample of a frame that the partitions
   // delivered after reset and then stays in its one-in-four pattern.
@@ -155,8 +190,8 @@
       started   <= started | emit;
       dac_valid <= emit;
       if (emit) begin
-        dac_i <= enable_local ? saturate(rounded_i) : 16'd0;
-        dac_q <= enable_local ? saturate(rounded) : 16'd0;
+        dac_i <= enable_local ? (swap_local ? quadrature : in_phase) : 16'd0;
+        dac_q <= enable_local ? (swap_local ? in_phase : quadrature) : 16'd0;
       end
     end
   end
--- a/rtl/top/downlink_synth.sv
+++ b/rtl/top/downlink_synth.sv
@@ -292,6 +292,8 @@
 
   // ---------------------------------------------------------------- registers
   logic        out_enable;
+  logic        iq_swap;
+  logic        q_negate;
   logic [11:0] out_gain;
   logic [15:0] guard_i;
   logic [15:0] guard_q;
@@ -318,6 +320,8 @@
     .evt_late           (evt_late),
     .evt_underrun       (evt_underrun),
     .out_enable         (out_enable),
+    .iq_swap            (iq_swap),
+    .q_negate           (q_negate),
     .out_gain           (out_gain),
     .guard_i            (guard_i),
     .guard_q            (guard_q),
@@ -414,6 +418,8 @@
     .sample_i     (sample_i),
     .sample_q     (sample_q),
     .out_enable   (out_enable),
+    .iq_swap      (iq_swap),
+    .q_negate     (q_negate),
     .out_gain     (out_gain),
     .dac_i        (dac_i),
     .dac_q        (dac_q),
