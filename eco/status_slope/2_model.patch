diff --git a/model/cases.py b/model/cases.py
index 5acd583..a159bf5 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -26,6 +26,7 @@ class Case:
     seed: int
     packets: list
     drift: bool = False   # header states each packet's FFT window drift per data symbol
+    slope_flag: bool = False   # header states the data symbol whose update first sets the slope flag
 
 
 def sampling_offset(ppm):
@@ -33,6 +34,11 @@ def sampling_offset(ppm):
     return 2.0 * np.pi * ppm * 1e-6 * SHORT_GI_SAMPLES / FFT_SIZE
 
 
+# Pilot lead of the slope-flag cases: 1.2 rad at tone 53, where the weighted
+# pilot sum measures 1.5 times the slope fit's limit
+SLOPE_LEAD = 1.2 / 53
+
+
 def virus(name, seed, packets, symbols):
     return Case(name, f"back-to-back short-GI 64-QAM packets of {symbols} data symbols, random channels",
                 seed, [PacketSpec(3, symbols, 30.0, "rayleigh") for _ in range(packets)])
@@ -66,6 +72,15 @@ CASES = [
          [PacketSpec(3, 48, 30.0, "rician")]),
     Case("slope_100ppm", "sampling offset of 100 ppm over 60 short-GI 64-QAM symbols, 0.86 samples of drift", 1403,
          [PacketSpec(3, 60, 30.0, "rician", slope_rate=sampling_offset(100))], drift=True),
+    Case("slope_flag", "pilots ahead of the tracker's slope at the largest loop gains, 130 64-QAM symbols:"
+         " the slope saturates at its top limit in data symbol 120", 1405,
+         [PacketSpec(3, 130, 30.0, "rician", loop=0x0000, phase_rate=0.02, pilot_lead=SLOPE_LEAD)],
+         slope_flag=True),
+    Case("slope_flag_next", "a short packet that does not saturate, then the pilots' lead reversed over 124 symbols:"
+         " the slope saturates at its bottom limit in data symbol 120", 1406,
+         [PacketSpec(3, 6, 30.0, "rician"),
+          PacketSpec(3, 124, 30.0, "rician", loop=0x0000, phase_rate=-0.02, pilot_lead=-SLOPE_LEAD)],
+         slope_flag=True),
 ]
 
 # Written only when named with --case. The packet is 5.484 ms long, far
@@ -140,6 +155,9 @@ def build(case):
 
         result = detect_packet(packet.ltf1, packet.ltf2, kept, packet.noise_var, spec.modulation,
                                spec.loop, numbers)
+        if case.slope_flag:
+            setting = [number for number, flag in zip(numbers, result.slope_flags) if flag]
+            header.append(f"// slope_flag packet {index} set_at {setting[0] if setting else 'none'}")
         for row, number in enumerate(numbers):
             for tone in range(len(DATA_POSITIONS)):
                 last = int(tone == len(DATA_POSITIONS) - 1)
diff --git a/model/detector.py b/model/detector.py
index 7899386..f2aeddf 100644
--- a/model/detector.py
+++ b/model/detector.py
@@ -285,6 +285,10 @@ class SpecifiedTracker:
         self.patterns = PATTERN_START
         self.scrambler = SCRAMBLER_START
 
+        # A packet's first data symbol clears the flag ahead of its own steps,
+        # so each packet's tracker starts with it clear.
+        self.slope_flag = 0
+
     def polarity(self):
         return ((self.scrambler >> 6) ^ (self.scrambler >> 3)) & 1
 
@@ -294,10 +298,17 @@ class SpecifiedTracker:
         self.symbol = number
         for _ in range(gap):
             self.cpe = (self.cpe + self.frequency) % 2 ** CPE_BITS
-            self.slope = limit_signed(self.slope + self.slope_rate, SLOPE_BITS)
+            self.add_slope(self.slope_rate)
             self.patterns = tuple((pattern >> 1) | ((pattern & 1) << 5) for pattern in self.patterns)
             self.scrambler = ((self.scrambler << 1) | self.polarity()) & 0x7F
 
+    def add_slope(self, operand):
+        """Slope update that saturates, and sets the slope flag when it does."""
+        total = self.slope + operand
+        if total != limit_signed(total, SLOPE_BITS):
+            self.slope_flag = 1
+        self.slope = limit_signed(total, SLOPE_BITS)
+
     def pilot_values(self):
         """Pilot values [stream, pilot] of the current symbol."""
         polarity = self.polarity()
@@ -330,7 +341,7 @@ class SpecifiedTracker:
         s = self.shifts
         phase_term = phase_error << OUTPUT_SHIFT
         self.cpe = (self.cpe + (phase_term >> s["phase_p"])) % 2 ** CPE_BITS
