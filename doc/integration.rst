mdet integration notes
======================

``mdet`` is the 2x2 MIMO MMSE detector of the Wi-Fi 4 client chip, a flat
hard block of 2,787.84 x 1,859.76 um in IHP SG13G2 with ten SRAM macros. FFT
samples come in on ``fft_clk`` at the west edge and LLRs leave on
``core_clk`` at the east edge. The AHB-Lite registers are on ``fabric_clk``
at the north edge, and the resets of the core, the scan ports and the test
access port are at the south edge. These notes give what the chip team needs
to place, supply, clock, constrain and test the block. What the block does,
and every outcome at its ports, are described in the specification (mdet:
MIMO MMSE detector specification) and the interface specification (mdet
interface specification).

Unless a figure names another source, it comes from the whole sign-off of
release 1.1 (commit 635d43a), which ended with SIGNOFF PASS and 30
checks passed, a worst setup slack of +0.741 ns at the slow corner and a
worst hold slack of +0.061 ns at the fast corner. Power, supply currents and
drop are those of the power virus (see Power).

Release 1.4 is a new base: release 1.3's function, with the wider slope in
its sources (Specification, Slope range), laid out again with spare cells
for metal-only fixes (see Spare cells). Its whole sign-off gave a worst setup
slack of +0.586 ns at the slow corner, a worst hold slack of +0.051 ns at the
fast corner and 77.6 mW on the power virus. Every view of release 1.4 is new:
the ports, pin positions, die, supply taps and clock pins are those of
release 1.3, and the layout, netlist, parasitics, timing models and scan
chains have changed. Where a figure below still names release 1.1 or 1.2,
it has not been measured again. Release 1.3 (commit 3d1156e) is rebuilt
from its own commit.


Hand-off views
--------------

``make views`` writes the views of the layout that the sources build to
``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``mdet.gds``
     - merged GDS with the cells, SRAMs and fill, pins on each layer's pin
       datatype with a label
   * - abstract
     - ``mdet.lef``
     - size, signal pins, the ten supply taps, obstructions
   * - timing
     - ``mdet_slow.lib``, ``mdet_typ.lib``, ``mdet_fast.lib``
     - functional mode at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, with
       the extracted parasitics
   * - netlist
     - ``mdet.v``
     - routed netlist, without supply ports
   * - parasitics
     - ``mdet.spef``
     - extracted from the routed layout
   * - constraints
     - ``mdet.sdc``
     - functional mode as resolved after the clock tree

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
block, with one exception. On TopMetal2 it leaves open each supply pin and
the strip from the pin to its die edge, as wide as the pin, so that the
chip's supply straps can land (see Supply taps). No other chip wiring may
cross the block. The block carries its own fill on Activ and on every metal
from Metal1 to TopMetal2, and meets the kit's density rules on its own die,
so the chip must draw no fill over it, and the obstruction keeps the chip's
fill off. The timing models are written without a driving cell on
the inputs, so the chip's own drivers set the transition at each pin. The
views cover the functional mode only, and the budgets of the test modes are
given under Port budgets below. ``make views-check`` holds the views to the netlist, the pin plan, the die
and the constraints, and checks that every supply pin is open to its die
edge (Reset, scan, idle-power and view checks, section Hand-off views).


Pins
----

Every signal pin sits on the die edge in a window of at most 240 um. The
north and south windows are centred in the stretch that the macro rows leave
free, and the west and east windows between the macro rows (mdet floorplan,
power grid and clock plan, section Pins). Pins on the west and east edges
are on Metal3 and those on the north and south edges on Metal2.

.. include:: integration_pins.rst

The meaning, width and clock of each port are in the interface specification
(section Ports).


Supply taps
-----------

The block has one supply, VDD, and its ground, VSS. Each rail has five pins
on TopMetal2, which are its only connection to the chip, and the block's
sign-off fed each rail at these five pins alone, as the chip grid must. The
pins come in VDD/VSS pairs, three on the north edge and two on the south,
with the VSS pin 40 um east of its VDD pin (mdet floorplan, power grid and
clock plan, section Supply taps).

