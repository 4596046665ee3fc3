Routing over derated capacity
=============================

Global routing of the second whole run (commit 0393e46) left 1,190 tracks
over the derated capacity (no edge short of real tracks; detailed routing
clean), at two places: the 30 um die margin west of the north macro column
(x < 30 um, y = 1,200 to 1,600 um, vertical) and the east mouth of the
channel under ``u_chraw0`` (x = 600 to 800 um, y = 1,400 to 1,600 um,
horizontal).

What was read
-------------

The global router's congestion report (``congestion.rpt`` of the global
route stage) lists every edge over capacity with the nets that cross it. In
both places most were ``u_chraw0``'s and ``u_symbuf0``'s read data: the
first read register of each bit stands in the channel by its DOUT pin, and
its output goes to the second read register and the BIST comparator, which
the placer put in the core south of the third north row. The channel under
``u_chraw0`` was closed below by ``u_rmem`` over its whole length
(both 30.24 to 814.72 um), so those nets could leave it only at its two
ends: westwards into the die margin and down past the macro column, or
eastwards through the channel mouth. The macros leave no north-south track
on Metal2 to Metal4.

Tried
-----

Each from the same netlist, judged at global route (the global route
report's worst setup slack, and the router's last count of tracks over the
derated capacity), ``make gds THREADS=4`` in its own build folder:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - tracks over derated capacity
     - worst setup slack at global route (ns)
   * - ``build/sreg``
     - SRAM registers by their pins (record "SRAM input registers and the ECO
       stage"), new grid; old macro order
     - 442, of which 340 in the west die margin
     - 0.51
   * - ``build/west``
     - as ``build/sreg``, every row's west macro 40 um in from the core's
       west edge, making the margin and the channels' west mouths one 70 um
       corridor
     - 441; the corridor filled as the margin had
     - 0.69
   * - ``build/swap``
     - as ``build/sreg``, ``u_sinrmem`` west and ``u_rmem`` east in the third
       north row
     - 169
     - 0.51

The register placement alone removed the hot spot at the east mouth
(1,190 to 442 tracks). The wider corridor did not lower the count: the
router took the added tracks for the same nets. With the narrow SINR memory
(416.64 um) under ``u_chraw0`` instead of the R memory, the channel opens
downwards into the core over x = 446.88 to 814.72 um, and ``u_chraw0``'s
read data leave through it; the east half of the north rows, where the R
memory now closes the channel under ``u_qmem0``, took part of the load (the
remaining 169 tracks lie in the east die margin and at the west mouth of
that channel, x = 1,800 to 2,000 um). Global-route slack stayed at 0.51 ns.
The swap was adopted; the west corridor was not, since it did not remove
the overflow it was meant for.

The signed-off run (26a3e32, ``THREADS=8``) routed globally as
``build/swap`` did: 169 tracks over derated capacity, none short of real
tracks, worst setup slack 0.51 ns at global route, and detailed routing
with no violation. The clean rebuild of the same flow on commit d5f2248
(``make signoff THREADS=8``, another machine) ended global routing at 160
tracks on 134 gcell edges, none short of real tracks, with every sign-off
figure equal to the signed-off run's; why the router's last count differs
by 9 tracks between the two was not traced.

The router's log lines for both are in ``tools/log_excerpts.rst``.

The remaining overflow stays: it is against capacities derated by 65% on
Metal2 and 50% on Metal3, no edge lacks real tracks, and detailed routing
ends clean. Removing it would take a change of the east rows of the same
kind, which would close another channel in turn.
