diff --git a/design.json b/design.json
index 17d0e3e..c4d35eb 100644
--- a/design.json
+++ b/design.json
@@ -96,6 +96,7 @@
       "+test=degenerate",
       "+test=ingress",
       "+test=registers",
+      "+test=slope_range",
       "+test=bist",
       "+test=bist +sram_fault=u_qmem1"
     ]
diff --git a/model/cases.py b/model/cases.py
index 69fcc2e..5acd583 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -14,6 +14,10 @@ from model.packets import PacketSpec, generate_packet
 GENERATOR_COMMAND = "python3 -m model.cases --out tests/cases"
 SYMBOL_SPACING = 288
 
+# samples of a short-GI symbol at 40 MHz, and the FFT length
+SHORT_GI_SAMPLES = 144
+FFT_SIZE = 128
+
 
 @dataclass
 class Case:
@@ -21,6 +25,12 @@ class Case:
     title: str
     seed: int
     packets: list
+    drift: bool = False   # header states each packet's FFT window drift per data symbol
+
+
+def sampling_offset(ppm):
+    """Slope rate of a sampling-clock offset, in rad per tone per short-GI symbol."""
+    return 2.0 * np.pi * ppm * 1e-6 * SHORT_GI_SAMPLES / FFT_SIZE
 
 
 def virus(name, seed, packets, symbols):
@@ -54,20 +64,30 @@ CASES = [
          [PacketSpec(3, 6, 30.0, "rician", truncate={2: 40})]),
     Case("long", "one long 64-QAM packet for backpressure", 1601,
          [PacketSpec(3, 48, 30.0, "rician")]),
+    Case("slope_100ppm", "sampling offset of 100 ppm over 60 short-GI 64-QAM symbols, 0.86 samples of drift", 1403,
+         [PacketSpec(3, 60, 30.0, "rician", slope_rate=sampling_offset(100))], drift=True),
+]
+
+# Written only when named with --case. The packet is 5.484 ms long, far
+# beyond the testbench's case reader, and its symbol fields hold the data
+# symbol number modulo 256.
+LONG_CASES = [
+    Case("slope_long", "sampling offset of 60 ppm over 1,512 short-GI 64-QAM symbols, 13.1 samples of drift", 1404,
+         [PacketSpec(3, 1512, 30.0, "rician", slope_rate=sampling_offset(60))], drift=True),
 ]
 
 
 def stimulus_word(packet, symbol, kind, modulation, tone, loop, noise_var, sample0, sample1):
     def iq(sample):
         return ((int(sample.real) & 0xFFFF) << 16) | (int(sample.imag) & 0xFFFF)
