Registers, memory BIST and test access port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three units sit outside the datapath. ``ahb_regs`` is the AHB-Lite slave on
``fabric_clk``. ``tap`` is the IEEE 1149.1 test access port, also on
``fabric_clk``. ``mbist`` runs March C- on all ten SRAMs at once through the
wrappers' BIST ports on the core clock. The top connects them to the
sequencer and to each other through the ``mdet_xfer`` instances listed under
"Crossing primitives" in the control unit's section.

AHB registers
^^^^^^^^^^^^^

The slave answers every transfer with zero wait states and OKAY, so
``ahb_hreadyout`` is tied to 1 and ``ahb_hresp`` to 0. A transfer is taken when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high, so NONSEQ and SEQ
are treated alike. In the address phase we register the write flag, the word
index ``ahb_haddr[4:2]`` and four byte strobes made from ``ahb_hsize`` and
``ahb_haddr[1:0]`` (sizes above a word count as a word). The write itself
happens at the end of the data phase, with ``ahb_hwdata`` masked by the strobes.
An address outside 0x000 to 0x014 never sets the write flag and reads zero.

Read data is registered at the end of the address phase, so ``ahb_hrdata``
comes from a flop. It is taken from the registers' next values, which include
a write whose data phase runs in the same cycle. A read right behind a write
to the same register therefore returns the new value. For example, a word
write of 0x3021 to ``LOOP`` followed at once by a read of ``LOOP`` returns
0x3021.

Only the implemented bits are stored: ``MOD[1:0]``, ``LOOP[15:0]`` and
``STATUS[3:0]``. A ``STATUS`` bit is cleared by a write whose byte 0 strobe is
set and whose data bit is 1.

Configuration to the core
  ``{LOOP, MOD}`` is ``cfg_data``. ``cfg_load`` is a pending flag that is set by
  reset, by every write to ``MOD`` or ``LOOP`` (even of the same value) and
  while ``cfg_clear`` is high, and is cleared when ``u_config_xfer`` takes the
  word (``cfg_idle`` high). Writes that come while a transfer is in flight share
  the next transfer, which carries the latest word. ``cfg_clear`` is the
  fabric end's clear of the core reset handshake, so the word is sent again
  after a core reset, which loses the core's copy.

Counter snapshots
  Two words arrive, each held by its transfer between words: ``count_data``
  from the core (``u_count_xfer``) and ``ingress_data`` from the ingress
  (``u_ingress_count_xfer``), with the layouts under "Counters" in the
  control unit's section. ``DETECTED`` and ``DROPPED`` read them directly.
  For each sticky bit we keep the last value of its counter: symbols dropped
  for ``DROP``, symbols that ended early for ``TRUNC``, dropped HT-LTFs for
  ``LTFDROP`` and data symbols without a channel for ``NOCHAN``. When a word
  arrives (``count_valid`` or ``ingress_valid``), a bit is set if its counter
  advanced, which we take to mean that the difference new minus kept, modulo
  the counter's range, is nonzero and below half the range. The fabric end's
  clear of a domain's reset handshake sets that domain's kept values to zero
  (``ingress_clear`` for the three ingress counts, ``cfg_clear`` for
  ``NOCHAN``), because the counters themselves are zero after that reset. A
  reset therefore sets nothing at any value, and counts made after it set
  their bits. The first word of each kind after a fabric reset only loads the
  kept values, because they start at zero while the counters may not. If a
  set and a clear meet in one cycle, the set wins.

.. csv-table:: ``ahb_regs`` ports
   :header: "port", "dir", "width", "meaning"
   :widths: 22, 8, 8, 62

   "``clk``", "in", "1", "``fabric_clk``"
   "``rst_n``", "in", "1", "synchronized fabric reset"
   "``ahb_hsel`` to ``ahb_hready``", "in", "", "AHB-Lite slave inputs, as the top's ports"
   "``ahb_hreadyout``, ``ahb_hresp``", "out", "1", "tied to 1 and 0"
   "``ahb_hrdata``", "out", "32", "read data, registered"
   "``cfg_clear``", "in", "1", "fabric end's clear of the core and fabric reset handshake"
   "``cfg_load``", "out", "1", "to ``src_load`` of ``u_config_xfer``"
   "``cfg_idle``", "in", "1", "from ``src_idle`` of ``u_config_xfer``"
   "``cfg_data``", "out", "18", "``{LOOP[15:0], MOD[1:0]}`` to ``src_data``"
   "``count_valid``", "in", "1", "``dst_valid`` of ``u_count_xfer``"
   "``count_data``", "in", "48", "``dst_data`` of ``u_count_xfer``, held between transfers"
   "``slope_event``", "in", "1", "rise of the tracker's slope flag, carried with the core word"
   "``ingress_clear``", "in", "1", "fabric end's clear of the FFT and fabric reset handshake"
   "``ingress_valid``", "in", "1", "``dst_valid`` of ``u_ingress_count_xfer``"
   "``ingress_data``", "in", "32", "``dst_data`` of ``u_ingress_count_xfer``, held between transfers"

