RTL pipelining after the first placement
========================================

The first placement of the full design missed the core clock by 2.30 ns
(runs "First placement of the RTL"). Its failing endpoints came in seven
groups, read from the placed design's path report at the slow corner with 5%
OCV and 0.214 ns uncertainty:

.. code-block:: text

   -2.304  u_qr.slot[1]/Q            -> u_qr.q12_im[0]/D           296 endpoints
   -1.855  u_eq.tag_line[18][3]/Q    -> u_trk.strip_im[16]/D        21
   -1.128  u_dmap.term_offset[6]/Q   -> u_dmap.llr_wr_data[33]/D    32
   -0.911  u_issue.rot_in_tag[5]/Q   -> u_rot.hold_angle[15]/D
   -0.685  llr_ready                 -> u_llr.read_pointer[5]/D     19
   -0.474  u_rmem.rd_data[12]/Q      -> u_eq.g_cmul[1]...sum_ab_q/D 13
   -0.404  u_rot.second_valid/Q      -> u_rot.g_stage[0].out_y/D

The QR path was a three-bit slot count decoded into every operand multiplexer
of the shared multipliers, with 1.3 ns of wire on two of its nets. The slot
is now twelve one-hot ring copies, one for each group of users, and every
operand select is registered a cycle ahead. The tracker registers its pilot
inputs, the rotator registers k times slope before the angle sum, the
demapper's offset and saturation are split over two stages, the LLR FIFO has
a two-entry output stage so that ``llr_ready`` only enables a register, and
the equalizer registers its memory words before the multiplier operands.
Synthesis now aims at 85% of the period, because it fills each cycle by its
own wire estimate and placement adds longer wires to the multiplier stages.

The latencies grew by a few cycles (rotator 10, equalizer 19, demapper 12,
tracking turnaround 11), and the workload's symbol latency stays well inside
504 cycles.

.. list-table:: Placement, before and after (``make synth place timing``)
   :header-rows: 1

   * - figure
     - first placement
     - after pipelining
   * - cells after synthesis
     - 85,195
     - 87,123
   * - registers
     - 11,640
     - 12,614
   * - func setup WNS / TNS (ns)
     - -2.304 / -269.68
     - +0.056 / 0
   * - shift, capture, mbist setup WNS (ns)
     - +18.39, -2.304, -2.304
     - +19.52, +0.056, +0.056
   * - hold WNS, fast corner, ideal clocks (ns)
     - -0.242
     - -0.266
   * - utilization at placement
     - 49.4%
     - 50.6%

Hold is repaired after the clock tree, so its figure here is only a guide.
The floorplan check and the placed-design checks pass on this run. Its
figures come from ``make synth place timing check-place check-floorplan`` at
four threads, 37 s from synthesis to the timing report.