-        self.slope = limit_signed(self.slope + (slope_error >> s["slope_p"]), SLOPE_BITS)
+        self.add_slope(slope_error >> s["slope_p"])
         self.frequency = (self.frequency + (phase_term >> s["phase_i"])) % 2 ** CPE_BITS
         self.slope_rate = limit_signed(self.slope_rate + (slope_error >> s["slope_i"]), SLOPE_RATE_BITS)
 
@@ -448,6 +459,7 @@ class Result:
     words: list            # [symbol][data tone]
     angles: np.ndarray     # [symbol, data tone], theta_k applied to the data tones
     equalized: np.ndarray  # [symbol, stream, data tone]
+    slope_flags: list = field(default_factory=list)  # [symbol], the tracker's slope flag after its update
 
 
 def detect_packet(ltf1, ltf2, data, noise_var, modulation, loop=DEFAULT_LOOP,
@@ -468,6 +480,7 @@ def detect_packet(ltf1, ltf2, data, noise_var, modulation, loop=DEFAULT_LOOP,
     angles = np.zeros((count, len(DATA_POSITIONS)))
     equalized = np.zeros((count, 2, len(DATA_POSITIONS)), dtype=complex)
     words = []
+    slope_flags = []
     bits = tables.MODULATIONS[modulation][1]
 
     for index, (samples, number) in enumerate(zip(data, symbol_numbers)):
@@ -476,6 +489,7 @@ def detect_packet(ltf1, ltf2, data, noise_var, modulation, loop=DEFAULT_LOOP,
         pilots = equalize(rotate(samples, tracking.angles(PILOT_POSITIONS), PILOT_POSITIONS, fixed),
                           factor, PILOT_POSITIONS, fixed)
         tracking.update(pilots)
+        slope_flags.append(getattr(tracking, "slope_flag", 0))
         angles[index] = tracking.angles(DATA_POSITIONS)
 
         x = equalize(rotate(samples, angles[index], DATA_POSITIONS, fixed), factor, DATA_POSITIONS, fixed)
@@ -490,4 +504,4 @@ def detect_packet(ltf1, ltf2, data, noise_var, modulation, loop=DEFAULT_LOOP,
             symbol_words.append(pack_word(codes[index, tone]))
         words.append(symbol_words)
 
-    return Result(factor, list(symbol_numbers), llr, codes, words, angles, equalized)
+    return Result(factor, list(symbol_numbers), llr, codes, words, angles, equalized, slope_flags)
diff --git a/model/packets.py b/model/packets.py
index 989d57a..762a0ff 100644
--- a/model/packets.py
+++ b/model/packets.py
@@ -5,7 +5,7 @@ from dataclasses import dataclass, field
 import numpy as np
 
 from model import tables
-from model.detector import DATA_POSITIONS, LTF, PILOT_POSITIONS, TONES
+from model.detector import DATA_POSITIONS, LTF, PILOT_INDICES, PILOT_POSITIONS, SLOPE_UNIT, TONES, SpecifiedTracker
 
 FULL_SCALE = 32767
 NOISE_VAR_MAX = 65535
@@ -33,6 +33,7 @@ class PacketSpec:
     slope_rate: float = None      # rad per tone per symbol; None draws a random one
     phase_noise: float = 0.003    # rad rms per symbol, random walk
     truncate: dict = field(default_factory=dict)  # data symbol -> samples sent
+    pilot_lead: float = None      # rad per tone by which the pilots' slope leads the tracker's
 
 
 @dataclass
@@ -132,6 +133,12 @@ def generate_packet(spec, rng):
     phase_offset = rng.uniform(-0.2, 0.2)
     walk = 0.0
 
+    # With a pilot lead, the pilots' slope stays a fixed tilt ahead of the
+    # slope that the specified tracker predicts, so that the slope measured on
+    # every symbol saturates and the slope runs to its limit as fast as it
+    # can. The data tones follow the tracker's corrected slope.
+    leading = None if spec.pilot_lead is None else SpecifiedTracker(spec.loop)
+
     bits = random_bits(rng, spec.data_symbols, spec.modulation)
     count = tables.MODULATIONS[spec.modulation][1]
     data, phases = [], []
@@ -145,7 +152,14 @@ def generate_packet(spec, rng):
         walk += spec.phase_noise * rng.standard_normal()
         phase = phase_offset + phase_rate * (n + 1) + walk
         slope = slope_rate * (n + 1)
-        received = np.einsum("kas,sk->ak", channel, symbols) * np.exp(1j * (phase + slope * TONES))
+        tone_slopes = np.full(len(TONES), slope)
+        if leading is not None:
+            leading.start(n)
+            tone_slopes[PILOT_POSITIONS] = leading.outputs()[1] * SLOPE_UNIT + spec.pilot_lead
+            leading.update(pilots * np.exp(1j * spec.pilot_lead * PILOT_INDICES))
+            slope = leading.outputs()[1] * SLOPE_UNIT
+            tone_slopes[DATA_POSITIONS] = slope
+        received = np.einsum("kas,sk->ak", channel, symbols) * np.exp(1j * (phase + tone_slopes * TONES))
         samples, clipped_now = to_samples(received, rng, noise_var, noiseless)
         clipped += clipped_now
         data.append(samples)
diff --git a/model/status.py b/model/status.py
new file mode 100644
index 0000000..24c9b9f
--- /dev/null
+++ b/model/status.py
@@ -0,0 +1,51 @@
+"""STATUS[4] (SLOPE) as the host sees it, one count snapshot at a time."""
+
+
+class SlopeStatus:
+    """The core's slope flag, the bit that each snapshot carries to the fabric, and STATUS[4].
+
+    The received bit and its fabric copy have no reset, so a fabric reset
+    leaves them as they are and clears only STATUS[4] and primed. STATUS[4]
+    is set on a rise of the received bit in a primed snapshot, never on its
+    level, so a host clear holds while the flag stays 1.
+    """
+
+    def __init__(self):
+        self.flag = 0
+        self.received = None
+        self.status = 0
+        self.primed = False
+
+    # core side
+
+    def saturate(self):
+        self.flag = 1
+
+    def first_data_symbol(self):
+        self.flag = 0
+
+    def core_reset(self):
+        self.flag = 0
+
+    # fabric side
+
+    def snapshot(self, clear=False):
+        """One snapshot, with a host write of 1 to STATUS[4] in the same cycle if clear is set."""
+        previous = self.received
+        self.received = self.flag
+        if clear:
+            self.status = 0
+        if self.primed and self.received == 1 and previous == 0:
+            self.status = 1
+        self.primed = True
+
+    def write(self, value):
+        if (value >> 4) & 1:
+            self.status = 0
+
+    def fabric_reset(self):
+        self.status = 0
+        self.primed = False
+
+    def read(self):
+        return self.status
diff --git a/model/test_model.py b/model/test_model.py
index 0c799f5..4241b7a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,7 +12,7 @@ sys.path.insert(0, str(ROOT))
 
 import numpy as np  # noqa: E402
 
-from model import cases, detector, tables  # noqa: E402
+from model import cases, detector, status, tables  # noqa: E402
 from model.packets import PacketSpec, generate_packet  # noqa: E402
 
 CASE_DIR = ROOT / "tests" / "cases"
@@ -262,6 +262,103 @@ def test_slope_saturates():
     assert tracker.slope_rate == 2 ** 19 - 1
 
 
+def test_slope_flag_set_by_a_saturating_update():
+    # a gap step past the top limit
+    tracker = detector.SpecifiedTracker(0x0000)
+    tracker.start(0)
+    tracker.slope = 2 ** 30 - 100
+    tracker.slope_rate = 99
+    tracker.start(1)
+    assert tracker.slope == 2 ** 30 - 1 and tracker.slope_flag == 0
+    tracker.start(2)
+    assert tracker.slope == 2 ** 30 - 1 and tracker.slope_flag == 1
+
+    # a proportional term past the bottom limit, and the flag stays set off the limit
+    tracker = detector.SpecifiedTracker(0x0000)
+    tracker.start(0)
+    tracker.slope = -2 ** 30 + 10
+    tilt = np.where(detector.PILOT_INDICES > 0, -1.0j, 1.0j)
+    tracker.update(tracker.pilot_values() * tilt)
+    assert tracker.slope == -2 ** 30 and tracker.slope_flag == 1
+    tracker.slope_rate = 2 ** 19 - 1
+    tracker.start(1)
+    assert tracker.slope > -2 ** 30 and tracker.slope_flag == 1
+
+    # a new packet's tracker starts clear
+    assert detector.SpecifiedTracker(0x0000).slope_flag == 0
+
+
+def test_slope_flag_bound():
+    # Saturated measurements at the largest gains: the slope grows by 2^23 - 1
+    # on each update and by the rate, 2^19 - 1 from the first update on, on
+    # each step. The first saturating update is that of data symbol 120,
+    # counted from 0, whatever the pilots.
+    assert (2 ** 30 - 2 ** 23) // (2 ** 23 + 2 ** 19) == 119
+    for sign in (1, -1):
+        tracker = detector.SpecifiedTracker(0x0000)
+        tilt = np.where(detector.PILOT_INDICES > 0, sign * 1.0j, -sign * 1.0j)
+        for number in range(125):
+            tracker.start(number)
+            assert tracker.slope_flag == int(number > 120), (sign, number)
+            tracker.update(tracker.pilot_values() * tilt)
+            assert tracker.slope_flag == int(number >= 120), (sign, number)
+
+
+def test_slope_status_rises_only():
+    # a saturation shows in the next primed snapshot, and a host clear holds
+    # while the flag stays 1
+    register = status.SlopeStatus()
+    register.snapshot()
+    register.snapshot()
+    register.saturate()
+    assert register.read() == 0
+    register.snapshot()
+    assert register.read() == 1
+    register.write(0x0F)
+    assert register.read() == 1
+    register.write(0x10)
+    for _ in range(4):
+        register.snapshot()
+        assert register.read() == 0
+
+    # a set wins over a clear in the same cycle
+    register.first_data_symbol()
+    register.snapshot()
+    register.saturate()
+    register.snapshot(clear=True)
+    assert register.read() == 1
+    register.write(0x10)
+
+    # a fabric reset alone: the first snapshot after it is not primed, and
+    # the flag's level sets nothing later
+    register.fabric_reset()
+    for _ in range(4):
+        register.snapshot()
+        assert register.read() == 0
+
+    # a core reset alone clears the flag, and only a new saturation sets SLOPE
+    register.core_reset()
+    for _ in range(4):
+        register.snapshot()
+        assert register.read() == 0
+    register.first_data_symbol()
+    register.snapshot()
+    assert register.read() == 0
+    register.saturate()
+    register.snapshot()
+    assert register.read() == 1
+
+
+def test_slope_status_after_power_up():
+    # The received bit is unknown until the first snapshot, which is never primed.
+    register = status.SlopeStatus()
+    register.saturate()
+    register.snapshot()
+    assert register.read() == 0
+    register.snapshot()
+    assert register.read() == 0
+
+
 def test_residual_slope_keeps_24_bits():
     # A tilt of a quarter turn across the pilots measures past 2^23 and is
     # held there, as the fit's own saturation does, whatever the slope width.
@@ -368,9 +465,10 @@ def test_case_files_are_current():
 
 
 def test_case_files_are_consistent():
-    # The bound is on the cases kept in the repository. The slope range case
-    # is written at build time and never committed.
-    total = sum(path.stat().st_size for path in CASE_DIR.iterdir() if not path.name.startswith("slope_100ppm."))
+    # The bound is on the cases kept in the repository. The slope range and
+    # slope flag cases are written at build time and never committed.
+    total = sum(path.stat().st_size for path in CASE_DIR.iterdir()
+                if not path.name.startswith(("slope_100ppm.", "slope_flag.", "slope_flag_next.")))
     assert total < 2 * 1024 * 1024, total
     for case in cases.CASES:
         stim_header, stimulus = read_case(CASE_DIR / f"{case.name}.stim")
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 4a576e9..1c630ac 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -31,7 +31,9 @@ ones included), and ``snr_db`` is ``none`` for a noiseless packet. A line
 ``// truncated packet P symbol N samples S`` marks a data symbol that is sent
 with only its first S samples. In the cases of a fixed sampling offset, a
 line ``// drift packet P samples_per_symbol D`` gives the drift of the FFT
-window from one data symbol to the next, in samples. The last header line
+window from one data symbol to the next, in samples. In the slope flag cases,
+a line ``// slope_flag packet P set_at N`` names the data symbol N whose
+tracker update first sets the slope flag, or ``none``. The last header line
 gives the number of data lines (``// samples N`` or ``// words N``). A bench
 can read the header with ``$fgets`` and ``$sscanf`` and the data with
 ``$readmemh`` into an array of that length.
@@ -140,3 +142,16 @@ of drift) is not committed. The model writes it only when it is named with
 ``--case``, which ``make slope-long`` does into its build folder, because the
 testbench's case reader takes at most 16,384 lines. Its symbol fields hold
 the data symbol number modulo 256.
+
+``slope_flag`` and ``slope_flag_next`` are written at build time into the
+release 1.5 copy and are not committed. Their saturating packets run at the
+largest loop gains (``LOOP`` 0x0000), with pilots whose slope leads the
+slope that the tracker predicts by 1.2 rad at tone 53, so that the slope fit
+saturates on every symbol and the slope reaches its limit in the update of
+data symbol 120 (the 121st, numbered from 0), the earliest that any input
+allows. The data tones follow the tracker's corrected slope, so the packet
+decodes cleanly. ``slope_flag`` is one packet of 130 data symbols that
+saturates at the top limit. ``slope_flag_next`` holds a packet of 6 data
+symbols that does not saturate, then one of 124 that saturates at the bottom
+limit. The two are separate files because the case reader takes at most
+16,384 lines.
