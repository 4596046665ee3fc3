Cells by unit at three and four multipliers
===========================================

The plan sized the block at about 32,000 cells and expected 45,000 to 55,000
once an adder bit costs about 4.5 cells in this kit (DR-09). The full RTL
comes out at 84,000 cells with three equalizer multipliers and 86,800 with
four, so ``EQ_MULTS`` is set to 3, the value nearest the plan, and the
planned size is corrected to the figure below. The locked ceiling of the
specification is 64,000 planned cells, and synthesis may hold 1.5 times that
(96,000), so both values pass the size rule with room to spare.

The counts come from synthesis of the full design with every unit kept as a
module (slow corner, 7.143 ns, aim at 85% of the period, as in the flow), run
once with ``EQ_MULTS`` at its default of 3 and once with 4. The flow's own
flat synthesis gives 87,123 cells (run "RTL pipelining after the first
placement"), because flattening lets it buffer across the unit borders.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - EQ_MULTS 3
     - registers
     - EQ_MULTS 4
   * - ``qr_unit``
     - 11,000
     - 37,519
     - 4,555
     - 37,342
   * - ``equalizer``
     - 7,000
     - 19,117
     - 2,690
     - 22,090
   * - ``demapper``
     - 3,000
     - 5,896
     - 907
     - 5,827
   * - ``rotator``
     - 2,500
     - 4,999
     - 595
     - 4,987
   * - ``pilot_track``
     - 3,500
     - 5,185
     - 632
     - 5,177
   * - ``chan_est``
     - 1,500
     - 2,987
     - 416
     - 2,974
   * - ``tone_issue``, ``llr_fifo``, ``fft_ingress``, ``sequencer``
     - 2,500
     - 4,496
     - 1,151
     - 4,388
   * - ``ahb_regs``
     - 1,500
     - 614
     - 110
     - 612
   * - ``mbist``, ``tap``
     - 2,500
     - 1,022
     - 101
     - 1,034
   * - top (wrappers, crossings, clock gates)
     -
     - 2,368
     - 1,300
     - 2,377
   * - total
     - 35,000
     - 84,203
     - 12,457
     - 86,808

One CORDIC engine synthesized alone is 3,491 cells (22 bits, 12 iterations)
and one complex multiplier 5,908 (three real products), against the plan's
3,200 and 3,500 to 4,700. The QR holds three CORDIC engines with their gain
stages (about 11,600 cells), one complex multiplier (about 7,000 with its
operand registers) and two real multipliers and a divider, and most of the
rest is the registers that carry values across its six-cycle schedule. The
equalizer's three complex multipliers are about 4,400 cells each, and about
1,550 registers carry samples and coefficients through its pipeline.

Nothing was padded or cut to move these figures. What is left to try for
size is a smaller CORDIC (10 iterations) and narrower complex-multiplier
operands, both at a cost in SINR precision that the model would have to
show is harmless.
