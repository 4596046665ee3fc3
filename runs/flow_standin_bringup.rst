Flow bring-up on a stand-in top
===============================

Before the RTL compiled, the flow was brought up through placement on a
generated stand-in of ``mdet`` in the build folder: the same ports, the ten
SRAM macros under wrappers with the real instance names, three clock domains
with synchronizers, root clock gates and reset synchronizers, and random
pipelined logic. Synthesis gave 34,054 cells and 5,459 registers. The die was
2,290.56 x 1,527.12 um, sized from the plan's 0.80 mm2 estimate. The
stand-in is not part of the repository. Three settings came out of this run.

Channels closed by the macro step
---------------------------------

The macros are fixed by ``flow/scripts/macros.tcl`` before the stock macro
step, which then only adds its halos. With a halo of 10 um it put soft
blockages round every macro that met in the middle of each 60 um channel
between stacked rows, for example::

    - PLACEMENT + SOFT + COMPONENT u_symbuf1.u_macro RECT ( 30240 177210 ) ( 743070 198895 ) ;
    - PLACEMENT + SOFT + COMPONENT u_chraw1.u_macro RECT ( 30240 198895 ) ( 743070 220580 ) ;

No wrapper register could then sit by its macro's pins. With
``MACRO_PLACE_HALO = 0 0`` the step adds nothing, and the only blockages are
the twelve at the channel mouths.

Scan output gates off the grid
------------------------------

The placed-design check failed on the first stitched run::

    FAIL supply pin scan_out_gate_0/VDD is not on a POWER net
    FAIL supply pin scan_out_gate_0/VSS is not on a GROUND net
    ...
    FAIL 16 findings

The eight gates that drive ``scan_out`` are made after the grid, and nothing
joined their supply pins. The stitch script now ends with ``global_connect``.

Test mode held in the layout steps
----------------------------------

With ``test_mode`` under case analysis in the flow's constraints, repair left
its net over the fanout limit (11 pins), and the reset bypass was
not timed. The flow's constraints now leave ``test_mode`` free, as they do
``scan_en``.

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - before
     - after
   * - soft blockages
     - 22 round the macros, filling the channels
     - 12, at the channel mouths
   * - placed-design check
     - 16 findings
     - passed
   * - ``test_mode`` fanout
     - 11 pins, unbuffered
     - buffered by repair

Figures of the final stand-in run, placed, with ideal clocks and no timing
repair (the stock placement step runs only electrical repair):

.. list-table::
   :header-rows: 1

   * - mode
     - setup (slow)
     - hold (fast)
   * - func
     - +0.147 ns
     - -0.213 ns
   * - shift
     - +19.599 ns
     - -0.213 ns
   * - capture
     - -0.115 ns
     - -0.213 ns
   * - mbist
     - +0.147 ns
     - -0.213 ns

Utilization was 49.5% and placement took 8 s. The capture-mode miss is the
reset bypass, which the next record takes up. Hold is repaired after the
clock tree, so it was not judged here.