Memory BIST
^^^^^^^^^^^

Algorithm
  We run March C- with a solid background, ten operations per address:

  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0)

  It covers stuck-at, transition and address decoder faults and coupling
  faults between cells of different words. We add no checkerboard background,
  which would need a second pass and double the run. Coupling between bits of
  one word is therefore not covered.

All ten macros run the same sequence in parallel, one access a cycle. A
single-port macro gets ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``
and ``bist_din``. A two-port macro is written through port A and read through
port B, with ``bist_wen`` as ``bist_wr_en`` and ``bist_ren`` as ``bist_rd_en``,
and ``bist_addr`` on both addresses. A read and the write that follows it at
the same address go in consecutive cycles, so port A and port B never work in
one cycle. Write data is all zeros or all ones, so ``bist_din`` is one flop
spread over 64 bits.

Sequence
  The start logic, the request handshake and the status run on the ungated
  core clock. The March engine (``mbist_march``) runs on its own gated clock
  from ``u_cg_bist``, which is open only while the controller is in its run
  state. The engine's flops keep their values while the gate is closed, and
  the engine is idle with its access enables low whenever it closes.

.. csv-table:: BIST run in core cycles
   :header: "step", "cycles", "what happens"
   :widths: 22, 16, 62

   "start", "3", "the start request passes ``u_start_sync`` and an edge detector"
   "request", "G + 1", "``bist_req`` is high until ``bist_grant`` is seen and the engine is launched"
   "entry", "2", "``BIST_EN`` is high with no access"
   "March C-", "2,560", "10 x 256 accesses"
   "drain", "1", "no access, ``BIST_EN`` still high"
   "exit", "2", "``BIST_EN`` low, then the engine is idle"
   "finish", "2", "``bist_req`` falls and ``done`` is set"

G is the sequencer's time from ``bist_req`` to ``bist_grant`` (the ingress
hold handshake and the four-cycle flush, about 15 cycles). ``BIST_EN`` is high
for 2,563 cycles and ``bist_req`` for 2,568 + G, so a run takes about 2,590
core cycles (18.5 us) from the start request to ``done``. The unit bench
measures 2,563 and 2,572 with G = 4.

``BIST_EN`` changes only with two idle cycles before it rises and one idle
cycle after the last access before it falls, so no macro sees an access at a
clock edge next to a change. ``bist_req`` falls three cycles after ``BIST_EN``,
which keeps that rule even if the sequencer opens the functional enables in
the next cycle.

``BIST_EN`` is a flop of ``mbist`` on the ungated core clock, set by the
launch and cleared when the engine leaves its drain step. A core reset in
mid-run clears the engine at once, so its accesses stop, but ``BIST_EN`` has
no asynchronous reset: the reset passes a two-flop synchronizer
(``u_reset_seen``), and ``BIST_EN`` falls at the third core clock edge of the
reset, after two idle edges. A flop whose reset pulled it low between edges
would change it next to the last access and switch the symbol buffers'
port-A clock at no edge at all. ``mdet`` ORs ``BIST_EN`` into both root gate
enables, so the macros' gated clocks carry those two edges although the
sequencer's enables fall with the reset. At power-up ``BIST_EN`` is unknown
until the third core clock edge of the reset.

Compare
  A read issued in cycle c returns ``bist_dout`` from the wrappers' first DOUT
  register in cycle c + 2. The read flag and the expected bit travel along in
  a two-stage delay line. In cycle c + 2 each macro's word is compared with
  the expected bit and reduced to one mismatch flop, and in c + 3 the mismatch
  is ORed into that macro's fail flag. The reduction of one 64-bit word is the
  only logic between the wrapper's register and a flop, so it can be placed by
  its macro. The fail flags are cleared when the engine is launched.

Status
  ``status_data`` is ``{fail[9:0], running, done}`` in the interface
  specification's order, where ``running`` is ``bist_req``. The fail flags read
  zero while a run is in progress. ``status_load`` is a pending flag set by
  reset, by the start and the end of a run, and while ``status_clear`` is high,
  so the TAP sees the present status again after a fabric reset. A fabric reset
  therefore does not lose the result of a run. The TAP sees ``running`` five
  TCK cycles after the start request (unit bench).

