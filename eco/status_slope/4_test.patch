diff --git a/tb/README.rst b/tb/README.rst
index fa98572..219700d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -31,8 +31,10 @@ watchdog on simulated time.
      - clocks, resets, port checks and the runs
 
 ``bench.f`` lists the files in compile order. The bench reads its stimulus
-and expected words from the case files in ``tests/cases``, relative to the
-project root, where sign-off runs it. ``+cases=FOLDER`` reads the cases from
+and expected words from the case files in ``build/eco/src/tests/cases``,
+relative to the project root, where sign-off runs it. That is the patched
+copy of release 1.5, into which the patched model writes every case at build
+time, the slope flag cases among them. ``+cases=FOLDER`` reads the cases from
 another folder. A missing or unreadable case file is an error.
 
 
@@ -116,6 +118,10 @@ that a word offered while ``llr_ready`` is low is held.
 Runs
 ----
 
+Wherever a run reads ``STATUS``, all five bits are compared, so ``SLOPE``
+must read 0 in every run but after the saturations of the slope flag
+packets.
+
 .. list-table::
    :header-rows: 1
    :widths: 16 60 24
@@ -237,6 +243,31 @@ Runs
        symbols, then the counters. Prints the latency figure.
      - slope range: release 1.2 saturates the slope after about 17
        symbols and fails from the block of symbols 20 to 29
+   * - ``+test=slope_range`` (continued)
+     - Then the 130-symbol packet of ``slope_flag``, whose slope saturates
+       in the update of data symbol 120. ``STATUS`` is read 2.4 us after
+       every data symbol's last sample, before the next symbol arrives. It
+       must read 0 up to symbol 119 and ``SLOPE`` alone after symbol 120.
+       A write of 0x0F must leave ``SLOPE`` set and a write of 0x10 must
+       clear it, and it must read 0 after every later symbol while the
+       flag stays set. Every LLR against the reference, then the counters.
+     - ``SLOPE`` set by a saturation and held clear by the host (DR-27);
+       release 1.4 fails at symbol 120
+   * - ``+test=slope_flag``
+     - Not in the sign-off bench, whose time it would take twice over: the
+       own check ``make eco-slope-flag-check`` runs it on the patched RTL
+       and on the final netlist. The ``slope_flag`` packet as above, with a
+       fabric reset alone after symbol 124 and ``STATUS`` read every 200 ns
+       for 2 us after it. Then ``slope_flag_next``: a packet of 6 data
+       symbols that does not saturate, and one of 124 whose slope
+       saturates at the bottom limit in symbol 120, read in the same way,
+       where the host clears ``SLOPE`` with a byte write. Then a core reset
+       alone, ``STATUS`` read every 200 ns for 4 us, and the short packet
+       again. ``STATUS`` must read 0 throughout, except for ``SLOPE`` after
+       each saturating symbol.
+     - fabric reset after a saturation (DR-27), core reset with the flag
+       set (DR-30), the flag's clear at a packet's first data symbol, set
+       again by a second saturation; release 1.4 fails at both saturations
    * - ``+test=bist``
      - IDCODE after a TAP reset and when loaded, BYPASS under 1111 and
        unlisted codes, ``BIST_STATUS`` zero before any run. BIST started
@@ -324,7 +355,12 @@ Not checked
 * Counter wrap at 65535, which no short run reaches.
 * The rule that a ``STATUS`` set wins over a clear in the same cycle, and the
   16-cycle age of the counter snapshot, since neither cycle is visible at the
-  ports.
+  ports. ``SLOPE`` is checked symbol by symbol: set 2.4 us after the
+  saturating symbol's last sample, and still clear 2.4 us after the symbol
+  before it.
+* The slope flag's clear at a packet's first data symbol when a saturating
+  step comes in the same cycle, which no input at the ports can time. The
+  tracker unit testbench checks it.
 * The 32-cycle tracking turnaround and the order of Q, R and SINR reads and
   writes, which are inside the design and belong to the unit benches and the
   design's own assertion.
@@ -377,7 +413,8 @@ so these five stand with the reasons below. The same run covered 99.53% of
 the lines and 98.56% of the branches. Among the 13 branches that no run
 reaches is the slope's saturation (``rtl/pilot_track.sv`` line 323), since no
 packet of this testbench drives the slope to its limit. The tracker unit
-testbench holds it there in 170 symbols.
+testbench holds it there in 170 symbols. From release 1.5 the ``slope_flag``
+packet of the ``slope_range`` run drives it there.
 
 These five survive, or may:
 
diff --git a/tb/mdet_tb.sv b/tb/mdet_tb.sv
index 4ff5cb2..f50b603 100644
--- a/tb/mdet_tb.sv
+++ b/tb/mdet_tb.sv
@@ -227,6 +227,7 @@ module mdet_tb;
       "ingress":      run_ingress();
       "registers":    run_registers();
       "slope_range":  run_slope_range();
