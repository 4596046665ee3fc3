Second whole sign-off run
=========================

After the first whole run (see "First whole sign-off run"), the flow places
every SRAM wrapper's first DOUT register beside its pin, hangs the SRAM clock
pins on the register tree through sized copies with repeaters, buffers the
SRAM inputs whose drivers are far away and repairs the design once more after
timing repair (records "SRAM output registers" and "SRAM pin repair"). The
QR's registers are compared by random runs where synthesis used the slot
rings' one-hot invariant, and the crossings and allowed pins are configured.
``make gds views`` and ``signoff run signoff/mdet.toml --record`` then ran on
commit 0393e46, 19 minutes in all at eight threads, followed by the own
checks on the routed netlist.

.. code-block:: text

   PASS  lock design size placement structure antenna grid bench crossings equiv
         coverage parasitics macros corners gatesim routing constrained clocks
         exceptions sdc power ir drc mutants lvs rtl goals
   FAIL  electrical   capacitance: u_chan.chraw1_rd_addr[0]$_DFF_P_/Q 365.1 fF (slow), 327 fF (typical), at most 300

The run also listed pending rows under which nothing failed any more (setup,
slew, rtl and record), which were removed; only the capacitance row stays.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first whole run (3e85893)
     - second whole run (0393e46)
   * - setup, func, slow / typical / fast (ns)
     - -0.094 / +2.095 / +2.690
     - +0.739 / +2.189 / +2.742
   * - hold, fast / typical / slow (ns)
     - +0.012 / +0.099 / +0.177
     - +0.018 / +0.075 / +0.140
   * - electrical misses
     - 3 slew, 1 capacitance
     - 1 capacitance
   * - clock latency, skew (sign-off's figures, ns)
     - 1.994, 0.255
     - 2.306, 0.231
   * - IR drop VDD, VSS
     - 0.452%, 0.253%
     - 0.459%, 0.253%
   * - power (mW)
     - 99.46
     - 100.00
   * - utilization
     - 51.51%
     - 51.78%

Own checks on the same routed netlist: ``make clock-report`` gives insertion
2.316 ns and skew 0.215 ns over all core-clock sinks including the SRAM clock
pins; the four-state reset simulation and the flush of all eight chains pass;
idle standard-cell power is 5.52 mW against 59.60 mW at virus activity
(9.26%, slow corner).

The remaining miss is one register's net to ``u_chraw1``'s address pin, which
the router takes round the macro row. It is for an ECO on the routed
database (a buffer at the pin) or a placement of the raw-channel address
registers beside their macro like the DOUT registers; neither ran yet.