Both pins of a pair lie in the outermost 8 um band of the block, from 2.24
to 10.24 um inside the die edge, where the VDD edge strap runs. Each VDD pin
is a 20 x 8 um piece of that strap. Each VSS pin is a 20 x 23 um shape that
runs from the VSS edge strap, 15 um further in, through a break in the VDD
edge strap and out to the same band. A TopMetal1 bridge under each break
joins the two pieces of the VDD edge strap, so each VDD tap still feeds the
strap on both sides of the break. Since the abstract is open on TopMetal2
over each pin and its way to the die edge (see Hand-off views), the chip
reaches every pin on TopMetal2 straight from outside the die without
crossing the other rail. The pins of a pair are 20 um apart, well over the
kit's TopMetal2 spacing, so chip straps as wide as the pins fit side by
side.

.. list-table:: Supply taps, with the current each carries on the power virus at the slow corner
   :header-rows: 1

   * - rail
     - edge
     - centre x (um)
     - pin x (um)
     - pin y (um)
     - current (mA)
   * - VDD
     - north
     - 464.64
     - 454.64 to 474.64
     - 1,849.52 to 1,857.52
     - 12.53
   * - VDD
     - north
     - 1,393.92
     - 1,383.92 to 1,403.92
     - 1,849.52 to 1,857.52
     - 12.38
   * - VDD
     - north
     - 2,323.20
     - 2,313.20 to 2,333.20
     - 1,849.52 to 1,857.52
     - 11.25
   * - VDD
     - south
     - 929.28
     - 919.28 to 939.28
     - 2.24 to 10.24
     - 17.10
   * - VDD
     - south
     - 1,858.56
     - 1,848.56 to 1,868.56
     - 2.24 to 10.24
     - 15.73
   * - VSS
     - north
     - 504.64
     - 494.64 to 514.64
     - 1,834.52 to 1,857.52
     - 13.12
   * - VSS
     - north
     - 1,433.92
     - 1,423.92 to 1,443.92
     - 1,834.52 to 1,857.52
     - 11.55
   * - VSS
     - north
     - 2,363.20
     - 2,353.20 to 2,373.20
     - 1,834.52 to 1,857.52
     - 10.28
   * - VSS
     - south
     - 969.28
     - 959.28 to 979.28
     - 2.24 to 25.24
     - 17.69
   * - VSS
     - south
     - 1,898.56
     - 1,888.56 to 1,908.56
     - 2.24 to 25.24
     - 16.36

The currents come from the tap check (``make tap-check``, which runs
``scripts/ir_taps.py``) on the static drop analysis of the whole sign-off of
release 1.2 (74.5 mW, 69.0 mA a rail). Every tap carries 14.9 to 25.6% of its
rail's current. The two south taps of each rail carry 47.6% (VDD) and 49.3%
(VSS) of it, and the three north taps the rest. The specification's drop
limit is set at 1.25 times virus power, where the currents scale to 12.9 to
22.1 mA a tap (an estimate by scaling, not a run).

Static drop
^^^^^^^^^^^

The block's sign-off judged static drop at the slow corner with ideal
supplies at the ten pins. The chip grid's own drop up to the pins adds to the
block's, so the two levels share the specification's 2% a rail at 1.25 times
virus power.

.. list-table::
   :header-rows: 1

   * - case
     - power (mW)
     - worst drop VDD
     - worst drop VSS
     - source
   * - power virus
     - 74.5
     - 3.17 mV (0.294%)
     - 2.62 mV (0.242%)
     - whole sign-off of release 1.2
   * - 1.25 times virus power
     - 93.2
     - 3.97 mV (0.367%)
     - 3.27 mV (0.303%)
     - the virus figures scaled, an estimate

Static drop scales with the current, so at 1.25 times virus power the block
keeps under 0.37% of the 2%. That leaves the chip grid about 1.63% of
1.08 V (17.6 mV) a rail from its source to the pins, if the chip holds the
whole 2% at the block's cells. Release 1.1 dropped 3.81 mV (VDD) and
3.16 mV (VSS) at 91.9 mW; the drop fell with the power.


Clocks
------

The block has three clocks, asynchronous to one another. Every crossing
between them is inside the block, so the chip's constraints must treat them
as asynchronous and time no path between them through the block.

.. list-table:: Clock pins (from the LEF)
   :header-rows: 1

   * - clock
     - frequency
     - edge
     - pin centre (um)
   * - ``core_clk``
     - 140 MHz
     - west
     - y 907.62
   * - ``fft_clk``
     - 80 MHz
     - west
     - y 908.46
   * - ``fabric_clk``
     - 50 MHz, also TCK
     - north
     - x 1,338.72

