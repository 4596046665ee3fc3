diff --git a/tests/unit/track_tb.sv b/tests/unit/track_tb.sv
index 6894d04..d584014 100644
--- a/tests/unit/track_tb.sv
+++ b/tests/unit/track_tb.sv
@@ -15,6 +15,16 @@ module track_tb;
     localparam real RotatorAbsolute = 2.5;
     localparam real RotatorRelative = 1.0e-3;
 
+    // Vector file: a count, then one record a symbol
+    localparam int RecordWords = 21;
+    localparam int RecordLimit = 6000;
+
+    // Slope limits, in the register and at phase_slope
+    localparam logic [30:0] SlopeHigh = 31'h3fffffff;
+    localparam logic [30:0] SlopeLow = 31'h40000000;
+    localparam logic [22:0] PhaseSlopeHigh = 23'h3fffff;
+    localparam logic [22:0] PhaseSlopeLow = 23'h400000;
+
     // Pilot values of streams 1 and 2 for N_STS = 2, 40 MHz
     localparam int PilotFirst [6] = '{1, 1, -1, -1, -1, -1};
     localparam int PilotSecond [6] = '{1, 1, 1, -1, 1, 1};
@@ -56,7 +66,7 @@ module track_tb;
     logic [31:0] rot_in_y1;
     logic [11:0] rot_in_tag;
     logic [15:0] rot_cpe;
-    logic [15:0] rot_slope;
+    logic [22:0] rot_slope;
     logic rot_out_valid;
     logic [31:0] rot_out_y0;
     logic [31:0] rot_out_y1;
@@ -71,13 +81,13 @@ module track_tb;
     logic [31:0] pil_x1;
     logic [11:0] pil_tag;
     logic [15:0] phase_cpe;
-    logic [15:0] phase_slope;
+    logic [22:0] phase_slope;
     logic trk_phase_ready;
     logic trk_done;
 
     logic phase_override;
     logic [15:0] override_cpe;
-    logic [15:0] override_slope;
+    logic [22:0] override_slope;
 
     assign rot_cpe = phase_override ? override_cpe : phase_cpe;
     assign rot_slope = phase_override ? override_slope : phase_slope;
@@ -135,10 +145,18 @@ module track_tb;
         end
     end
 
-    assign pil_valid = line_valid[EqualizerLatency-1];
-    assign pil_x0 = line_x0[EqualizerLatency-1];
-    assign pil_x1 = line_x1[EqualizerLatency-1];
-    assign pil_tag = line_tag[EqualizerLatency-1];
+    // Pilots from the vector file go to the tracker directly, so that it
+    // sees the words that the model saw.
+    logic vector_mode;
+    logic vector_valid;
+    logic [31:0] vector_x0;
+    logic [31:0] vector_x1;
+    logic [11:0] vector_tag;
+
+    assign pil_valid = vector_mode ? vector_valid : line_valid[EqualizerLatency-1];
+    assign pil_x0 = vector_mode ? vector_x0 : line_x0[EqualizerLatency-1];
+    assign pil_x1 = vector_mode ? vector_x1 : line_x1[EqualizerLatency-1];
+    assign pil_tag = vector_mode ? vector_tag : line_tag[EqualizerLatency-1];
 
     // Bookkeeping
     int errors;
@@ -198,7 +216,7 @@ module track_tb;
     endfunction
 
     // Angle that the rotator applies to tone k, in radians
-    function automatic real applied_angle(logic [15:0] cpe, logic [15:0] slope, int tone);
+    function automatic real applied_angle(logic [15:0] cpe, logic [22:0] slope, int tone);
         int offset;
         offset = (tone * int'($signed(slope))) >>> 8;
         return 2.0 * Pi * real'((int'(cpe) + offset) & 32'hffff) / 65536.0;
@@ -301,7 +319,7 @@ module track_tb;
     // The phase must hold from trk_done to the next symbol start
     logic holding;
     logic [15:0] held_cpe;