-    return (packet << 120 | symbol << 112 | kind << 108 | modulation << 104 | (tone & 0xFF) << 96
+    return (packet << 120 | (symbol & 0xFF) << 112 | kind << 108 | modulation << 104 | (tone & 0xFF) << 96
             | loop << 80 | noise_var << 64 | iq(sample0) << 32 | iq(sample1))
 
 
 def expected_word(packet, symbol, tone, last, modulation, bits, llr_word):
     def pack(stream_bits):
         return sum(int(b) << i for i, b in enumerate(stream_bits))
-    return (packet << 104 | symbol << 96 | (tone & 0xFF) << 88 | last << 84 | modulation << 80
+    return (packet << 104 | (symbol & 0xFF) << 96 | (tone & 0xFF) << 88 | last << 84 | modulation << 80
             | pack(bits[1]) << 72 | pack(bits[0]) << 64 | llr_word)
 
 
@@ -77,10 +97,15 @@ def packet_line(index, spec, packet):
             f" data_symbols {spec.data_symbols} channel {spec.channel} snr_db {snr}")
 
 
+def drift_per_symbol(packet):
+    """FFT window drift in samples from one data symbol to the next."""
+    return packet.phases[0][1] * FFT_SIZE / (2.0 * np.pi)
+
+
 def build(case):
     rng = np.random.default_rng(case.seed)
     header = [f"// mdet case {case.name}: {case.title}",
-              f"// generator: {GENERATOR_COMMAND}",
+              f"// generator: {GENERATOR_COMMAND}" + (f" --case {case.name}" if case in LONG_CASES else ""),
               f"// seed {case.seed}",
               f"// packets {len(case.packets)}",
               f"// symbol_spacing_fft_cycles {SYMBOL_SPACING}"]
@@ -91,6 +116,8 @@ def build(case):
         if packet.clipped:
             raise RuntimeError(f"{case.name} packet {index}: {packet.clipped} samples clipped")
         header.append(packet_line(index, spec, packet))
+        if case.drift:
+            header.append(f"// drift packet {index} samples_per_symbol {drift_per_symbol(packet):.9f}")
         for symbol, count in sorted(spec.truncate.items()):
             header.append(f"// truncated packet {index} symbol {symbol} samples {count}")
 
@@ -134,13 +161,13 @@ def main(argv=None):
     args = parser.parse_args(argv)
 
     names = args.case or [case.name for case in CASES]
-    unknown = set(names) - {case.name for case in CASES}
+    unknown = set(names) - {case.name for case in CASES + LONG_CASES}
     if unknown:
         parser.error(f"unknown case {', '.join(sorted(unknown))}")
 
     out = Path(args.out)
     stale = []
-    for case in CASES:
+    for case in CASES + LONG_CASES:
         if case.name not in names:
             continue
         stim_text, llr_text = build(case)
diff --git a/model/test_model.py b/model/test_model.py
index db1189a..0c799f5 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -368,7 +368,9 @@ def test_case_files_are_current():
 
 
 def test_case_files_are_consistent():
-    total = sum(path.stat().st_size for path in CASE_DIR.iterdir())
+    # The bound is on the cases kept in the repository. The slope range case
+    # is written at build time and never committed.
+    total = sum(path.stat().st_size for path in CASE_DIR.iterdir() if not path.name.startswith("slope_100ppm."))
     assert total < 2 * 1024 * 1024, total
     for case in cases.CASES:
         stim_header, stimulus = read_case(CASE_DIR / f"{case.name}.stim")
diff --git a/tb/README.rst b/tb/README.rst
index 382a23f..dd85c50 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -31,9 +31,11 @@ watchdog on simulated time.
      - clocks, resets, port checks and the runs
 
 ``bench.f`` lists the files in compile order. The bench reads its stimulus
-and expected words from the case files in ``tests/cases``, relative to the
-project root, where sign-off runs it. A missing or unreadable case file is an
-error.
+and expected words from the case files in ``build/eco/src/tests/cases``,
+relative to the project root, where sign-off runs it. That is the patched
+copy of the slope-range ECO, into which the patched model writes the
+``slope_100ppm`` case at build time. ``+cases=FOLDER`` reads the cases from
+another folder. A missing or unreadable case file is an error.
 
 
 Clocks and resets
@@ -75,6 +77,11 @@ are printed for information. Any word that arrives while no symbol is
 outstanding is an error, and so is any outstanding symbol that never
 arrives.
 
+The packet of the ``slope_range`` run is also held to the same two bounds
+over every block of ten data symbols (0 to 9, 10 to 19 and so on). A
+tracker that loses the slope late in the packet would otherwise pass on the
+mean of the earlier, good symbols.
+
 Some runs also build packets from stored ones: a copy at a fraction of its
 amplitude, under another modulation or noise variance, with a column of its
 channel scaled or removed, or with its data tones negated. These have no
@@ -224,6 +231,14 @@ Runs
        estimate of a 40 ppm sampling offset. Prints the latency figure.
      - control registers, settings taken at HT-LTF1, slope loop's
        integral path
+   * - ``+test=slope_range``
+     - The 60 short-GI 64-QAM symbols of ``slope_100ppm`` at 30 dB, with a
+       sampling offset of 100 ppm (0.86 samples of drift by the last
+       symbol) and the default loop gains. Every LLR against the reference,
+       the accuracy rule over the packet and over each block of ten
+       symbols, then the counters. Prints the latency figure.
+     - slope range of the ECO: release 1.2 saturates the slope after
+       about 17 symbols and fails from the block of symbols 20 to 29
    * - ``+test=bist``
      - IDCODE after a TAP reset and when loaded, BYPASS under 1111 and
        unlisted codes, ``BIST_STATUS`` zero before any run. BIST started
@@ -251,8 +266,8 @@ clock frequency over the mean number of core cycles between consecutive LLR
 words of a data symbol, taken over every complete symbol of the run.
 
 ``FIGURE symbol_latency_cycles`` is printed by the runs that never lower
-``llr_ready`` (``workload``, ``modulations``, ``degenerate`` and
-``registers``). It is the largest number, over the run's complete data
+``llr_ready`` (``workload``, ``modulations``, ``degenerate``, ``registers``
+and ``slope_range``). It is the largest number, over the run's complete data
 symbols, of core rising edges from the edge that takes a symbol's last sample
 up to the edge that transfers its last LLR word.
 
diff --git a/tb/mdet_tb.sv b/tb/mdet_tb.sv
index 1743367..4ff5cb2 100644
--- a/tb/mdet_tb.sv
+++ b/tb/mdet_tb.sv
@@ -207,6 +207,7 @@ module mdet_tb;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("sram_fault=%s", fault));
+    void'($value$plusargs("cases=%s", case_folder));
     seed_random(seed);
     note($sformatf("run %s, seed %0d%s", test, seed, fault == "" ? "" : {", faulty macro ", fault}));
 