``core_clk`` reaches the three root clock gates first, and then a tree over
the whole die, with the register-level gates at its leaves (mdet floorplan,
power grid and clock plan, section Clock tree). The root gates stand in the
row of the pin at the west edge, 80 um apart, so that each sits in a strap
interval of its own and the first buffers of the three trees do not crowd
one spot of the supply grid. ``fft_clk`` and ``fabric_clk`` serve only the
logic near the west edge and near the north and south pins.

The chip balances its clock tree against the block's insertion delay. Two
figures are given for each clock and corner.

* The timing models' clock tree path arcs give the earliest and latest
  arrival at the block's sinks as a function of the transition at the clock
  pin. The table gives them for a rising edge at 0.097 ns, one of the table
  points (hand-off timing views of the same layout).
* The sign-off measured the mean arrival at the block's registers, with each
  clock pin driven by a ``sg13g2_buf_2``. The port budgets below count from
  this mean, which includes the buffer's own delay.

.. include:: integration_clocks.rst


Port budgets
------------

Each input delay is the time that the chip's logic outside the block may
take after the clock edge, and each output delay the time that it needs
before the next edge. Both count from the clock edge as it arrives at the
block's registers, which is the mean arrival above, not from the edge at the
clock pin.

.. include:: integration_budget.rst

The minimum delays are 0, so the chip must also hold each input until that edge
has passed. The figures are those of the block's constraints in the
functional, capture and mbist modes.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ns)
     - output delay, max / min (ns)
   * - ``fft_valid``, ``fft_data0``, ``fft_data1``, ``fft_tone``,
       ``fft_symbol``, ``fft_noise_var``
     - ``fft_clk``
     - 5.0 / 0
     -
   * - ``llr_ready``, and ``llr_valid``, ``llr_data``, ``llr_last``
     - ``core_clk``
     - 3.2 / 0
     - 3.2 / 0
   * - ``ahb_*`` inputs, and ``ahb_hrdata``
     - ``fabric_clk``
     - 10.0 / 0
     - 10.0 / 0
   * - ``tap_tms``, ``tap_tdi``, and ``tap_tdo``
     - ``fabric_clk``
     - 8.0 / 0
     - 8.0 / 0
   * - ``scan_in[0:5]``, ``scan_out[0:5]``
     - ``core_clk``
     - 2.857 / 0
     - 2.857 / 0
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``fft_clk``
     - 5.0 / 0
     - 5.0 / 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 8.0 / 0
     - 8.0 / 0

In scan shift every clock runs at 25 MHz, and every port's budget is 40% of
the period, 16 ns each way. The sign-off drives every input from a
``sg13g2_buf_2`` and loads every output with 20 fF. ``ahb_hreadyout`` and
``ahb_hresp`` are tied (1 and 0), ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``
are read by nothing, and ``scan_out`` is held low outside test mode.

``test_mode`` and ``scan_en`` are static. Each mode holds them at fixed
values, and they may change only between patterns. The resets have no
budget. They are asserted asynchronously, and each is released inside the
block through its domain's synchronizer. In test mode those synchronizers are
bypassed, and each reset pin must then reach its flops within one period of
its own clock from the pin, which the constraints bound and the sign-off
met.


Resets
------

There is one active-low reset for each clock domain: ``core_rst_n`` at the
south edge, ``fft_rst_n`` at the west edge and ``fabric_rst_n`` (which also
resets the TAP) at the north edge. The chip may assert and release them in
any order, together or one alone. A four-phase handshake between each pair
of domains keeps every crossing in step whatever the order (mdet: MIMO MMSE
detector specification, section Resets).

* Every reset must be held low for at least 60 ns, three periods of
  ``fabric_clk``, with the clocks running. ``BIST_EN`` of the macros falls
  only at the third ``core_clk`` edge of a core reset, so ``core_clk`` must
  run during every core reset.
* At power-up all three resets are held low together until every clock runs,
  and then for at least 60 ns more.
