First placement of the RTL
==========================

This run took ``rtl/files.f`` through synthesis, floorplan, placement and the
placed-design checks, and once further through the clock tree and global
routing, which CI does not run. It set the die and changed the constraints of
the reset and test pins. The RTL changed between the runs below; the final
figures are those of 85,195 cells.

Size
----

Synthesis gave 85,195 cells and 11,640 registers, against 35,000 cells in the
plan's estimate. The QR unit alone has 40,071 cells. Counted by unit, from a
synthesis that keeps each cell with the module it came from (85,559 cells):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``u_qr`` (QR, CORDIC engines, multipliers, divider)
     - 40,071
     - 4,716
   * - ``u_eq`` (equalizer)
     - 18,272
     - 2,357
   * - ``u_dmap`` (demapper)
     - 6,476
     - 604
   * - ``u_rot`` (rotator)
     - 4,685
     - 536
   * - ``u_trk`` (pilot tracker)
     - 4,622
     - 463
   * - ``u_chan`` (channel estimation)
     - 3,146
     - 432
   * - ``u_issue`` (tone issue)
     - 1,568
     - 357
   * - ``u_llr`` (LLR FIFO control)
     - 1,244
     - 282
   * - ten SRAM wrappers
     - 1,383
     - 953
   * - crossings (``mdet_xfer``, reset links, synchronizers)
     - 1,065
     - 347
   * - ``u_bist``, ``u_tap``
     - 1,008
     - 99
   * - ``u_seq``, ``u_ahb``, ``u_ingress``, top
     - 2,019
     - 494

The stand-in's die of 2,290.56 x 1,527.12 um would have been 67% full, so the
die was derived again from these figures, as the floorplan document shows
under Size and die, and is now 2,787.84 x 1,859.76 um.

Constraint changes
------------------

The flow's constraints leave ``test_mode`` and ``scan_en`` free, so that
shift paths and the reset bypass are repaired. In the first run through
global routing the worst path ran from ``test_mode`` to ``scan_out[7]``, with
a slack of -8.800 ns. That path goes through the scan output gate of chain 7, from the core clock
of ``test_mode``'s input delay to the fabric clock of ``scan_out[7]``, and it
is no timing path in any mode. A false path from the two pins was tried
next. On ``scan_en`` it left every SCE pin unconstrained, which the
placed-design check caught::

    FAIL timing setup: Warning: There are 11647 unconstrained endpoints.

The flow's constraints now bound both pins by one scan shift period (40 ns),
since they change only between test patterns.

The resets had an input delay of 40% of their clock's period and a bound of
one period from the pin. In the bypass that test mode selects, the pin drives
every flop of its domain, and after global routing the worst path ran from
``core_rst_n`` to ``u_trk.slope_rate[9]``'s reset pin, with a slack of
-1.056 ns. A reset is asynchronous, so its input delay means nothing. The resets now
have none, and the bound of one period covers the whole distribution. The
early sign-off run reports them as timed by that bound alone and passes.

.. list-table:: Before and after (flow constraints, after global routing)
   :header-rows: 1

   * - item
     - before
     - after
   * - worst path
     - ``test_mode`` to ``scan_out[7]``, -8.800 ns
     - +0.41 ns
   * - reset bypass
     - -1.056 ns
     - met
   * - unconstrained endpoints
     - 11,647 (with the false path)
     - 0

Figures
-------

Placed, with ideal clocks and only electrical repair:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - TNS (ns)
     - hold, fast (ns)
   * - func
     - -2.304
     - -269.68
     - -0.242
   * - shift
     - +18.386
     - 0
     - -0.242
   * - capture
     - -2.304
     - -269.68
     - -0.242
   * - mbist
     - -2.304
     - -269.68
     - -0.242

The worst placed path runs inside the QR unit, from ``u_qr.slot[1]`` to
``u_qr.q22_re[12]``, with two cells of over 1.1 ns each that timing repair
has not sized yet. After the clock tree and global routing, with the flow's
repair and propagated clocks, all four modes meet by the global-route
estimate: setup +0.352 ns and hold +0.103 ns.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - utilization, placed
     - 49.4%
   * - utilization, global route
     - 50.7%
   * - global route overflow
     - 539 tracks on 281 gcell edges over the derated capacity, none over the real tracks
   * - tightest area
     - 101% of what detailed routing can fill, at (1,396.8, 590.4) um
   * - ``core_clk`` latency of the register that the skew report names
     - 3.26 ns (target 3.0)
   * - equivalence, placed netlist against the RTL
     - equivalent, with ``scan_en`` held at 0
   * - early sign-off
     - lock, constrained, exceptions and sdc pass

.. list-table:: Run time at six threads
   :header-rows: 1

   * - step
     - wall time (s)
   * - synthesis
     - 12.5
   * - floorplan, macros, rows, grid
     - 1.8
   * - global placement without pins, scan stitching, pins
     - 1.4
   * - global placement, repair, detailed placement
     - 8.1
   * - placed-design check, floorplan check
     - 2.9
   * - equivalence
     - 11.6
   * - early sign-off
     - 45.3
   * - clock tree (outside CI)
     - 28.5
   * - global routing (outside CI)
     - 8.7

``make ci-flow`` took 48 s in all. Not run: detailed routing, DRC, power and
drop analysis. Hold at the placement stage is before hold repair and is not
judged there.