@@ -225,6 +226,7 @@ module mdet_tb;
       "degenerate":   run_degenerate();
       "ingress":      run_ingress();
       "registers":    run_registers();
+      "slope_range":  run_slope_range();
       "bist":         run_bist();
       default:        fail($sformatf("unknown run %s", test));
     endcase
@@ -1504,6 +1506,32 @@ module mdet_tb;
     latency_figure = 1;
   endtask
 
+  // A 100 ppm sampling offset over 60 data symbols. The slope to follow
+  // grows by the same step every symbol, so a design that runs out of slope
+  // range fails late in the packet. The accuracy rule is therefore judged
+  // over every block of ten symbols as well as over the packet, and a late
+  // failure is not averaged away.
+  task automatic run_slope_range();
+    int        first;
+    counters_t counters;
+    first = load_case("slope_100ppm");
+    if (first < 0)
+      return;
+    deadline = 400us;
+    packets[first].block = 10;
+
+    send_packets(first, 1);
+    drain();
+
+    read_counters(counters);
+    compare("DETECTED data symbols", counters.detected, packets[first].data);
+    compare("DETECTED packets", counters.packets, 1);
+    compare("DROPPED symbols", counters.dropped, 0);
+    compare("DROPPED without channel", counters.nochan, 0);
+    compare_status("after the sampling-offset packet", counters.status, 0);
+    latency_figure = 1;
+  endtask
+
   // Memory BIST through the TAP while FFT samples arrive
   task automatic run_bist();
     int          first;
diff --git a/tb/mdet_tb_llr.sv b/tb/mdet_tb_llr.sv
index fa8973f..162f6a8 100644
--- a/tb/mdet_tb_llr.sv
+++ b/tb/mdet_tb_llr.sv
@@ -52,6 +52,12 @@ module mdet_tb_llr
   int     symbol_count [int];
   int     reported [int];
 
+  // blocks of a packet's symbols, judged on their own; the key is the
+  // packet times 256 plus the block
+  longint block_sum [int];
+  longint block_count [int];
+  longint block_far [int];
+
   // offered word, for the hold check
   bit        offered = 0;
   llr_word_t offered_data = '0;
@@ -211,6 +217,7 @@ module mdet_tb_llr
     packet_t packet;
     int      used;
     int      packet_index;
+    int      block_key = -1;
     string   where;
 
     symbol = symbols[entry.index];
@@ -236,6 +243,14 @@ module mdet_tb_llr
     end
     if (whole)
       symbol_count[packet_index]++;
+    if (packet.block > 0 && packet.judge == JUDGE_REFERENCE) begin
+      block_key = packet_index * 256 + symbol.number / packet.block;
+      if (!block_count.exists(block_key)) begin
+        block_sum[block_key] = 0;
+        block_count[block_key] = 0;
+        block_far[block_key] = 0;
+      end
+    end
 
     foreach (words[k]) begin
       llr_word_t word = words[k];
@@ -252,6 +267,12 @@ module mdet_tb_llr
           llr_count[packet_index]++;
           if (difference > worst[packet_index])
             worst[packet_index] = difference;
+          if (block_key >= 0) begin
+            block_sum[block_key] += difference;
+            block_count[block_key]++;
+            if (difference > 4)
+              block_far[block_key]++;
+          end
           if (difference > 4) begin
             far_count[packet_index]++;
             if (far_count[packet_index] <= 3)
@@ -333,6 +354,22 @@ module mdet_tb_llr
                          packets[packet_index].name, far));
       end
     end
+    foreach (block_count[key]) begin
+      int  packet_index = key / 256;
+      int  first = (key % 256) * packets[packet_index].block;
+      int  last = first + packets[packet_index].block - 1;
+      real mean = block_count[key] == 0 ? 0.0 : real'(block_sum[key]) / real'(block_count[key]);
+      real far = block_count[key] == 0 ? 0.0 : 100.0 * real'(block_far[key]) / real'(block_count[key]);
+      string where;
+      if (last >= packets[packet_index].data)
+        last = packets[packet_index].data - 1;
+      where = $sformatf("%s symbols %0d to %0d", packets[packet_index].name, first, last);
+      note($sformatf("%s: mean |LLR - reference| %0.3f, %0.2f%% over 4", where, mean, far));
+      if (mean > 1.0)
+        fail($sformatf("%s: mean LLR difference %0.3f is over 1.0", where, mean));
+      if (far > 1.0)
+        fail($sformatf("%s: %0.2f%% of the LLRs differ from the reference by more than 4, over 1%%", where, far));
+    end
     if (words.size() > 0)
       fail($sformatf("%0d LLR words of an unfinished symbol at the end", words.size()));
     foreach (expected[position]) begin
