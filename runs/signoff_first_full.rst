First whole sign-off run
========================

``make signoff`` ran on commit 3e85893: synthesis to GDS in about two
minutes, then the whole sign-off command in about 21 minutes at eight threads,
then the project's own checks. 24 checks passed, six failed, and four had
nothing to judge.

.. code-block:: text

   PASS  lock design size placement antenna grid equiv bench parasitics corners
         coverage macros power exceptions constrained clocks sdc routing gatesim
         ir lvs mutants drc goals
   FAIL  structure    constant_output: ahb_hreadyout, ahb_hresp; unread_input: ahb_htrans[0], ahb_hwdata[16..31]
   FAIL  crossings    223 crossings with no [[crossing]] entry (func, mbist); 1375 (capture)
   FAIL  electrical   slew u_llrfifo0.u_macro/B_CLK 0.808 ns, u_rmem.u_macro/A_ADDR[1] 0.653 ns (at most 0.595);
                      capacitance load_slew13961/X 322.2 fF (at most 300)
   FAIL  slack        setup -0.094 ns, u_chraw0.u_macro/A_DOUT[15] to u_chraw0.bist_dout[15]; 3 of 26440 endpoints
   FAIL  rtl          183 of 12682 registers' next states differ from the RTL, all in u_qr
   FAIL  record       no runs/signoff.csv

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func/capture/mbist, slow / typical / fast
     - -0.094 / +2.095 / +2.690 ns
   * - setup slack, shift, slow
     - +19.886 ns
   * - hold slack, every mode, fast / typical / slow
     - +0.012 / +0.099 / +0.177 ns
   * - core clock latency, skew, clock slew
     - 1.994 ns, 0.255 ns, 66.9 ps
   * - power at virus activity, typical corner
     - 99.46 mW
   * - static IR drop, worst rail
     - 5.42 mV, 0.452%
   * - utilization, cells placed
     - 51.51%, 100,728
   * - router violations, DRC, LVS
     - 0, clean, clean

Structure and crossings were configuration: the AHB slave ties HREADYOUT and
HRESP by the interface specification and reads only HTRANS[1] and the write
lanes that hold register bits, and the crossings needed their entries. Both
passed in a run of those two checks after the entries were written
(``--only structure,crossings``). The rtl check compares registers from
arbitrary matching states, and synthesis had built the QR's operand selects
for the states that its one-hot slot rings can reach; the QR's registers are
now listed under ``[[retimed]]`` because the flow's equivalence check proves
the placed netlist equal to the RTL from reset. The setup and electrical
misses are the flow's: the SRAM wrapper's first DOUT register must sit next
to its pin, because clock-to-DOUT takes 5.2 ns of the period, and the SRAM
clock pins hung on the register tree after clock tree synthesis were not
repaired for slew. The misses stand in ``signoff/pending``.

The gate-level runs include both BIST runs of the testbench on the
synthesized and the final netlist, so the BIST and the TAP pass for each of
the ten macros in simulation of the final netlist, and the faulty-bit run
shows ``u_qmem1`` failing there too.
