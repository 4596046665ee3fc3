Slope-range ECO: sampling-offset cases on release 1.2 and on the ECO
=====================================================================

Release 1.2 holds the tracker's slope in 24 bits and saturates it at 2^-9 turn
per tone, a drift of the FFT window by a quarter of a sample. The ECO widens
the slope to 31 bits. Two cases test the change at the top level, and both
were run on the release 1.2 RTL and on the patched RTL. Both must fail on
release 1.2, because that shows that they find the bug.

The cases are written at build time by the patched model from seeds in the
test patch (``eco/slope_range/4_test.patch``):

.. list-table::
   :header-rows: 1

   * - case
     - offset
     - data symbols
     - slope rate (2^-32 turn per tone per symbol)
     - drift at the last symbol
     - judged by
   * - ``slope_100ppm``
     - 100 ppm
     - 60
     - 483,184
     - 0.86 samples
     - run ``slope_range`` of the ECO's top-level bench, accuracy rule over
       the packet and over every block of 10 symbols
   * - ``slope_long``
     - 60 ppm
     - 1,512 (5.484 ms)
     - 289,910
     - 13.06 samples
     - ``make eco-long-check``, accuracy rule over every block of 100
       symbols, fails below 13 samples of drift reached with the rule held

Both are single 64-QAM packets at 30 dB on a Rician channel with the default
loop gains (``LOOP`` 0x3020). Since the slope's proportional gain is 1, the
tracker takes the slope measured on each symbol's own pilots before it
rotates that symbol's data tones, so the patched design stays within the rule
from the first block.


What ran
--------

The RTL under test is the patched copy's by default, and ``ECO_RTL=.`` takes
the release 1.2 RTL with the same bench and case files::

   make eco-source                       # the copy; the patched model writes all its cases
   make eco-bench THREADS=4              # runs slope_range and workload of the copy's bench
   make eco-bench THREADS=4 ECO_RTL=.
   make eco-long-check THREADS=4
   make eco-long-check THREADS=4 ECO_RTL=.
   make eco-release-fails THREADS=4      # all three tests of the change on release 1.2

The patched model writes every release 1.2 case again byte for byte, apart
from ``channel_rank1.llr``, whose second packet takes the slope past the old
limit (10,074,415 units against 2^23), and the new ``slope_100ppm``. The
lines below come from runs on the sources of commit 61685e0 with the patches
as committed in dfd4eb1. ``make eco-release-fails`` gave the same first
failing lines on commit c13343d.


Release 1.2
-----------

The short case passes its first two blocks. The slope saturates after 17.4
symbols, the error at the edge tones then grows by 0.041 rad a symbol, and
from the block of symbols 20 to 29 on every block breaks the rule::

   slope_100ppm.stim packet 0 symbols 10 to 19: mean |LLR - reference| 0.023, 0.12% over 4
   slope_100ppm.stim packet 0 symbols 20 to 29: mean |LLR - reference| 2.439, 9.04% over 4
   ERROR at 227461.700 ns: ... symbols 20 to 29: mean LLR difference 2.439 is over 1.0
   ERROR at 227461.700 ns: ... symbols 20 to 29: 9.04% of the LLRs differ from the reference by more than 4, over 1%
   slope_100ppm.stim packet 0 symbols 50 to 59: mean |LLR - reference| 10.257, 35.68% over 4
   BENCH FAIL: 10 errors

At 60 ppm the slope saturates after 28.9 symbols, so the long case already
fails its first block of 100, and no drift is reached with the rule held::

   block symbols 0 to 99: mean |LLR - reference| 4.554, 15.74% over 4, largest 30, drift 0.864 samples
   ERROR at 369292.120 ns: symbols 0 to 99 break the accuracy rule (mean 4.554, 15.74% over 4)
   block symbols 1400 to 1499: mean |LLR - reference| 12.866, 43.77% over 4, largest 30, drift 12.960 samples
   drift reached with the accuracy rule held: 0.000 samples (0 of 1512 symbols, rule over blocks of 100)
   ERROR at 5454661.700 ns: drift reached 0.000 samples, below 13.000
   BENCH FAIL: 17 errors


Patched design
--------------

Every block of both cases stays far inside the rule, and the long case holds
it to its last symbol::

   slope_100ppm.stim packet 0: 60 symbols, mean |LLR - reference| 0.001, 0.00% over 4, largest 3
   block symbols 1500 to 1511: mean |LLR - reference| 0.001, 0.00% over 4, largest 2, drift 13.064 samples
   drift reached with the accuracy rule held: 13.064 samples (1512 of 1512 symbols, rule over blocks of 100)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO
   * - ``slope_100ppm``, packet: mean difference, share over 4
     - 4.590, 16.18%
     - 0.001, 0.00%
   * - ``slope_100ppm``, worst block of 10 (symbols 50 to 59)
     - 10.257, 35.68%
     - 0.002, 0.00% (worst of all blocks)
   * - ``slope_100ppm``, first failing block
     - symbols 20 to 29
     - none
   * - ``slope_long``, worst block of 100
     - 12.962, 44.05% (symbols 1200 to 1299)
     - 0.001, 0.00%, largest difference 6
   * - ``slope_long``, drift reached with the rule held
     - 0.000 samples
     - 13.064 samples
   * - ``slope_range`` run, ``symbol_latency_cycles``
     - 435
     - 435


Run times
---------

The sign-off bench builds the testbench with Verilator and allows 40 s for
all runs together. With the same Verilator options as the sign-off command,
on the copy's sources, the 12 runs of the copy's ``design.json`` took 19.4 s
one after the other, all with ``BENCH PASS``: ``slope_range`` 1.94 s (227 us
simulated), ``workload`` 0.81 s, and ``modulations`` the longest at 3.50 s.
The 11 release runs took 21.2 s in the release sign-off. The build itself
took 8.7 s and is not counted.

In the simulator with four threads, ``make eco-bench`` (``slope_range`` and
``workload``) took 1.1 s to 1.3 s. ``make eco-long-check`` simulated 5.45 ms
in about 4 s. Writing ``slope_long`` (172,596 stimulus lines and 163,296
expected words) took 24 s of model time, and ``slope_100ppm`` 1.2 s.


Not checked
-----------

The long bench ran only in the simulator; Verilator lints it without errors
but has not run it. The checks failed, as they must, on release 1.2, on a
missing case file, and with the drift bar raised to 13.1 samples. The sign-off
command's runs of the short case on the ECO netlists and its mutants are in
the release record "Release 1.3".