diff --git a/tb/mdet_tb_pkg.sv b/tb/mdet_tb_pkg.sv
index 9cb4964..5c08369 100644
--- a/tb/mdet_tb_pkg.sv
+++ b/tb/mdet_tb_pkg.sv
@@ -92,6 +92,7 @@ package mdet_tb_pkg;
     int     first;
     int     count;
     int     data;
+    int     block;
   } packet_t;
 
   symbol_t symbols [$];
@@ -172,6 +173,9 @@ package mdet_tb_pkg;
   endfunction
 
   // case files
+  // The ECO's bench runs from the project's root on the patched copy, whose
+  // cases the patched model writes. +cases=FOLDER reads them elsewhere.
+  string case_folder = "build/eco/src/tests/cases";
   logic [127:0] case_words [16384];
 
   // Reads the header of a case file up to its count line. Packets are added to
@@ -219,6 +223,7 @@ package mdet_tb_pkg;
           packet.first      = -1;
           packet.count      = 0;
           packet.data       = data;
+          packet.block      = 0;
           packets.push_back(packet);
         end else if (base + index >= packets.size() || packets[base + index].modulation != modulation) begin
           fail($sformatf("case file %s: packet %0d differs from the stimulus", path, index));
@@ -242,7 +247,7 @@ package mdet_tb_pkg;
     return count;
   endfunction
 
-  // Reads tests/cases/NAME.stim and NAME.llr into the store. Returns the store
+  // Reads NAME.stim and NAME.llr of the case folder into the store. Returns the store
   // index of the case's first packet, or -1 after a failure.
   function automatic int load_case(string name);
     string     path;
@@ -255,7 +260,7 @@ package mdet_tb_pkg;
     symbol_t   symbol;
     bit        open = 0;
 
-    path = {"tests/cases/", name, ".stim"};
+    path = {case_folder, "/", name, ".stim"};
     count = read_header(path, 1, base);
     if (count < 0)
       return -1;
@@ -308,7 +313,7 @@ package mdet_tb_pkg;
       symbols.push_back(symbol);
 
     // expected words onto their data symbols
-    path = {"tests/cases/", name, ".llr"};
+    path = {case_folder, "/", name, ".llr"};
     count = read_header(path, 0, base);
     if (count < 0)
       return -1;
@@ -426,6 +431,7 @@ package mdet_tb_pkg;
     packet.noise_var = noise_var;
     packet.high_snr = 0;
     packet.judge = JUDGE_KEEP;
+    packet.block = 0;
     packet.zero_stream = -1;
     packet.first = symbols.size();
     packet.count = 0;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index cc7f0ee..a1855a3 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,10 +29,12 @@ generator command and the seed, and gives one line per packet::
 on ``fft_noise_var``, ``data_symbols`` counts the data symbols sent (truncated
 ones included), and ``snr_db`` is ``none`` for a noiseless packet. A line
 ``// truncated packet P symbol N samples S`` marks a data symbol that is sent
-with only its first S samples. The last header line gives the number of data
-lines (``// samples N`` or ``// words N``). A bench can read the header with
-``$fgets`` and ``$sscanf`` and the data with ``$readmemh`` into an array of
-that length.
+with only its first S samples. In the cases of a fixed sampling offset, a
+line ``// drift packet P samples_per_symbol D`` gives the drift of the FFT
+window from one data symbol to the next, in samples. The last header line
+gives the number of data lines (``// samples N`` or ``// words N``). A bench
+can read the header with ``$fgets`` and ``$sscanf`` and the data with
+``$readmemh`` into an array of that length.
 
 After the header, every line is one hexadecimal word with no prefix and no
 separators.
@@ -126,7 +128,16 @@ Cases
 
 The cases are ``virus``, ``virus_len1``, ``virus_len8``, ``modulations``,
 ``low_sinr_16qam``, ``low_sinr_64qam``, ``noise_zero``, ``channel_zero``,
-``channel_rank1``, ``loop_gains``, ``slope_ramp``, ``drop_data`` and
-``long``. What each one contains and why, and how the channels, noise and
-drift are made, is in the specification's reference model section (Test
-cases).
+``channel_rank1``, ``loop_gains``, ``slope_ramp``, ``drop_data``, ``long``
+and ``slope_100ppm``. What each one contains and why, and how the channels,
+noise and drift are made, is in the specification's reference model section
+(Test cases).
+
+``slope_100ppm`` is a 64-QAM packet of 60 data symbols with a sampling offset
+of 100 ppm, which drifts the FFT window by 0.86 samples by its last symbol.
+The patched model writes it into the ECO's copy at build time (``make
+eco-cases``), so it is never committed. The full-length case ``slope_long`` (60 ppm
+over 1,512 symbols, 13.1 samples of drift) is written only when named with
+``--case``, by ``make eco-long-check`` and into its own folder, because the
+testbench's case reader takes at most 16,384 lines. Its symbol fields hold
+the data symbol number modulo 256.