-    logic [15:0] held_slope;
+    logic [22:0] held_slope;
 
     always @(posedge clk) begin
         if (!rst_n || trk_sym_start || flush) begin
@@ -368,11 +386,11 @@ module track_tb;
     real packet_corrected_worst;
     real packet_predicted_worst;
 
-    function automatic real phase_error(logic [15:0] cpe, logic [15:0] slope, int tone);
+    function automatic real phase_error(logic [15:0] cpe, logic [22:0] slope, int tone);
         return wrap(applied_angle(cpe, slope, tone) - (true_cpe + real'(tone) * true_slope));
     endfunction
 
-    function automatic real edge_error(logic [15:0] cpe, logic [15:0] slope);
+    function automatic real edge_error(logic [15:0] cpe, logic [22:0] slope);
         real worst;
         worst = 0.0;
         for (int tone = -58; tone <= 58; tone += 58) begin
@@ -469,7 +487,7 @@ module track_tb;
             logic [31:0] y1;
             @(negedge clk);
             override_cpe = 16'($urandom);
-            override_slope = 16'($urandom);
+            override_slope = 23'($urandom);
             y0 = $urandom;
             y1 = $urandom;
             if (index % 8 == 0) begin
@@ -522,6 +540,151 @@ module track_tb;
         end
     endtask
 
+    // Rotator angle of one tone, bit for bit: tone_angle less its eighth turn
+    task automatic probe_angle(int tone, logic [15:0] expected, string text);
+        @(negedge clk);
+        rot_in_valid = 1'b1;
+        rot_in_y0 = $urandom;
+        rot_in_y1 = $urandom;
+        rot_in_tag = make_tag(1'b0, 1'b0, tone);
+        @(negedge clk);
+        rot_in_valid = 1'b0;
+        rot_in_y0 = 32'hxxxxxxxx;
+        rot_in_y1 = 32'hxxxxxxxx;
+        if (dut.tone_angle - 16'h2000 !== expected) begin
+            fail($sformatf("%s: tone %0d angle %h, expected %h", text, tone, dut.tone_angle - 16'h2000, expected));
+        end
+    endtask
+
+    // At the top limit, 58 (2^22 - 1) / 2^8 is 14 turns and 0x7fff, so tone
+    // 58 lands just short of half a turn and tone -58 on it. At the bottom
+    // limit both land on half a turn. The sums with cpe wrap.
+    task automatic probe_limits(logic [15:0] cpe, logic [22:0] slope, string text);
+        probe_angle(-58, cpe + 16'h8000, text);
+        probe_angle(58, slope === PhaseSlopeHigh ? cpe + 16'h7fff : cpe + 16'h8000, text);
+    endtask
+
+    task automatic limit_angles();
+        logic [15:0] start [4];
+        start = '{16'h0000, 16'h7fff, 16'h9000, 16'hffff};
+        phase_override = 1'b1;
+        for (int index = 0; index < 4; index++) begin
+            override_cpe = start[index];
+            override_slope = PhaseSlopeHigh;
+            probe_limits(override_cpe, override_slope, "top limit");
+            override_slope = PhaseSlopeLow;
+            probe_limits(override_cpe, override_slope, "bottom limit");
+        end
+        idle(RotatorLatency + 2);
+        phase_override = 1'b0;
+    endtask
+
+    // Vector replay: the model's tracker on the same pilots
+    logic [31:0] vectors [RecordWords * RecordLimit + 1];
+    int vector_symbols;
+    int vector_compared;
+    int held_high;
+    int held_low;
+
+    task automatic load_vectors();
+        string path;
+        vector_symbols = 0;
+        if (!$value$plusargs("vectors=%s", path)) begin
+            fail("no vector file given (+vectors=PATH)");
+            return;
+        end
+        $readmemh(path, vectors);
+        if ($isunknown(vectors[0]) || vectors[0] == 32'd0 || vectors[0] > 32'(RecordLimit)) begin
+            fail($sformatf("vector file %s unreadable or of a bad size", path));
+            return;
+        end
+        vector_symbols = int'(vectors[0]);
+        if ($isunknown(vectors[RecordWords * vector_symbols])) begin
+            fail($sformatf("vector file %s short of %0d symbols", path, vector_symbols));
+            vector_symbols = 0;
+        end
+    endtask
+
+    task automatic compare_phase(int record, string stage, logic [31:0] cpe, logic [31:0] slope);
+        if (phase_cpe !== cpe[15:0] || phase_slope !== slope[22:0]) begin
+            fail($sformatf("vector symbol %0d %s phase cpe %h slope %h, model %h %h", record, stage, phase_cpe, phase_slope, cpe[15:0], slope[22:0]));
+        end
+    endtask
+
+    task automatic send_pilot(logic [31:0] x0, logic [31:0] x1, logic [11:0] tag, int spacing);
+        @(negedge clk);
+        vector_valid = 1'b1;
+        vector_x0 = x0;
+        vector_x1 = x1;
+        vector_tag = tag;
+        @(negedge clk);
+        vector_valid = 1'b0;
+        vector_x0 = 32'hxxxxxxxx;
+        vector_x1 = 32'hxxxxxxxx;
+        idle(spacing - 2);
+    endtask
+
+    // Record words: flags (first symbol, slope at the top or bottom limit),
+    // gains, symbol number, pilots -53 to 53 as stream 0 and stream 1,
+    // predicted and corrected phase, and the angles of tones -58 and 58.
+    task automatic replay_symbol(int record);
+        int base;
+        logic [2:0] flags;
+        base = 1 + record * RecordWords;
+        flags = vectors[base][2:0];
+        @(negedge clk);
+        trk_sym_start = 1'b1;
+        trk_symnum = vectors[base + 2][6:0];
+        trk_pkt_first = flags[0];
+        trk_gains = vectors[base + 1][15:0];
+        @(negedge clk);
+        trk_sym_start = 1'b0;
+        trk_pkt_first = 1'b0;
+        wait_for(1'b0, 200);
+        compare_phase(record, "predicted", vectors[base + 15], vectors[base + 16]);
+
+        for (int pilot = 0; pilot < 6; pilot++) begin
+            send_pilot(vectors[base + 3 + 2 * pilot], vectors[base + 4 + 2 * pilot], make_tag(1'b1, pilot == 5, PilotTone[pilot]), 2 + $urandom_range(3, 0));
+        end
+        wait_for(1'b1, 100);
+        compare_phase(record, "corrected", vectors[base + 17], vectors[base + 18]);
+        vector_compared++;
+
+        probe_angle(-58, vectors[base + 19][15:0], $sformatf("vector symbol %0d", record));
+        probe_angle(58, vectors[base + 20][15:0], $sformatf("vector symbol %0d", record));
+
+        if (flags[1]) begin
+            held_high++;
+            if (u_track.slope !== SlopeHigh || phase_slope !== PhaseSlopeHigh) begin
+                fail($sformatf("vector symbol %0d slope %h, not held at the top limit", record, u_track.slope));
+            end
+            probe_limits(phase_cpe, PhaseSlopeHigh, $sformatf("vector symbol %0d at the top limit", record));
+        end
+        if (flags[2]) begin
+            held_low++;
+            if (u_track.slope !== SlopeLow || phase_slope !== PhaseSlopeLow) begin
+                fail($sformatf("vector symbol %0d slope %h, not held at the bottom limit", record, u_track.slope));
+            end
+            probe_limits(phase_cpe, PhaseSlopeLow, $sformatf("vector symbol %0d at the bottom limit", record));
+        end
+    endtask
+
+    task automatic replay_vectors();
+        vector_compared = 0;
+        held_high = 0;
+        held_low = 0;
+        vector_mode = 1'b1;
+        for (int record = 0; record < vector_symbols; record++) begin
+            replay_symbol(record);
+        end
+        idle(RotatorLatency + 2);
+        vector_mode = 1'b0;
+        $display("vectors: %0d symbols compared with the model, slope held at the top limit in %0d and at the bottom limit in %0d", vector_compared, held_high, held_low);
+        if (held_high < 2 || held_low < 2) begin
+            fail("the vectors did not hold the slope at both limits");
+        end
+    endtask
+
     // Watchdog
     initial begin
         #(3.0e6);
@@ -553,7 +716,13 @@ module track_tb;
         trk_gains = 16'h3020;
         phase_override = 1'b0;
         override_cpe = 16'd0;
-        override_slope = 16'd0;
+        override_slope = 23'd0;
+        vector_mode = 1'b0;
+        vector_valid = 1'b0;
+        vector_x0 = 32'd0;
+        vector_x1 = 32'd0;
+        vector_tag = 12'd0;
+        load_vectors();
         idle(4);
         rst_n = 1'b1;
         idle(2);
@@ -563,6 +732,7 @@ module track_tb;
         end
 
         rotator_sweep(600);
+        limit_angles();
 
         no_skip = {};
         one_skip = {12, 13, 17};
@@ -607,6 +777,8 @@ module track_tb;
         rst_n = 1'b1;
         run_packet(8, 0, 16'h3020, 4, no_skip, -7.0, 0.0);
 
+        replay_vectors();
+
         idle(EqualizerLatency + RotatorLatency + 4);
         if (expected.size() != 0) begin
             fail($sformatf("%0d rotator outputs missing", expected.size()));
diff --git a/tests/unit/track_vectors.py b/tests/unit/track_vectors.py
new file mode 100644
index 0000000..1bfb994
--- /dev/null
+++ b/tests/unit/track_vectors.py
@@ -0,0 +1,130 @@
+#!/usr/bin/env python3
+"""Equalized pilots and the model tracker's phase after each symbol, for track_tb."""
+
+import argparse
+import sys
+from pathlib import Path
+
+import numpy as np
+
+ROOT = Path(__file__).resolve().parents[2]
+sys.path.insert(0, str(ROOT))
+
+from model import detector, tables  # noqa: E402
+
+UNIT = 4096.0
+NOISE_SIGMA = 0.0224
+SLOPE_HIGH = 2 ** 30 - 1
+SLOPE_LOW = -2 ** 30
+EDGE_POSITIONS = np.array([tables.DATA_AND_PILOT_TONES.index(k) for k in (-58, 58)])
+PILOTS = np.array(tables.PILOT_TONES, dtype=float)
+
+# 100 ppm of sampling offset in 2^-32 turn per tone per symbol, and in rad
+RATE_100_PPM = 483184
+RATE_UNIT = 2.0 * np.pi / 2 ** 32
+
+
+def pilot_words(codes):
+    """Stream 0 and stream 1 words of each pilot, 16-bit I over 16-bit Q."""
+    words = []
+    for pilot in range(len(tables.PILOT_TONES)):
+        for stream in range(2):
+            value = codes[stream, pilot]
+            words.append(((int(value.real) & 0xFFFF) << 16) | (int(value.imag) & 0xFFFF))
+    return words
+
+
+def quantize(pilots):
+    real = np.clip(detector.round_half_away(pilots.real * UNIT), -32767, 32767)
+    imag = np.clip(detector.round_half_away(pilots.imag * UNIT), -32767, 32767)
+    return real + 1j * imag
+
+
+class Writer:
+    def __init__(self):
+        self.lines = []
+        self.count = 0
+
+    def packet(self, title, gains, numbers, pilots_of):
+        """One packet: pilots_of(tracker, number) gives the equalized pilots [stream, pilot]."""
+        self.lines.append(f"// {title}, gains {gains:04x}")
+        tracker = detector.SpecifiedTracker(gains)
+        for index, number in enumerate(numbers):
+            tracker.start(number)
+            predicted = tracker.outputs()
+            codes = quantize(pilots_of(tracker, number))
+            tracker.update(codes / UNIT)
+            corrected = tracker.outputs()
+            edges = np.rint(tracker.angles(EDGE_POSITIONS) / detector.CPE_UNIT).astype(int) % 2 ** 16
+            flags = int(index == 0) | int(tracker.slope == SLOPE_HIGH) << 1 | int(tracker.slope == SLOPE_LOW) << 2
+            words = [flags, gains, number % detector.SYMBOL_MODULO] + pilot_words(codes)
+            words += [predicted[0], predicted[1] & 0x7FFFFF, corrected[0], corrected[1] & 0x7FFFFF]
+            words += [int(edges[0]), int(edges[1])]
+            self.lines.append(f"// symbol {number}, slope {tracker.slope}")
+            self.lines.append(" ".join(f"{word:08x}" for word in words))
+            self.count += 1
+
+    def text(self):
+        header = ["// Generated by tests/unit/track_vectors.py with the model's tracker", f"{self.count:08x}"]
+        return "\n".join(header + self.lines) + "\n"
+
+
+def numbers_with_gaps(consecutive, count, gap):
+    """Symbols 0 to consecutive - 1, then count more symbols, each gap numbers after the last."""
+    numbers = list(range(consecutive))
+    for _ in range(count):
+        numbers.append(numbers[-1] + gap)
+    return numbers
+
+
+def drifting(rng, phase_rate, slope_rate):
+    """Pilots with a drifting phase and slope, turned back by the tracker's own angles."""
+    def pilots_of(tracker, number):
+        phase = phase_rate * number
+        slope = slope_rate * number
+        applied = tracker.angles(detector.PILOT_POSITIONS)
+        noise = rng.normal(0.0, NOISE_SIGMA, (2, 6)) + 1j * rng.normal(0.0, NOISE_SIGMA, (2, 6))
+        return tables.pilot_values(number) * np.exp(1j * (phase + slope * PILOTS - applied)) + noise
+    return pilots_of
+
+
+def tilted(tilt_of):
+    """Pilots with a residual slope tilt_of(number) in rad per tone and a small common phase."""
+    def pilots_of(tracker, number):
+        return tables.pilot_values(number) * np.exp(1j * (0.1 + tilt_of(number) * PILOTS))
+    return pilots_of
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--out", required=True)
+    parser.add_argument("--seed", type=int, default=7)
+    args = parser.parse_args(argv)
+    rng = np.random.default_rng(args.seed)
+    writer = Writer()
+
+    # Tracking at 100 ppm reaches a quarter turn per tone at symbol 2222 and
+    # goes on past it, in both directions.
+    rate = RATE_100_PPM * RATE_UNIT
+    numbers = list(range(2300))
+    writer.packet("100 ppm, slope rising", 0x3020, numbers, drifting(rng, np.radians(3.0), rate))
+    writer.packet("100 ppm, slope falling", 0x3020, numbers, drifting(rng, np.radians(-4.0), -rate))
+
+    # Dropped symbols, other gains
+    numbers = [n for n in range(40) if n not in (5, 12, 13, 20, 21, 22, 30)]
+    writer.packet("50 ppm with dropped symbols", 0x3121, numbers, drifting(rng, np.radians(6.0), rate / 2))
+
+    # Open loop with every gain at 1 and gaps of 127 symbols: a tilt of
+    # 0.5 rad at tone 53 drives the slope to its top limit and holds it
+    # there, the opposite tilt to the bottom limit, and the first tilt off it.
+    numbers = numbers_with_gaps(1, 70, 127)
+    writer.packet("slope driven to both limits", 0x0000, numbers,
+                  tilted(lambda n: (0.5 if n < 20 * 127 or n > 60 * 127 else -0.5) / 53))
+
+    Path(args.out).write_text(writer.text())
+    print(f"{writer.count} symbols to {args.out}")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