* After the later release of a pair of domains, the handshake takes about
  three cycles of each clock. Until it ends ``llr_valid`` stays low and FFT
  samples are ignored.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - reset
     - effect
   * - ``fft_rst_n``
     - the symbol in progress is dropped, the core abandons any half it
       holds, and LLRs resume after the next complete HT-LTF1 and HT-LTF2
   * - ``core_rst_n``
     - every core unit and both LLR FIFOs are cleared, the symbol in
       progress is dropped, and the BIST status returns to its reset value
   * - ``fabric_rst_n``
     - the registers and the TAP return to their reset values, while the
       core finishes the packet in progress and keeps the result of a BIST
       run

The testbench applies each reset alone at 60 ns in mid-traffic and all
three together, with an access in the first cycle after each ends, on the
RTL and on the final netlist.


Test modes
----------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - ``test_mode``
     - ``scan_en``
   * - functional
     - 140, 80 and 50 MHz
     - 0
     - 0
   * - scan shift
     - all three at 25 MHz
     - 1
     - 1
   * - scan capture
     - 140, 80 and 50 MHz
     - 1
     - 0
   * - memory BIST
     - 140, 80 and 50 MHz
     - 0
     - 0

Every mode was signed off at the slow, typical and fast corners.

Scan
^^^^

Every flop of the block is a scan flop on one of eight chains, and each chain
stays within one clock, so no lockup latch is needed. ``test_mode`` bypasses
the reset synchronizers, so the reset pins drive the flops' resets directly,
and ``scan_en`` opens the test enable of every clock gate, the three root
gates and the 804 register-level gates alike, so each chain shifts through
the gated registers. In capture (``scan_en`` 0) the register-level gates
follow their registers' enables, as in functional mode. The resets are held
static and high during shift and capture, as the block's clock-domain
crossing check assumes.

In memory BIST the functional read strobes stay low, because BIST reads
through the macros' BIST ports. A running BIST therefore opens the gates of
both read registers in every SRAM wrapper, so each BIST read reaches the
BIST engine as in release 1.1.

.. list-table:: Scan chains of the final netlist
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 2,053
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 2,061
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``core_clk``
     - 2,060
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``core_clk``
     - 2,054
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``core_clk``
     - 2,054
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``core_clk``
     - 2,054
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``fft_clk``
     - 277
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 293

No chain inverts. A bit applied at ``scan_in[i]`` before rising edge n of the
chain's clock appears at ``scan_out[i]`` after rising edge n + L - 1, where L
is the chain's length. The lengths come from the scan flush (``make
scan-flush CHECK_LAYOUT=routed``) of the final netlist of the whole sign-off,
which shifted a pattern through all eight chains with no wrong bit. The
spare flops are on the chains like any flop. The lengths change with every
layout, because the chains are stitched by place.

Memory BIST through the TAP
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The test access port is an IEEE 1149.1 state machine with ``fabric_clk`` as
TCK, ``tap_tms``, ``tap_tdi`` and ``tap_tdo``, and no TRST pin of its own
(``fabric_rst_n`` or five TCK cycles with ``tap_tms`` high reset it). Its
instruction register has 4 bits.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x0D3E0001, the instruction after Test-Logic-Reset
   * - 0010
     - ``BIST_CTRL``
     - 1 bit, a 1 in Update-DR starts a run
   * - 0011
     - ``BIST_STATUS``
     - 12 bits, [0] done, [1] running, [11:2] fail flags
   * - others
     - ``BYPASS``
     - 1 bit

A run goes as follows, in the functional clock setting with ``test_mode`` and
``scan_en`` low.

1. Load ``BIST_CTRL``, shift a 1 into its data register and pass
   Update-DR. The start request crosses into the core clock domain, and
   ``running`` shows in the status five TCK cycles later.
2. The block holds the FFT ingress, flushes the core and runs March C- on
   all ten macros in parallel at 140 MHz: 2,560 accesses on each macro
   (256 words, ten operations each), 18.3 us. With the entry and exit
   handshakes a run takes about 2,590 ``core_clk`` cycles, 18.5 us, from the
   start request to ``done``, the same for every macro. That figure is the
   specification's (mdet: MIMO MMSE detector specification, section Memory
   BIST), and the unit bench measured 2,572
   cycles with a sequencer that grants in four cycles.