A start request that arrives while a run is in progress or being released is
ignored.

.. csv-table:: ``mbist`` ports
   :header: "port", "dir", "width", "meaning"
   :widths: 22, 8, 8, 62

   "``clk``", "in", "1", "``core_clk``, ungated"
   "``rst_n``", "in", "1", "synchronized core reset"
   "``scan_en``", "in", "1", "test enable of ``u_cg_bist``"
   "``start``", "in", "1", "``bist_start`` of ``tap`` (fabric clock)"
   "``bist_req``", "out", "1", "to the sequencer"
   "``bist_grant``", "in", "1", "from the sequencer"
   "``bist_en``", "out", "1", "to ``bist_en`` of all ten wrappers"
   "``bist_men``", "out", "1", "single-port wrappers"
   "``bist_wen``", "out", "1", "single-port ``bist_wen``, two-port ``bist_wr_en``"
   "``bist_ren``", "out", "1", "single-port ``bist_ren``, two-port ``bist_rd_en``"
   "``bist_addr``", "out", "8", "every BIST address"
   "``bist_din``", "out", "64", "``bist_din`` (``[31:0]`` for 32-bit wrappers), two-port ``bist_wr_data``"
   "``symbuf0_bist_dout`` to ``llrfifo1_bist_dout``", "in", "32 or 64", "``bist_dout`` of each wrapper, one port per instance"
   "``status_clear``", "in", "1", "core end's clear of the fabric reset handshake"
   "``status_load``", "out", "1", "to ``src_load`` of ``u_status_xfer``"
   "``status_idle``", "in", "1", "from ``src_idle`` of ``u_status_xfer``"
   "``status_data``", "out", "12", "to ``src_data`` of ``u_status_xfer``"

Every output comes from a flop except ``bist_req`` and ``status_data``, which
are decodes of flops. ``bist_en`` and the two flops of ``u_reset_seen`` are
the unit's only flops without an asynchronous reset. The two-port wrappers' ``bist_clk`` is the gated
clock in the wrapper clock table of the control unit's section, which the
sequencer opens during BIST.

Test access port
^^^^^^^^^^^^^^^^

The TAP controller is the standard sixteen-state machine, reset by
``fabric_rst_n`` and by five TCK cycles with ``tap_tms`` high. The
instruction register captures 0001 and loads IDCODE in Test-Logic-Reset. All
data registers share one 32-bit shift register, which shifts in at bit 31 for
IDCODE, bit 11 for BIST_STATUS and bit 0 for the 1-bit registers, and always
shifts out at bit 0.

.. csv-table:: Capture and update
   :header: "instruction", "Capture-DR loads", "Update-DR"
   :widths: 20, 40, 40

   "IDCODE", "0x0D3E0001", "nothing"
   "BIST_CTRL", "0", "a 1 raises ``bist_start`` for one TCK cycle"
   "BIST_STATUS", "the word held by ``u_status_xfer``", "nothing"
   "BYPASS", "0", "nothing"

Every flop of the TAP, ``tap_tdo`` included, changes on the rising edge of
TCK. The standard asks for TDO to change on the falling edge, and for the
instruction and update stages to load on the falling edge in Update-IR and
Update-DR. We keep a single clock edge in the block instead, so scan and
timing see one clock. ``tap_tdo`` is registered from the bit that the next
state shifts out, so it carries the same bit in the same TCK cycle as a
standard TAP, only half a period earlier, and holds it through the next rising
edge. A tester that samples TDO on the rising edge of TCK reads the right bit,
with the flop's clock-to-output delay as its hold margin. Instruction and
update loads take effect at the rising edge that leaves Update-IR or
Update-DR, half a period after the standard's falling edge. Outside Shift-IR
and Shift-DR ``tap_tdo`` is 0, since the block has no tristate output.

.. csv-table:: ``tap`` ports
   :header: "port", "dir", "width", "meaning"
   :widths: 22, 8, 8, 62

   "``clk``", "in", "1", "``fabric_clk`` as TCK"
   "``rst_n``", "in", "1", "synchronized fabric reset as TRST"
   "``tms``, ``tdi``", "in", "1", "``tap_tms``, ``tap_tdi``"
   "``tdo``", "out", "1", "``tap_tdo``, registered"
   "``bist_start``", "out", "1", "start request to ``mbist``, one TCK cycle wide"
   "``bist_status``", "in", "12", "``dst_data`` of ``u_status_xfer``"

Start request
  The start is a pulse of one TCK cycle (20 ns), not a toggle. A reset can only
  pull it low, so neither a fabric reset nor a core reset can make an edge that
  ``mbist`` would take for a start, whatever order the two domains leave reset
  in. A 20 ns pulse is always sampled high by at least two core clock edges, so
  the synchronizer cannot miss it.

