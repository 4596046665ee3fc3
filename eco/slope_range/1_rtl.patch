diff --git a/rtl/mdet.sv b/rtl/mdet.sv
index 8e330e7..3b35d0b 100644
--- a/rtl/mdet.sv
+++ b/rtl/mdet.sv
@@ -491,7 +491,7 @@ module mdet #(
   logic        trk_phase_ready;
   logic        trk_done;
   logic [15:0] phase_cpe;
-  logic [15:0] phase_slope;
+  logic [22:0] phase_slope;
   logic        rot_in_valid;
   logic [31:0] rot_in_y0;
   logic [31:0] rot_in_y1;
diff --git a/rtl/pilot_track.sv b/rtl/pilot_track.sv
index aa8d37a..7985f01 100644
--- a/rtl/pilot_track.sv
+++ b/rtl/pilot_track.sv
@@ -19,7 +19,7 @@ module pilot_track (
     input  logic [31:0] pil_x1,
     input  logic [11:0] pil_tag,
     output logic [15:0] phase_cpe,
-    output logic [15:0] phase_slope,
+    output logic [22:0] phase_slope,
     output logic        trk_phase_ready,
     output logic        trk_done
 );
@@ -296,7 +296,7 @@ module pilot_track (
     logic loop_second;
     logic [23:0] cpe;
     logic [23:0] frequency;
-    logic signed [23:0] slope;
+    logic signed [30:0] slope;
     logic signed [19:0] slope_rate;
     logic [3:0] phase_shift;
     logic signed [23:0] phase_term;
@@ -304,10 +304,10 @@ module pilot_track (
     logic [23:0] phase_base;
     logic [23:0] phase_operand;
     logic [23:0] phase_next;
-    logic signed [24:0] slope_base;
-    logic signed [24:0] slope_operand;
-    logic signed [24:0] slope_next;
-    logic signed [23:0] slope_limited;
+    logic signed [31:0] slope_base;
+    logic signed [31:0] slope_operand;
+    logic signed [31:0] slope_next;
+    logic signed [30:0] slope_limited;
     logic signed [19:0] rate_limited;
 
     assign loop_first = angle_valid & ~cancel;
@@ -317,22 +317,25 @@ module pilot_track (
     assign phase_base = loop_second ? frequency : cpe;
     assign phase_operand = advancing ? frequency : phase_term;
     assign phase_next = phase_base + phase_operand;
-    assign slope_base = loop_second ? 25'(slope_rate) : 25'(slope);
-    assign slope_operand = advancing ? 25'(slope_rate) : 25'(slope_term);
+    assign slope_base = loop_second ? 32'(slope_rate) : 32'(slope);
+    assign slope_operand = advancing ? 32'(slope_rate) : 32'(slope_term);
     assign slope_next = slope_base + slope_operand;
-    assign slope_limited = (slope_next[24] == slope_next[23]) ? slope_next[23:0] : {slope_next[24], {23{~slope_next[24]}}};
+    assign slope_limited = (slope_next[31] == slope_next[30]) ? slope_next[30:0] : {slope_next[31], {30{~slope_next[31]}}};
+
+    // The rate lane adds slope_rate and the 24-bit integral term, so its sum
+    // never leaves bits [24:0] and the rate saturation reads only those.
     assign rate_limited = (slope_next[24:19] == {6{slope_next[24]}}) ? slope_next[19:0] : {slope_next[24], {19{~slope_next[24]}}};
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cpe <= 24'd0;
             frequency <= 24'd0;
-            slope <= 24'sd0;
+            slope <= 31'sd0;
             slope_rate <= 20'sd0;
         end else if (trk_sym_start && trk_pkt_first) begin
             cpe <= 24'd0;
             frequency <= 24'd0;
-            slope <= 24'sd0;
+            slope <= 31'sd0;
             slope_rate <= 20'sd0;
         end else if (stepping || loop_first) begin
             cpe <= phase_next;
@@ -354,6 +357,6 @@ module pilot_track (
     end
 
     assign phase_cpe = cpe[23:8];
-    assign phase_slope = slope[23:8];
+    assign phase_slope = slope[30:8];
 
 endmodule
diff --git a/rtl/rotator.sv b/rtl/rotator.sv
index 5279b81..a44f22b 100644
--- a/rtl/rotator.sv
+++ b/rtl/rotator.sv
@@ -15,7 +15,7 @@ module rotator (
     input  logic [31:0] in_y1,
     input  logic [11:0] in_tag,
     input  logic [15:0] phase_cpe,
-    input  logic [15:0] phase_slope,
+    input  logic [22:0] phase_slope,
     output logic        out_valid,
     output logic [31:0] out_y0,
     output logic [31:0] out_y1,
@@ -34,9 +34,9 @@ module rotator (
     // Tone input: k * slope, the phase, samples and tag. They hold until the
     // next tone, two cycles later at the earliest, so antenna 1 and the tag
     // are read from here in the lane cycles.
-    logic signed [22:0] tone_product;
+    logic signed [29:0] tone_product;
     logic enter_valid;
-    logic [14:0] enter_product;
+    logic [15:0] enter_product;
     logic [15:0] enter_cpe;
     logic [31:0] enter_y0;
     logic [31:0] enter_y1;
@@ -46,7 +46,7 @@ module rotator (
 
     always_ff @(posedge clk) begin
         if (in_valid) begin
-            enter_product <= tone_product[22:8];
+            enter_product <= tone_product[23:8];
             enter_cpe <= phase_cpe;
             enter_y0 <= in_y0;
             enter_y1 <= in_y1;
@@ -54,15 +54,17 @@ module rotator (
         end
     end
 
-    // Tone angle. The eighth turn added here makes bits [15:14] the nearest
-    // quadrant, which is kept as the three controls of the quadrant rotation.
+    // Tone angle. The product keeps bits [23:8] only, because the bits above
+    // are whole turns, and the sum wraps modulo one turn. The eighth turn
+    // added here makes bits [15:14] the nearest quadrant, which is kept as the
+    // three controls of the quadrant rotation.
     logic [15:0] tone_angle;
     logic [13:0] hold_angle;
     logic hold_swap;
     logic hold_negate_x;
     logic hold_negate_y;
 
-    assign tone_angle = enter_cpe + {enter_product[14], enter_product} + 16'h2000;
+    assign tone_angle = enter_cpe + enter_product + 16'h2000;
 
     always_ff @(posedge clk) begin
         if (enter_valid) begin
