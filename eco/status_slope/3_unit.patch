diff --git a/tests/unit/track_tb.sv b/tests/unit/track_tb.sv
index d584014..30e4617 100644
--- a/tests/unit/track_tb.sv
+++ b/tests/unit/track_tb.sv
@@ -19,6 +19,9 @@ module track_tb;
     localparam int RecordWords = 21;
     localparam int RecordLimit = 6000;
 
+    // Cycles into a cut symbol's gap steps before the next packet starts
+    localparam int CutCycles = 6;
+
     // Slope limits, in the register and at phase_slope
     localparam logic [30:0] SlopeHigh = 31'h3fffffff;
     localparam logic [30:0] SlopeLow = 31'h40000000;
@@ -84,6 +87,7 @@ module track_tb;
     logic [22:0] phase_slope;
     logic trk_phase_ready;
     logic trk_done;
+    logic slope_flag;
 
     logic phase_override;
     logic [15:0] override_cpe;
@@ -124,8 +128,19 @@ module track_tb;
         .phase_slope(phase_slope),
         .trk_phase_ready(trk_phase_ready),
         .trk_done(trk_done)
+`ifndef TRACKER_WITHOUT_FLAG
+        ,
+        .slope_flag(slope_flag)
+`endif
     );
 
+    // Release 1.4's tracker has no slope flag. Built with
+    // TRACKER_WITHOUT_FLAG, the bench reads the flag as 0, so that a run on
+    // that tracker shows the missing flag against the model.
+`ifdef TRACKER_WITHOUT_FLAG
+    assign slope_flag = 1'b0;
+`endif
+
     // Equalizer stand-in: a fixed delay, the channel being the identity
     logic line_valid [EqualizerLatency];
     logic [31:0] line_x0 [EqualizerLatency];
