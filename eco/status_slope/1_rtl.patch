diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index aa829ab..043ebe1 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -26,7 +26,8 @@ module ahb_regs (
   output logic [17:0] cfg_data,
 
   input  logic        count_valid,
-  input  logic [79:0] count_data
+  input  logic [79:0] count_data,
+  input  logic        slope_event
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D44_4554;
@@ -40,7 +41,7 @@ module ahb_regs (
 
   logic [1:0]  mod;
   logic [15:0] loop;
-  logic [3:0]  status;
+  logic [4:0]  status;
   logic [15:0] dropped_seen;
   logic [15:0] nochan_seen;
   logic [7:0]  truncated_seen;
@@ -100,8 +101,8 @@ module ahb_regs (
   logic [15:0] nochan_step;
   logic [7:0]  truncated_step;
   logic [7:0]  ltf_dropped_step;
-  logic [3:0]  status_set;
-  logic [3:0]  status_next;
+  logic [4:0]  status_set;
+  logic [4:0]  status_next;
 
   assign dropped_step = count_data[47:32] - dropped_seen;
   assign nochan_step = count_data[63:48] - nochan_seen;
@@ -116,10 +117,14 @@ module ahb_regs (
   assign status_set[2] = (ltf_dropped_step != 8'd0) && !ltf_dropped_step[7];
   assign status_set[3] = (nochan_step != 16'd0) && !nochan_step[15];
 
+  // The core sends a rise of its slope flag as an event in one snapshot,
+  // so that a host's clear holds while the core keeps its flag.
+  assign status_set[4] = slope_event;
+
   always_comb begin
     status_next = status;
     if (write_status) begin
-      status_next = status & ~ahb_hwdata[3:0];
+      status_next = status & ~ahb_hwdata[4:0];
     end
     if (count_valid && primed) begin
       status_next = status_next | status_set;
@@ -131,7 +136,7 @@ module ahb_regs (
     if (!rst_n) begin
       mod <= 2'd3;
       loop <= 16'h3020;
-      status <= 4'd0;
+      status <= 5'd0;
       dropped_seen <= 16'd0;
       nochan_seen <= 16'd0;
       truncated_seen <= 8'd0;
@@ -176,7 +181,7 @@ module ahb_regs (
         INDEX_ID: read_value = ID_VALUE;
         INDEX_MOD: read_value = {30'd0, mod_next};
         INDEX_LOOP: read_value = {16'd0, loop_next};
-        INDEX_STATUS: read_value = {28'd0, status_next};
+        INDEX_STATUS: read_value = {27'd0, status_next};
         INDEX_DETECTED: read_value = count_data[31:0];
         INDEX_DROPPED: read_value = count_data[63:32];
         default: read_value = 32'd0;
diff --git a/rtl/mdet.sv b/rtl/mdet.sv
index 3b35d0b..ab7f14c 100644
--- a/rtl/mdet.sv
+++ b/rtl/mdet.sv
@@ -212,6 +212,8 @@ module mdet #(
   logic [79:0] counts;
   logic        count_valid;
   logic [79:0] count_data;
+  logic        count_idle;
+  logic        count_load;
   logic        cfg_load;
   logic        cfg_idle;
   logic [17:0] cfg_data;
@@ -234,7 +236,8 @@ module mdet #(
     .dst_rst_n (core_rst_sync_n),
     .dst_clear (core_fft_clear),
     .dst_valid (),
-    .dst_data  (ingress_counts)
+    .dst_data  (ingress_counts),
+    .dst_load  ()
   );
 
   mdet_xfer #(
@@ -245,12 +248,13 @@ module mdet #(
     .src_clear (core_fabric_clear),
     .src_load  (1'b1),
     .src_data  (counts),
-    .src_idle  (),
+    .src_idle  (count_idle),
     .dst_clk   (fabric_clk),
     .dst_rst_n (fabric_rst_sync_n),
     .dst_clear (fabric_clear),
     .dst_valid (count_valid),
-    .dst_data  (count_data)
+    .dst_data  (count_data),
+    .dst_load  (count_load)
   );
 
   mdet_xfer #(
@@ -267,7 +271,8 @@ module mdet #(
     .dst_rst_n (core_rst_sync_n),
     .dst_clear (core_fabric_clear),
     .dst_valid (),
-    .dst_data  (config_word)
+    .dst_data  (config_word),
+    .dst_load  ()
   );
 
   mdet_xfer #(
@@ -283,8 +288,33 @@ module mdet #(
     .dst_rst_n (fabric_rst_sync_n),
     .dst_clear (fabric_clear),
     .dst_valid (),
-    .dst_data  (bist_status)
-  );
+    .dst_data  (bist_status),
+    .dst_load  ()
+  );
+
+  // slope flag event, one more bit of the count snapshot
+  // The snapshot carries a rise of the tracker's flag as an event in exactly
+  // one word, so the fabric sets STATUS from the received bit alone. The
+  // sent, hold and received bits have no reset, as the transfer's own words:
+  // the source reloads them whenever it toggles the request, and the received
+  // bit reaches STATUS only once the registers are primed.
+  logic slope_flag;
+  logic slope_sent;
+  logic slope_hold;
+  logic slope_received;
+
+  always_ff @(posedge core_clk) begin
+    if (count_idle) begin
+      slope_sent <= slope_flag;
+      slope_hold <= slope_flag && !slope_sent;
+    end
+  end
+
+  always_ff @(posedge fabric_clk) begin
+    if (count_load) begin
+      slope_received <= slope_hold;
+    end
+  end
 
   // sequencer
   logic        flush;
@@ -616,7 +646,8 @@ module mdet #(
     .phase_cpe       (phase_cpe),
     .phase_slope     (phase_slope),
     .trk_phase_ready (trk_phase_ready),
-    .trk_done        (trk_done)
+    .trk_done        (trk_done),
+    .slope_flag      (slope_flag)
   );
 
   demapper u_dmap (
@@ -696,7 +727,8 @@ module mdet #(
     .cfg_idle      (cfg_idle),
     .cfg_data      (cfg_data),
     .count_valid   (count_valid),
-    .count_data    (count_data)
+    .count_data    (count_data),
+    .slope_event   (slope_received)
   );
 
   tap u_tap (
diff --git a/rtl/mdet_xfer.sv b/rtl/mdet_xfer.sv
index 6a171c9..e66c170 100644
--- a/rtl/mdet_xfer.sv
+++ b/rtl/mdet_xfer.sv
@@ -18,7 +18,8 @@ module mdet_xfer #(
   input  logic             dst_rst_n,
   input  logic             dst_clear,
   output logic             dst_valid,
-  output logic [WIDTH-1:0] dst_data
+  output logic [WIDTH-1:0] dst_data,
+  output logic             dst_load
 );
 
   logic             request;
@@ -61,6 +62,8 @@ module mdet_xfer #(
     .q     (request_at_dst)
   );
 
+  assign dst_load = (request_at_dst != ack) && !dst_clear;
+
   always_ff @(posedge dst_clk or negedge dst_rst_n) begin
     if (!dst_rst_n) begin
       ack <= 1'b0;
diff --git a/rtl/pilot_track.sv b/rtl/pilot_track.sv
index 7985f01..9863c70 100644
--- a/rtl/pilot_track.sv
+++ b/rtl/pilot_track.sv
@@ -21,7 +21,8 @@ module pilot_track (
     output logic [15:0] phase_cpe,
     output logic [22:0] phase_slope,
     output logic        trk_phase_ready,
-    output logic        trk_done
+    output logic        trk_done,
+    output logic        slope_flag
 );
 
     // Pilot values of streams 1 and 2 for pilots 0 to 5, bit set for -1
@@ -346,6 +347,21 @@ module pilot_track (
         end
     end
 
+    // Slope limit flag
+    logic slope_saturated;
+
+    assign slope_saturated = slope_next[31] != slope_next[30];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            slope_flag <= 1'b0;
+        end else if (trk_sym_start && trk_pkt_first) begin
+            slope_flag <= 1'b0;
+        end else if ((stepping || loop_first) && slope_saturated) begin
+            slope_flag <= 1'b1;
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             loop_second <= 1'b0;