+      "slope_flag":   run_slope_flag();
       "bist":         run_bist();
       default:        fail($sformatf("unknown run %s", test));
     endcase
@@ -435,7 +436,7 @@ module mdet_tb;
     counters.dropped = int'(value[15:0]);
     counters.nochan = int'(value[31:16]);
     u_ahb.read(REG_STATUS, value);
-    counters.status = int'(value[3:0]);
+    counters.status = int'(value[4:0]);
   endtask
 
   function automatic void compare(input string what, input int value, input int want);
@@ -449,12 +450,12 @@ module mdet_tb;
   endfunction
 
   task automatic clear_status();
-    u_ahb.write(REG_STATUS, 32'hF);
+    u_ahb.write(REG_STATUS, 32'h1F);
   endtask
 
   function automatic string status_text(input int status);
-    return $sformatf("STATUS 0x%0h (DROP %0d TRUNC %0d LTFDROP %0d NOCHAN %0d)", status, status[STATUS_DROP],
-                     status[STATUS_TRUNC], status[STATUS_LTFDROP], status[STATUS_NOCHAN]);
+    return $sformatf("STATUS 0x%0h (DROP %0d TRUNC %0d LTFDROP %0d NOCHAN %0d SLOPE %0d)", status, status[STATUS_DROP],
+                     status[STATUS_TRUNC], status[STATUS_LTFDROP], status[STATUS_NOCHAN], status[STATUS_SLOPE]);
   endfunction
 
   function automatic void compare_status(input string what, input int status, input int want);
@@ -466,7 +467,7 @@ module mdet_tb;
     u_ahb.check(REG_ID, ID_VALUE, what);
     u_ahb.check(REG_MOD, MOD_RESET, what, 32'h3);
     u_ahb.check(REG_LOOP, LOOP_RESET, what, 32'hFFFF);
-    u_ahb.check(REG_STATUS, 32'h0, what, 32'hF);
+    u_ahb.check(REG_STATUS, 32'h0, what, 32'h1F);
   endtask
 
   // LLRs of packets that the bench builds
@@ -854,8 +855,8 @@ module mdet_tb;
       pulse(0, 0, 1);
       #1us;
       u_ahb.read(REG_STATUS, value);
-      if (value[3:0] !== 4'h0)
-        fail($sformatf("%s, step %0d: %s, expected 0", what, step, status_text(int'(value[3:0]))));
+      if (value[4:0] !== 5'h00)
+        fail($sformatf("%s, step %0d: %s, expected 0", what, step, status_text(int'(value[4:0]))));
     end
 
     read_counters(after);
@@ -1187,7 +1188,7 @@ module mdet_tb;
     note($sformatf("long stall: %0d data symbols detected, %0d dropped", u_llr.received - received, u_llr.skipped - skipped));
     compare("HT-LTFs dropped under a stall: DROPPED symbols and data without channel",
             after.dropped + after.nochan - prior.dropped - prior.nochan, u_llr.skipped - skipped + 2 + 3);
-    compare_status("HT-LTFs dropped under a stall", after.status & 4'h7, (1 << STATUS_DROP) | (1 << STATUS_LTFDROP));
+    compare_status("HT-LTFs dropped under a stall", after.status & 5'h17, (1 << STATUS_DROP) | (1 << STATUS_LTFDROP));
     clear_status();
 
     // a packet whose HT-LTF2 ends early
@@ -1308,7 +1309,7 @@ module mdet_tb;
     compare("data before any HT-LTF: DROPPED without channel", after.nochan, 1);
     compare_status("data before any HT-LTF", after.status, 1 << STATUS_NOCHAN);
     clear_status();
-    u_ahb.check(REG_STATUS, 0, "STATUS after clearing", 32'hF);
+    u_ahb.check(REG_STATUS, 0, "STATUS after clearing", 32'h1F);
 
     // type 0 symbols and stray samples change nothing
     prior = after;
@@ -1478,12 +1479,12 @@ module mdet_tb;
     data_mode = DATA_NONE;
     send_symbol(random_symbol(SYM_DATA));
     #5us;
-    u_ahb.check(REG_STATUS, 32'h8, "STATUS after data without channel", 32'hF);
+    u_ahb.check(REG_STATUS, 32'h8, "STATUS after data without channel", 32'h1F);
     u_ahb.write(REG_STATUS, 32'h0);
-    u_ahb.write(REG_STATUS, 32'h7);
-    u_ahb.check(REG_STATUS, 32'h8, "STATUS after writing 0 and other bits", 32'hF);
+    u_ahb.write(REG_STATUS, 32'h17);
+    u_ahb.check(REG_STATUS, 32'h8, "STATUS after writing 0 and other bits", 32'h1F);
     u_ahb.write(REG_STATUS, 32'h08, 0);
-    u_ahb.check(REG_STATUS, 32'h0, "STATUS after a byte write of 1", 32'hF);
+    u_ahb.check(REG_STATUS, 32'h0, "STATUS after a byte write of 1", 32'h1F);
     u_ahb.check(REG_DROPPED, 32'h0001_0000, "DROPPED after data without channel");
 
     // MOD and LOOP written in mid-packet change nothing in that packet
@@ -1510,14 +1511,17 @@ module mdet_tb;
   // grows by the same step every symbol, so a design that runs out of slope
   // range fails late in the packet. The accuracy rule is therefore judged
   // over every block of ten symbols as well as over the packet, and a late
-  // failure is not averaged away.
+  // failure is not averaged away. Then the first packet of the slope flag
+  // case, whose slope saturates in data symbol 120.
   task automatic run_slope_range();
     int        first;
+    int        saturating;
     counters_t counters;
     first = load_case("slope_100ppm");
-    if (first < 0)
+    saturating = load_case("slope_flag");
+    if (first < 0 || saturating < 0)
       return;
-    deadline = 400us;
+    deadline = 1000us;
     packets[first].block = 10;
 
     send_packets(first, 1);
@@ -1529,9 +1533,131 @@ module mdet_tb;
     compare("DROPPED symbols", counters.dropped, 0);
     compare("DROPPED without channel", counters.nochan, 0);
     compare_status("after the sampling-offset packet", counters.status, 0);
+
+    send_flag_packet(saturating);
+    drain();
+    read_counters(counters);
+    compare("DETECTED data symbols", counters.detected, packets[first].data + packets[saturating].data);
+    compare("DETECTED packets", counters.packets, 2);
+    compare("DROPPED symbols", counters.dropped, 0);
+    compare_status("after the saturating packet", counters.status, 0);
     latency_figure = 1;
   endtask
 
+  // SLOPE over two saturating packets. The first sets it, and a fabric reset
+  // alone follows four symbols after the host has cleared it. The short
+  // packet's first data symbol clears the flag, so the second saturating
+  // packet can set SLOPE again. A core reset alone then comes while the flag
+  // is still set, and the short packet is sent once more.
+  task automatic run_slope_flag();
+    int        first;
+    int        next;
+    counters_t counters;
+    first = load_case("slope_flag");
+    next = load_case("slope_flag_next");
+    if (first < 0 || next < 0)
+      return;
+    deadline = 1500us;
+    u_fft.scramble = 1;
+
+    send_flag_packet(first, packets[first].slope_set_at + 4);
+    drain();
+    send_flag_packet(next);
+    send_flag_packet(next + 1, -1, 0);
+    drain();
+    read_counters(counters);
+    compare("DETECTED data symbols", counters.detected, packets[first].data + packets[next].data + packets[next + 1].data);
+    compare("DETECTED packets", counters.packets, 3);
+    compare("DROPPED symbols", counters.dropped, 0);
+    compare_status("after the second saturating packet", counters.status, 0);
+
+    pulse(1, 0, 0);
+    status_held("core reset alone after a saturation", 4us);
+    send_flag_packet(next);
+    drain();
+    read_counters(counters);
+    compare("DETECTED data symbols after the core reset", counters.detected, packets[next].data);
+    compare_status("after the core reset and a short packet", counters.status, 0);
+  endtask
+
+  // Slope flag checks
+  // STATUS is read 2.4 us after each data symbol's last sample. A flag set
+  // by that symbol shows about 0.6 us after it (pilot pass, tracking
+  // turnaround and a snapshot), and the next symbol's last sample is 3.6 us
+  // after this one's.
+  localparam real SLOPE_READ_DELAY = 2400.0;
+  int slope_checks = 0;
+
+  // Sends a packet of a slope flag case and reads STATUS after each data
+  // symbol. After the symbol that the case names, SLOPE must be set, a
+  // write of 1 to every other bit must leave it set, and a write of 1 to
+  // SLOPE (a word, or a byte with clear_size 0) must clear it. Every other
+  // read must give 0, so SLOPE is never set before that symbol and stays
+  // clear after the host's clear while the flag stays set.
+  task automatic send_flag_packet(input int packet, input int fabric_reset_after = -1, input int clear_size = 2);
+    if (packets[packet].slope_set_at < -1) begin
+      fail($sformatf("%s names no slope flag symbol", packets[packet].name));
+      return;
+    end
+    write_packet_registers(packet);
+    for (int index = packets[packet].first; index < packets[packet].first + packets[packet].count; index++) begin
+      send_symbol(index);
+      if (symbols[index].kind == SYM_DATA) begin
+        automatic int number = symbols[index].number;
+        slope_checks++;
+        fork
+          begin
+            slope_read(packet, number, fabric_reset_after, clear_size);
+            slope_checks--;
+          end
+        join_none
+      end
+    end
+    wait (slope_checks == 0);
+  endtask
+
+  task automatic slope_read(input int packet, input int number, input int fabric_reset_after, input int clear_size);
+    string       what;
+    logic [31:0] value;
+    what = $sformatf("%s, after data symbol %0d", packets[packet].name, number);
+    #(SLOPE_READ_DELAY);
+    u_ahb.read(REG_STATUS, value);
+    if (number != packets[packet].slope_set_at) begin
+      compare_status(what, int'(value[4:0]), 0);
+    end else begin
+      compare_status({what, ", which saturates"}, int'(value[4:0]), 1 << STATUS_SLOPE);
+      u_ahb.write(REG_STATUS, 32'h0F);
+      u_ahb.check(REG_STATUS, 32'h10, {what, ": STATUS after writing 1 to the other bits"}, 32'h1F);
+      u_ahb.write(REG_STATUS, 32'h10, clear_size);
+      u_ahb.check(REG_STATUS, 32'h00, {what, ": STATUS after writing 1 to SLOPE"}, 32'h1F);
+      note($sformatf("%s: SLOPE set and cleared", what));
+    end
+    if (number == fabric_reset_after) begin
+      pulse(0, 0, 1);
+      status_held({what, ", fabric reset alone"}, 2us);
+    end
+  endtask
+
+  // STATUS read every 200 ns for a while, through the first snapshots after
+  // a reset
+  task automatic status_held(input string what, input realtime length);
+    logic [31:0] value;
+    realtime     ends;
+    int          reads = 0;
+    ends = $realtime + length;
+    while ($realtime < ends) begin
+      #200ns;
+      u_ahb.read(REG_STATUS, value);
+      reads++;
+      if (value[4:0] !== 5'h00) begin
+        fail($sformatf("%s: %s, %0.2f us after it, expected 0", what, status_text(int'(value[4:0])),
+                       ($realtime - ends + length) / 1000.0));
+        break;
+      end
+    end
+    note($sformatf("%s: STATUS 0 in %0d reads over %0.1f us", what, reads, length / 1000.0));
+  endtask
+
   // Memory BIST through the TAP while FFT samples arrive
   task automatic run_bist();
     int          first;
diff --git a/tb/mdet_tb_pkg.sv b/tb/mdet_tb_pkg.sv
index d480e64..7547e92 100644
--- a/tb/mdet_tb_pkg.sv
+++ b/tb/mdet_tb_pkg.sv
@@ -21,6 +21,7 @@ package mdet_tb_pkg;
   localparam int STATUS_TRUNC   = 1;
   localparam int STATUS_LTFDROP = 2;
   localparam int STATUS_NOCHAN  = 3;
+  localparam int STATUS_SLOPE   = 4;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE      = 4'b0001;
@@ -93,6 +94,7 @@ package mdet_tb_pkg;
     int     count;
     int     data;
     int     block;
+    int     slope_set_at;
   } packet_t;
 
   symbol_t symbols [$];
@@ -172,9 +174,9 @@ package mdet_tb_pkg;
     return low + int'(draw() % (high - low + 1));
   endfunction
 
-  // case files
+  // case files, in the release 1.5 copy, where the patched model writes them
   // +cases=FOLDER reads them from another folder
-  string case_folder = "tests/cases";
+  string case_folder = "build/eco/src/tests/cases";
   logic [127:0] case_words [16384];
 
   // Reads the header of a case file up to its count line. Packets are added to
@@ -186,7 +188,7 @@ package mdet_tb_pkg;
     int    packets_seen = 0;
     string line;
     int    index, modulation, loop, noise_var, data;
-    string channel, snr;
+    string channel, snr, setting;
     packet_t packet;
 
     file = $fopen(path, "r");
@@ -223,11 +225,17 @@ package mdet_tb_pkg;
           packet.count      = 0;
           packet.data       = data;
           packet.block      = 0;
+          packet.slope_set_at = -2;
           packets.push_back(packet);
         end else if (base + index >= packets.size() || packets[base + index].modulation != modulation) begin
           fail($sformatf("case file %s: packet %0d differs from the stimulus", path, index));
         end
         packets_seen++;
+      end else if ($sscanf(line, "// slope_flag packet %d set_at %s", index, setting) == 2) begin
+        if (index != packets_seen - 1)
+          fail($sformatf("case file %s: slope flag line of packet %0d out of order", path, index));
+        else if (add)
+          packets[base + index].slope_set_at = setting == "none" ? -1 : setting.atoi();
       end else if ($sscanf(line, "// samples %d", code) == 1 || $sscanf(line, "// words %d", code) == 1) begin
         count = code;
       end