@@ -437,6 +452,9 @@ module track_tb;
             send_tone(receive(real'(first_value), 0.0, angle), receive(real'(second_value), 0.0, angle), make_tag(1'b1, pilot == 5, PilotTone[pilot]), 2 + $urandom_range(3, 0));
         end
         wait_for(1'b1, 100);
+        if (slope_flag !== 1'b0) begin
+            fail($sformatf("symbol %0d slope flag %b without a saturation", number, slope_flag));
+        end
 
         error = edge_error(phase_cpe, phase_slope);
         if (processed >= settle && degrees(error) > CorrectedBound) begin
@@ -585,6 +603,18 @@ module track_tb;
     int vector_compared;
     int held_high;
     int held_low;
+    int flag_rises_high;
+    int flag_rises_low;
+    int flag_clears;
+    int cuts;
+    logic model_flag;
+
+    // A packet's first symbol that starts in the cycle of a saturating gap step
+    always @(posedge clk) begin
+        if (rst_n && trk_sym_start && trk_pkt_first && u_track.stepping && u_track.slope_next[31] != u_track.slope_next[30]) begin
+            cuts++;
+        end
+    end
 
     task automatic load_vectors();
         string path;
@@ -611,6 +641,12 @@ module track_tb;
         end
     endtask
 
+    task automatic compare_flag(int record, string stage, logic expected);
+        if (slope_flag !== expected) begin
+            fail($sformatf("vector symbol %0d %s slope flag %b, model %b", record, stage, slope_flag, expected));
+        end
+    endtask
+
     task automatic send_pilot(logic [31:0] x0, logic [31:0] x1, logic [11:0] tag, int spacing);
         @(negedge clk);
         vector_valid = 1'b1;
@@ -624,14 +660,16 @@ module track_tb;
         idle(spacing - 2);
     endtask
 
-    // Record words: flags (first symbol, slope at the top or bottom limit),
-    // gains, symbol number, pilots -53 to 53 as stream 0 and stream 1,
-    // predicted and corrected phase, and the angles of tones -58 and 58.
+    // Record words: flags (first symbol, slope at the top or bottom limit,
+    // slope flag predicted and corrected, symbol cut), gains, symbol number,
+    // pilots -53 to 53 as stream 0 and stream 1, predicted and corrected
+    // phase, and the angles of tones -58 and 58. A cut symbol gets no pilots:
+    // the next record's start comes during its gap steps.
     task automatic replay_symbol(int record);
         int base;
-        logic [2:0] flags;
+        logic [5:0] flags;
         base = 1 + record * RecordWords;
-        flags = vectors[base][2:0];
+        flags = vectors[base][5:0];
         @(negedge clk);
         trk_sym_start = 1'b1;
         trk_symnum = vectors[base + 2][6:0];
@@ -640,14 +678,37 @@ module track_tb;
         @(negedge clk);
         trk_sym_start = 1'b0;
         trk_pkt_first = 1'b0;
+        if (flags[0] && model_flag) begin
+            flag_clears++;
+        end
+        if (flags[5]) begin
+            idle(CutCycles);
+            if (u_track.stepping !== 1'b1) begin
+                fail($sformatf("vector symbol %0d gap steps over before the cut", record));
+            end
+            compare_flag(record, "gap step", flags[3]);
+            model_flag = flags[3];
+            return;
+        end
         wait_for(1'b0, 200);
         compare_phase(record, "predicted", vectors[base + 15], vectors[base + 16]);
+        compare_flag(record, "predicted", flags[3]);
 
         for (int pilot = 0; pilot < 6; pilot++) begin
             send_pilot(vectors[base + 3 + 2 * pilot], vectors[base + 4 + 2 * pilot], make_tag(1'b1, pilot == 5, PilotTone[pilot]), 2 + $urandom_range(3, 0));
         end
         wait_for(1'b1, 100);
         compare_phase(record, "corrected", vectors[base + 17], vectors[base + 18]);
+        compare_flag(record, "corrected", flags[4]);
+        if (flags[4] && !model_flag) begin
+            if (flags[1]) begin
+                flag_rises_high++;
+            end
+            if (flags[2]) begin
+                flag_rises_low++;
+            end
+        end
+        model_flag = flags[4];
         vector_compared++;
 
         probe_angle(-58, vectors[base + 19][15:0], $sformatf("vector symbol %0d", record));
@@ -673,6 +734,11 @@ module track_tb;
         vector_compared = 0;
         held_high = 0;
         held_low = 0;
+        flag_rises_high = 0;
+        flag_rises_low = 0;
+        flag_clears = 0;
+        cuts = 0;
+        model_flag = 1'b0;
         vector_mode = 1'b1;
         for (int record = 0; record < vector_symbols; record++) begin
             replay_symbol(record);
@@ -683,6 +749,10 @@ module track_tb;
         if (held_high < 2 || held_low < 2) begin
             fail("the vectors did not hold the slope at both limits");
         end
+        $display("slope flag: set at the top limit %0d times and at the bottom limit %0d times, cleared by a first symbol %0d times, %0d of them against a saturating gap step", flag_rises_high, flag_rises_low, flag_clears, cuts);
+        if (flag_rises_high < 2 || flag_rises_low < 2 || cuts < 2) begin
+            fail("the vectors did not set the slope flag at both limits and clear it against a saturating step");
+        end
     endtask
 
     // Watchdog
@@ -779,6 +849,18 @@ module track_tb;
 
         replay_vectors();
 
+        // A core reset clears the flag that the last packet left set
+        if (slope_flag !== 1'b1) begin
+            fail("slope flag not set at the end of the vectors");
+        end
+        rst_n = 1'b0;
+        idle(3);
+        rst_n = 1'b1;
+        idle(2);
+        if (slope_flag !== 1'b0) begin
+            fail("slope flag still set after a reset");
+        end
+
         idle(EqualizerLatency + RotatorLatency + 4);
         if (expected.size() != 0) begin
             fail($sformatf("%0d rotator outputs missing", expected.size()));
diff --git a/tests/unit/track_vectors.py b/tests/unit/track_vectors.py
index 1bfb994..d31aa0a 100644
--- a/tests/unit/track_vectors.py
+++ b/tests/unit/track_vectors.py
@@ -45,18 +45,26 @@ class Writer:
         self.lines = []
         self.count = 0
 
-    def packet(self, title, gains, numbers, pilots_of):
-        """One packet: pilots_of(tracker, number) gives the equalized pilots [stream, pilot]."""
+    def packet(self, title, gains, numbers, pilots_of, cut_last=False):
+        """One packet: pilots_of(tracker, number) gives the equalized pilots [stream, pilot].
+
+        With cut_last, the next packet's first symbol starts while the last
+        symbol's gap steps are still under way, and that symbol gets no pilots.
+        """
         self.lines.append(f"// {title}, gains {gains:04x}")
         tracker = detector.SpecifiedTracker(gains)
         for index, number in enumerate(numbers):
+            cut = cut_last and index == len(numbers) - 1
             tracker.start(number)
             predicted = tracker.outputs()
+            predicted_flag = tracker.slope_flag
             codes = quantize(pilots_of(tracker, number))
-            tracker.update(codes / UNIT)
+            if not cut:
+                tracker.update(codes / UNIT)
             corrected = tracker.outputs()
             edges = np.rint(tracker.angles(EDGE_POSITIONS) / detector.CPE_UNIT).astype(int) % 2 ** 16
             flags = int(index == 0) | int(tracker.slope == SLOPE_HIGH) << 1 | int(tracker.slope == SLOPE_LOW) << 2
+            flags |= predicted_flag << 3 | tracker.slope_flag << 4 | int(cut) << 5
             words = [flags, gains, number % detector.SYMBOL_MODULO] + pilot_words(codes)
             words += [predicted[0], predicted[1] & 0x7FFFFF, corrected[0], corrected[1] & 0x7FFFFF]
             words += [int(edges[0]), int(edges[1])]
@@ -114,6 +122,22 @@ def main(argv=None):
     numbers = [n for n in range(40) if n not in (5, 12, 13, 20, 21, 22, 30)]
     writer.packet("50 ppm with dropped symbols", 0x3121, numbers, drifting(rng, np.radians(6.0), rate / 2))
 
+    # Every gain at 1 and a tilt of 1.2 rad at tone 53, where the slope fit
+    # saturates: the slope grows as fast as it can and first saturates in
+    # the update of symbol 120.
+    numbers = list(range(125))
+    writer.packet("slope fit saturated upwards", 0x0000, numbers, tilted(lambda n: 1.2 / 53))
+    writer.packet("slope fit saturated downwards", 0x0000, numbers, tilted(lambda n: -1.2 / 53))
+
+    # The slope run to each limit by a steady tilt, with gaps of 127 symbols.
+    # The next packet's first symbol starts during the last symbol's gap
+    # steps, each of which saturates, and its clear must win.
+    numbers = numbers_with_gaps(1, 20, 127)
+    writer.packet("slope held at the top limit, cut by the next packet", 0x0000, numbers,
+                  tilted(lambda n: 0.5 / 53), cut_last=True)
+    writer.packet("slope held at the bottom limit, cut by the next packet", 0x0000, numbers,
+                  tilted(lambda n: -0.5 / 53), cut_last=True)
+
     # Open loop with every gain at 1 and gaps of 127 symbols: a tilt of
     # 0.5 rad at tone 53 drives the slope to its top limit and holds it
     # there, the opposite tilt to the bottom limit, and the first tilt off it.