3. Load ``BIST_STATUS`` and shift out its 12 bits (bit 0 first), which
   Capture-DR takes as a snapshot. Repeat until ``done`` is 1 and
   ``running`` is 0. Each fail flag is 1 when its macro
   failed, in the order ``u_symbuf0`` (bit 2), ``u_symbuf1``, ``u_chraw0``,
   ``u_chraw1``, ``u_qmem0``, ``u_qmem1``, ``u_rmem``, ``u_sinrmem``,
   ``u_llrfifo0``, ``u_llrfifo1`` (bit 11).

Every flop of the TAP changes on the rising edge of TCK, ``tap_tdo``
included, so the tester must sample ``tap_tdo`` on the rising edge of TCK
rather than the falling edge that the standard assumes (interface
specification, section Test access port). Samples that arrive during a run
are dropped and counted, and after a run the block gives no LLRs until the
next complete HT-LTF1 and HT-LTF2.

The sign-off's gate-level simulation ran both BIST tests of the testbench on
the final netlist, each from four start states of the registers (three
random seeds and all ones). The testbench starts a run through the TAP
during traffic, polls ``BIST_STATUS`` every 2 us and checks every flag.

.. list-table:: BIST on the final netlist
   :header-rows: 1

   * - run
     - ``done`` seen after the start request
     - final ``BIST_STATUS``
     - result
   * - ``bist``, every macro good
     - 19.8 us
     - 0x001 (done, no flag)
     - pass from all four start states
   * - ``bist,sram_fault=u_qmem1``, one bit of ``u_qmem1`` stuck
     - 19.8 us
     - 0x081 (done, flag of ``u_qmem1``)
     - pass from all four start states

The 19.8 us includes the TAP accesses and the 2 us polling step, so it lies
above the run's 18.5 us. The same runs pass on the synthesized netlist.


Power
-----

.. list-table:: Power at the slow corner (1.08 V, 125 C), release 1.4
   :header-rows: 1

   * - activity
     - total (mW)
     - of it
     - source
   * - power virus: back-to-back short-GI 64-QAM packets of one data symbol
     - 77.6
     - 18.2 clock (gates included), 10.2 macros, 0.11 leakage; 1.0 the
       spare cells
     - whole sign-off of release 1.4; spare cells from ``make power-groups``
   * - idle: listening, no packet, resets released
     - 5.01
     - 4.83 standard cells, 0.18 macros; 0.31 the spare cells
     - ``make power-idle CHECK_LAYOUT=routed`` on the same layout

