Release 1.4: the power revision pjc3_lp. A frozen slot that carries no tone write keeps its coefficients, so its
coefficient write-back and the registers that only carry the coefficients to it take no new value: the a pipeline and
the pipelines of a's and g's fraction bits after R+1, the loop products' operands at R+4 (the error operands and
copies of s1 and s, which keep the multipliers still, and the dither word, which reaches them as zero), the loop
products at R+5 and the coefficient write data at R+6. FREEZE travels with the slot to R+6. Applied with patch -p1
after the freeze patch to the copy that make derives for the level.

--- a/rtl/pjc_engine.sv
+++ b/rtl/pjc_engine.sv
@@ -180,8 +180,9 @@ module pjc_engine
   logic [CONTEXTS-1:0] seen;
   logic [5:0] slot_valid;
   logic [5:0] slot_enable;
-  logic [3:0] slot_freeze;
+  logic [5:0] slot_freeze;
   logic [6:0] slot_write;
+  logic [5:0] slot_hold;
   logic slot_clear;
   logic [2:0] slot_context [7];
   logic [SHIFT_W-1:0] slot_ka [4];
@@ -212,12 +213,15 @@ module pjc_engine
   logic [FRAC_W-1:0] a_frac [1:4];
   logic [FRAC_W-1:0] g_frac [1:4];
   logic [DITHER_W-1:0] dither;
+  logic [DITHER_W-1:0] loop_dither;
   logic dither_step;
   logic [SHORT_W-1:0] p_sum;
   logic [SHORT_W-1:0] p_carry;
   logic signed [P_W-1:0] p;
   logic signed [ERROR_W-1:0] error_in;
   logic signed [STATE_W-1:0] s [4:5];
+  logic signed [STATE_W-1:0] s1_loop;
+  logic signed [STATE_W-1:0] s_loop;
   logic signed [MULTIPLICAND_W-1:0] error_a;
   logic signed [MULTIPLICAND_W-1:0] error_g;
   logic [SHORT_W-1:0] y_sum;
@@ -334,12 +338,16 @@ module pjc_engine
       slot_kg[n] <= slot_kg[n-1];
     end
     slot_gain[5:1] <= slot_gain[4:0];
-    slot_freeze[3:1] <= slot_freeze[2:0];
+    slot_freeze[5:1] <= slot_freeze[4:0];
     if (take) begin
       access_hold <= access_wdata;
     end
   end
 
+  // a frozen slot without a tone write keeps its coefficients as read, so the
+  // registers that only carry them back to the regfile take no new value
+  assign slot_hold = slot_freeze & ~slot_write[5:0];
+
   // regfile outputs, R+1
   always_ff @(posedge gated_clk) begin
     if (slot_enable[0]) begin
@@ -368,12 +376,14 @@ module pjc_engine
       end
     end
     for (int n = 2; n < 5; n++) begin
-      if (slot_enable[n-1]) begin
+      if (slot_enable[n-1] && !slot_hold[n-1]) begin
         a[n] <= a[n-1];
-        g[n] <= g[n-1];
         a_frac[n] <= a_frac[n-1];
         g_frac[n] <= g_frac[n-1];
       end
+      if (slot_enable[n-1]) begin
+        g[n] <= g[n-1];
+      end
     end
   end
 
@@ -399,6 +409,13 @@ module pjc_engine
   always_ff @(posedge gated_clk) begin
     if (slot_enable[3]) begin
       s[4] <= STATE_W'(saturate(32'(p) - 32'(s2[3]) + 32'(error_in), STATE_W));
+    end
+    // The loop products take their operands from copies of s1 and s, because
+    // a zero error still leaves their rows switching with the state. A held
+    // slot leaves the copies and the error operands as they are.
+    if (slot_enable[3] && !slot_hold[3]) begin
+      s1_loop <= s1[3];
+      s_loop <= STATE_W'(saturate(32'(p) - 32'(s2[3]) + 32'(error_in), STATE_W));
       // a frozen slot's loop products are zero, so a' = a and g' = g exactly
       error_a <= slot_freeze[3] ? '0 : MULTIPLICAND_W'(error_in) <<< (SHIFT_W'(SHIFT_MAX) - slot_ka[3]);
       error_g <= slot_freeze[3] ? '0 : MULTIPLICAND_W'(error_in) <<< (SHIFT_W'(SHIFT_MAX) - slot_kg[3]);
@@ -430,13 +447,16 @@ module pjc_engine
   // The error was shifted left by 15 - K at R+4, which leaves a fixed shift
   // by 35 - FRAC_W here and keeps the barrel shifter out of the product stages.
   assign y_product = multiply(MULTIPLICAND_W'(s[4]), {g[4], {PAD{1'b0}}}, '0);
-  assign a_product = multiply_dithered(error_a, s1[4], {a[4], a_frac[4]}, dither);
-  assign g_product = multiply_dithered(error_g, s[4], {g[4], g_frac[4]}, dither);
+  assign loop_dither = slot_hold[4] ? '0 : dither;
+  assign a_product = multiply_dithered(error_a, s1_loop, {a[4], a_frac[4]}, loop_dither);
+  assign g_product = multiply_dithered(error_g, s_loop, {g[4], g_frac[4]}, loop_dither);
 
   always_ff @(posedge gated_clk) begin
     if (slot_enable[4]) begin
       y_sum <= y_product[SHORT_W-1:0];
       y_carry <= y_product[PRODUCT_W +: SHORT_W];
+    end
+    if (slot_enable[4] && !slot_hold[4]) begin
       a_sum <= a_product[PRODUCT_W-1:0];
       a_carry <= a_product[2*PRODUCT_W-1:PRODUCT_W];
       g_sum <= g_product[PRODUCT_W-1:0];
@@ -457,6 +477,8 @@ module pjc_engine
     if (slot_enable[5]) begin
       result_value <= TONE_W'(saturate(32'(y_next), TONE_W));
       state_write_data <= {2'b00, s1[5], s[5]};
+    end
+    if (slot_enable[5] && !slot_hold[5]) begin
       coef_write_data <= {g_next[FRAC_W-1:0], a_next[FRAC_W-1:0], g_next[WIDE_W-1:FRAC_W], a_next[WIDE_W-1:FRAC_W]};
       coef_write_mask <= {WORD_W{1'b1}};
     end else if (slot_write[5]) begin
@@ -478,7 +500,7 @@ module pjc_engine
       result_enable <= 1'b0;
     end else begin
       state_write_enable <= slot_enable[5];
-      coef_write_enable <= slot_enable[5] | slot_write[5];
+      coef_write_enable <= (slot_enable[5] & ~slot_hold[5]) | slot_write[5];
       result_valid <= slot_valid[5];
       result_enable <= slot_enable[5];
     end
