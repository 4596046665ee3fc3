SRAM input registers and the ECO stage
======================================

The second whole sign-off run (commit 0393e46) failed on one net:
``u_chan.chraw1_rd_addr[0]`` drove 365 fF at the slow corner (327 fF typical)
against 300 fF, on the net to ``u_chraw1``'s address pin.

Cause
-----

The register stood in the core, where the placer had put it among the
channel estimator's logic, and the SRAMs block Metal1 to Metal4, so its wire
went round the macro row to the pin edge. The same cause had made the flow
buffer 771 SRAM inputs at the macro edge (record "SRAM pin nets after the
clock tree"): only the read registers were placed by their pins
(``sram_outputs.tcl``, after global placement), and every register that
drives an address, write-data or control pin was left to the placer, which
is not timing driven and does not see the macro's blockage.

Change
------

``flow/scripts/sram_registers.tcl`` replaces ``sram_outputs.tcl`` and runs
before the first global placement (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``). For
each macro it fixes in the 12 rows by the pin edge, on the free site nearest
its pins:

* the read registers (D on an ``A_DOUT`` or ``B_DOUT`` net): 480;
* the input registers: flops that reach the functional ``ADDR``, ``DIN``,
  ``MEN``, ``WEN`` or ``REN`` pins through at most three logic cells and
  whose outputs reach nothing but those pins and other such flops of the
  same macro within four cells: 480 (72 each at the channel and Q
  memories, 80 at ``u_rmem``, 48 at ``u_sinrmem``, 32 at each symbol
  buffer, none at the LLR FIFOs).

The flops that fail the second test stay with their logic; the log names
them. They are those shared by two macros (the LLR write data and write
pointer, which serve ``u_llrfifo0`` in the north and ``u_llrfifo1`` in the
south; the symbol buffers' read addresses and the ingress tone registers,
which serve ``u_symbuf0`` and ``u_symbuf1``; the channel entries of both raw
channel memories), and the read enables and control flops that also drive
their unit's logic. Those can't stand by both of their macros; they keep
the edge buffer of ``post_cts.tcl`` (389 SRAM inputs on the signed-off run,
the BIST pins among them).

Because the registers are fixed before the first global placement, the
placer pulls their logic after them, and scan is stitched from where they
stand. The flow's other steps are unchanged.

The ECO stage
-------------

``make eco`` (``flow/eco/eco.tcl``) checks the routed database at the slow
corner (capacitance, slew, fanout) and the fast one (hold) with the flow's
constraints and extraction. With no miss it only reports. With misses it
repairs them in place (design repair with 10% margins, hold repair with
20 ps, legalisation of the new and resized cells alone, the wires of every
net of a new, resized or moved cell removed and routed again incrementally,
fill, supply connection) into the flow variant ``eco``, and runs the stock
flow's report and GDS stages on it; ``make signoff VARIANT=eco`` judges that.

It was run once on each layout:

* on the second whole run's layout (0393e46): one capacitance miss found; 3
  buffers inserted and 1 cell resized; 7 nets routed again with no router
  violation. Sign-off's electrical and slack groups on the result
  (``signoff run ... -D build=build/old -D variant=eco --only
  electrical,slack``): 37 of 37 and 78 of 78, setup +0.739 and hold +0.018
  ns, as before the ECO;
* on the signed-off layout (26a3e32): nothing to repair.

.. code-block:: text

   eco before: 1 capacitance, 0 slew, 0 fanout misses; worst hold 0.040 ns     (0393e46)
   eco: 4 new or resized cells, 7 nets routed again
   eco before: 0 capacitance, 0 slew, 0 fanout misses; worst hold 0.056 ns     (26a3e32)
   eco: nothing to repair

The repair's and the router's own lines for the first are in
``tools/log_excerpts.rst``.

Results
-------

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - figure
     - second whole run (0393e46)
     - experiment ``build/sreg`` (new register placement and grid)
     - signed-off run (26a3e32)
   * - capacitance misses
     - 1 (365 fF)
     - 0 (worst driver 248 fF)
     - 0
   * - SRAM inputs buffered at the macro edge
     - 771 on the run "SRAM pin nets after the clock tree"
     - 366
     - 389
   * - hold, fast corner (ns)
     - +0.018, into ``u_chraw1/A_DIN``
     - +0.044
     - +0.039, into ``u_llrfifo1/A_DIN``
   * - setup (ns)
     - +0.739
     - +0.512
     - +0.506
   * - electrical
     - failed: 1 capacitance miss
     - 37 of 37 (the pending row aside)
     - 37 of 37

``build/sreg`` was built with ``make gds THREADS=4`` from the new register
placement and power grid on the old macro order, and judged with ``signoff
run ... -D build=build/sreg --only electrical,slack,clocks`` and ``--only
power,ir``. Setup lost about 0.23 ns in both: the worst path moved into the
QR and the BIST comparators, whose logic the placer now spreads between
their units and the macro rows. It stays positive in every mode and corner.