The spare flops of release 1.4 clock in every cycle of their clock and
load a constant. With their tree leaves they add about 2.7 mW on the virus
and 1.0 mW while listening, where only those on ungated ``core_clk``,
``fft_clk`` and ``fabric_clk`` clock (record "Spare cells: the new base of
release 1.4"). The figures below are release 1.2's.

Release 1.1 drew 91.9 mW on the virus and 8.09 mW of standard-cell power
idle. Release 1.2 gates registers at their own level: 804 clock gates, each
in front of at most eight registers, hold 6,186 of the 12,640 registers
still in the cycles in which they load nothing. On the virus the registers'
clock pins fell from 37.4 to 20.4 mW and the clock tree from 16.4 to
14.9 mW, for 1.6 mW in the gates themselves. Idle, the registers outside
the root gates fell from 5.1 to 1.4 mW of clock-pin power (record "Power
recovery by register-level clock gating").

The power virus is the testbench's ``workload`` run, eight packets with
random channels and data, each packet's QR overlapping the data of the one
before, and no decoder stalls. Packets of one data symbol draw the most
because every packet runs the channel estimate and the QR once.
On the same routed netlist ``make power-lengths`` gave 74.1 mW for one data
symbol a packet, 65.2 mW for three and 60.9 mW for eight, and 74.1 mW for
one with decoder stalls of 1 to 8 cycles, each over its whole run, so the
virus is still the highest of these inputs with the gates in.

In release 1.2 the idle figure was 6.00% of the standard-cell power of the
virus measured by the same script (3.84 of 63.99 mW), against the
specification's 15%, and under the 6.47 mW aim of release 1.2; in release
1.4 it is 7.19% (4.83 of 67.07 mW). The script reports power with the
sign-off's engine (OpenROAD), over the whole virus run and on the sign-off's
slow-corner parasitics, so its virus total of 74.14 mW is within 0.6% of
the sign-off's 74.52 mW. The idle run is recorded for 10 us from 3 us after
the resets are released. Both simulations run without cell delays, so
glitch power is left out. Power has been reported at the slow corner only.


Spare cells
-----------

From release 1.4 the block carries 2,320 spare cells in 113 clusters for
metal-only fixes (Specification, Spare cells): 95 full clusters on a grid of
about 200 um over the standard-cell area and 18 small ones in the six
channels between stacked SRAMs. Their inputs are tied (gates low, flop D
low, reset high, scan enable on ``scan_en``), their outputs and diode pins
are open, and the spare flops are clocked and on the scan chains. They are
in the GDS, the netlist and the SPEF like any cell; in the timing models
they appear only through the clock tree, which now reaches 258 more flops.
A metal-only change (release 1.5 is the first) changes the layout, netlist,
parasitics and timing models again, and the abstract, pins and supply taps
not at all.

Release 1.5 adds ``STATUS[4]`` (``SLOPE``) this way, with 5 spare flops and
16 spare gates rewired on ``Metal2`` to ``Metal4`` and their vias. The chip
team receives new masks for ``Metal2``, ``Metal3``, ``Metal4``, ``Via1``,
``Via2`` and ``Via3`` only (runs/eco_status_slope.rst, Mask list), and new
views (``build/eco/views``), in which the netlist, parasitics and timing
models change. The abstract has the same lines as release 1.4's, with the
supply pins listed first, because the ECO database is read from a DEF. The
register, its reset and the host's use of ``SLOPE`` are in the interface
description (Control registers). The scan chains keep their lengths, since
the used spare flops stay on them.

Release 1.6 folds ``STATUS[4]`` into the sources and is a new base: every
mask and every view is new, the pins, supply taps and port budgets are
those of release 1.5, and the scan chains are longer by the new spare flops
(``make scan-flush`` gives their lengths).


Open points and estimates
-------------------------

* The tap currents and the drop at 1.25 times virus power are scaled from
  the virus run, not analysed. The drop is static only. Dynamic drop has not
  been analysed at any level.
* The power figures rest on zero-delay activity, which leaves out glitch
  power.
* The timing models leave out the constraints' path exceptions that use
  ``-through`` or ``-to`` (the model writer warns of this). In the block's
  constraints these are the bounds between its clocks, and every port arc of
  the models stays within one clock (the view check holds this), so we
  expect no effect. Where there is one, the model is tighter than the block.
* The block's fill is drawn by its own flow (mdet floorplan, power grid and
  clock plan, section Routing and fill). Metal fill is in the database, the
  DEF, the SPEF and the GDS. Activ fill, which lies in the 30 um die margin,
  is in the GDS alone. Fill keeps 0.5 um (TopMetal1 and TopMetal2: 4.9 um)
  from every pin, on the way from the pin to its die edge too, and Activ
  fill keeps 1.2 um from the die edge. A density window that straddles the
  block edge passes wherever the chip's part of it does.
* Sign-off extracts the layout with OpenROAD, which leaves the floating fill
  out, so its timing and power figures are those of the block without fill.
  ``make fill-timing`` extracts the final layout with the router's own
  extraction, which counts the fill, using sign-off's rules and its 12%
  corner spread on capacitance, and times every mode with and without the
  fill. On the release 1.8.1 layout the fill costs 0.030 ns of setup slack
  at the slow corner in the functional, capture and BIST modes (0.408 to
  0.378 ns) and 0.13 ns in scan shift, and leaves hold at the fast corner
  at 0.076 ns (0.064 ns without). On the release 1.7 layout the same fill
  drawn as grounded metal put setup 0.08 ns lower than floating fill.
* ``make fill-power`` runs the virus activity on the same two extractions:
  the fill adds 1.99% (54.093 to 55.172 mW in that estimate). Applied to
  sign-off's 61.935 mW of release 1.8.1, that is about 63.2 mW, within the
  goal of 78.1 mW.
* Activ is among the tightest density rules: the fill brings it to 37.5% of
  the die against 35%, and the die margin is the only place where Activ fill
  may go. Logic cells carry more Activ than fill cells (44 to 63% of their
  area against 24 to 37%), so the figure falls only where a new layout has
  less logic or more of the narrow fill cells.
* The scan chain lengths and the pin positions belong to this layout. A new
  layout must be followed by ``make views pin-table`` and a new scan flush.