Bench SRAM models
^^^^^^^^^^^^^^^^^

``tests/models/`` holds bench models of the three macros with the kit's module
names and ports (RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist,
RM_IHPSG13_2P_256x32_c2_bm_bist). They behave like the kit's functional model:
BIST_EN selects the BIST pins and the BIST clock, writes honour the bit mask,
a write with REN high writes through, and DOUT holds between reads. They add
two things that the kit's model lacks.

* A stuck bit. When the plusarg ``+sram_fault=NAME`` is given and NAME is part
  of the model's instance path, bit 5 of address 0x21 reads and stores 1. For
  example, ``+sram_fault=u_qmem1`` makes only ``u_qmem1`` fail BIST, and BIST
  then shows exactly flag 7 of BIST_STATUS.
* A check of the rule that no access may come in the cycle before or after
  BIST_EN changes. A violation gives an error and counts in ``violations``.

These models serve benches only and never go to synthesis or layout. A bench
uses them in place of the kit's behavioral files.

Unit bench
^^^^^^^^^^

``tests/unit/test_tb.sv`` (file list ``tests/unit/test.f``) connects
``ahb_regs``, ``tap`` and ``mbist`` through real ``mdet_xfer`` and
``mdet_reset_link`` instances to the ten real wrappers with the bench models.
A stand-in sequencer raises ``bist_grant`` four cycles after ``bist_req``. The
bench checks:

* every register's reset value, word, halfword and byte writes, writes to
  read-only and unlisted addresses, unlisted reads, a read right behind a
  write, the configuration word arriving at the core,
* each sticky bit, W1C by word and by byte, no set on a counter's return to
  zero or on the first snapshot, a wrap, and a set against a clear in one cycle,
* IDCODE after TRST and after five TMS cycles, the IR capture value, BYPASS
  for 1111 and for an unlisted code,
* three BIST runs: every access against a March C- reference, 2,560 accesses,
  one request even with a second start during the run, the status while
  running and at the end, ``BIST_EN`` only under ``bist_grant``. In the first
  run one bit of ``u_chraw1``'s read data is inverted on its way to ``mbist``,
  so that run must fail ``u_chraw1`` and the second must not,
* a fabric reset and a core reset alone at 60 ns, with an AHB read in the
  first cycle after the fabric reset, the configuration sent again after each,
  and the BIST status kept over a fabric reset and cleared by a core reset,
* a core reset in mid-run, 1.3 ns after a clock edge once 1,000 March
  accesses have passed: no access in the reset, ``BIST_EN`` low four edges into
  it, no model error, the status cleared, and a full run after it.

The expected fail flags come from the same ``+sram_fault`` plusarg as the
models, so the bench is run once without it and once with a macro named. The
last line is ``BENCH PASS`` or ``BENCH FAIL``.

.. csv-table:: Unit bench runs
   :header: "run", "simulator", "result"
   :widths: 40, 30, 30

   "no fault", "four-state simulator and Verilator", "BENCH PASS"
   "``+sram_fault=`` each of the ten instance names", "both", "BENCH PASS, only that flag set"

Each group of checks was seen to fail on a broken copy of the RTL: a missing
compare for ``u_qmem1`` (final status 0x001 against 0x081), BIST_EN falling in
the cycle after the last access and the first access right after BIST_EN rises
(model errors), the halfword strobes, the set-against-clear order, the
first-snapshot rule, a sticky bit set by a return to zero, the configuration
resend, the status resend, fail flags that show while running or are not
cleared at launch, a start taken while running, IDCODE, TDO one cycle late, and
a March with the wrong direction. With ``BIST_EN`` reset asynchronously
together with the engine, the core reset in mid-run gives one model error in
each of the ten macros.

Size
^^^^

.. csv-table:: Synthesis of each unit alone, slow corner
   :header: "unit", "clock", "cells", "flops", "slack estimate"
   :widths: 20, 20, 20, 20, 20

   "``ahb_regs``", "20 ns", "601", "110", "6.7 ns"
   "``tap``", "20 ns", "208", "46", "8.6 ns"
   "``mbist`` with ``mbist_march``", "7.143 ns", "764", "53", "2.0 ns"

These figures come from synthesis runs of each unit alone with a clock on
``clk``, input and output delays of 10 and 8 ns on the fabric units and 2 ns
on ``mbist``, before scan insertion. The plan allows 1,500 cells for the
registers and 2,500 for BIST and TAP together, against 601 and 972 here. The
worst ``mbist`` path is the address step of the March engine.
