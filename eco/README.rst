Metal-only ECO
==============

A metal-only change rewires spare cells of the routed base layout with metal
and vias alone. No cell is added, removed, resized or moved, and the layers
of the supply grid (``Metal5``, ``TopMetal1``, ``TopMetal2`` and the vias up
to them) stay as they are, so only the masks below them are cut again. How a
change picks its spares is in the specification, Spare cells (How a
metal-only fix uses them).

Release 1.5 (the slope limit flag, ``STATUS[4]``) was made this way on the
release 1.4 layout and rebuilds from its own commit, 451f54a. Its change is
now part of the sources, so its patches, edit table, sign-off configuration
and make targets have left the build. The scripts below stay for the next
change, and ``mk/eco.mk`` runs them.

The repair stage on the routed database (``make eco`` at commit e5eca06,
``flow/eco/``; not part of the build since) uses
the scratch routing, the splice and the finish scripts too: a cell that it
moves or splits has its nets routed in a session of their own and spliced
into the layout, with no detailed routing of the whole database.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - script
     - what it does
   * - ``design_copy.py``
     - points a copied ``design.json`` at the patched copy of the sources,
       so that the change's sign-off configuration judges the patched RTL
   * - ``eco_edit.tcl``
     - applies the edit table to the routed base database and takes the
       wires off every net whose pins change; a net with wiring on a held
       layer that only gains loads keeps it and gets a branch
   * - ``eco_scratch_route.tcl``
     - routes the changed nets and the branches on ``Metal2`` to ``Metal4``
       in a session of its own, with every other net held as special wiring
   * - ``eco_splice.py``
     - puts that wiring into the edited DEF
   * - ``eco_finish.tcl``
     - reads the spliced DEF, stops on an antenna violation, and writes the
       fill-stage database for the flow's report and GDS stages
   * - ``eco_libraries.tcl``
     - reads the libraries of the slow and fast corners into a script on
       the routed database
   * - ``mask_list.py``
     - compares the base and ECO streams layer by layer (flat, tiled XOR,
       labels too) and fails when a held layer changed

The change
----------

A change has a name (``ECO_NAME``) and a folder ``eco/NAME``. Its RTL, model
and test changes are patches there (``1_rtl.patch``, ``2_model.patch`` and
so on, made with ``git diff`` from the project root). They are applied in
name order, with no fuzz, to a copy of ``rtl/``, ``model/``, ``tb/``,
``tests/`` and ``design.json`` in ``build/eco/NAME/src``, and the copy's
model then writes its test cases again. The sources themselves stay as the
base was built from them.

The rewiring is the edit table ``eco/NAME/edits.csv``. Each row moves one
pin of a cell from the net it is on to another:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``instance``
     - the cell, as the DEF names it (``spare_g07_05_nor2_0``)
   * - ``pin``
     - its pin (``A``, ``Y``)
   * - ``leaves``
     - the net that the pin is on in the base layout, or ``-`` for an
       output without a net
   * - ``joins``
     - the net that it goes to; a name that is not in the layout makes a
       new net

Every changed net must end with exactly one driver. Because no diode can be
added, a long new net takes its cluster's spare diode in the table.

Three values are given on the command line: ``ECO_NAME``,
``BASE_DEF_SHA256`` (the sha256 of the base's ``6_final.def`` as ``make gds``
rebuilds it) and, where the table lies elsewhere, ``ECO_EDITS``. The targets
of a change stop before anything runs when they are missing.
``ECO_HELD_LAYERS`` names the held layers, and ``ECO_TESTS`` the make
targets of the change's own tests.

Targets, in order:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make gds``
     - the base layout
   * - ``make base-checksum``
     - holds the base DEF to ``BASE_DEF_SHA256``
   * - ``make eco-source eco-synth``
     - the patched copy and its synthesis
   * - ``make eco-edit``
     - the edit on the routed base database (after the checksum)
   * - ``make eco-crossings``
     - sign-off's crossings check on the edited netlist, before routing
   * - ``make eco-layout``
     - scratch routing, splice, and the flow's report and GDS stages as the
       flow variant ``NAME``
   * - ``make eco-signoff``
     - the base checksum, the command on the ECO layout, its views, and
       the project's own checks on it with the patched RTL: tap check,
       clock report, floorplan check, spare report with the table and its
       fault, reset, scan, idle power, views, ``slope-long``,
       ``slope-flag-check``, the routed checks, the mask list, then
       ``ECO_TESTS``

For example::

    make eco-signoff ECO_NAME=NAME BASE_DEF_SHA256=SUM THREADS=8

``make signoff`` of the release that carries a change runs
``eco-signoff`` with its name after the base's own checks.

Fault targets
-------------

.. list-table::
   :header-rows: 1

   * - target
     - bad input, and what must happen
   * - ``make base-checksum-fault``
     - a copy of the base DEF with one cell moved by a site; the checksum
       must pass the base DEF and fail the copy. Without
       ``BASE_DEF_SHA256`` it compares with the base DEF's own sum, so it
       runs on any base layout.
   * - ``make mask-list-fault``
     - the base stream against a copy with one ``Metal5`` rectangle added,
       and a stream cut short; both runs must fail. It needs only the base
       layout.
   * - ``make spare-report-used-fault``
     - a copy of the ECO layout with one edited pin put back on its tie;
       the spare report must fail and name the pin. It needs the ECO
       layout.

The release 1.5 walk through the spares and its report of the paths
through the new logic were written for its five flops, so they left with
it. A change that needs them writes its own.

Sign-off configuration
----------------------

The change has its own configuration, ``signoff/mdet_NAME.toml``, with the
same limits as the base:

* ``include`` of ``signoff/mdet.limits.toml``, and ``design`` of the patched
  copy's ``design.json`` (``$eco/src/design.json``).
* ``[vars]``: ``build`` (``build/flow``), ``eco`` (``build/eco/NAME``) and
  ``layout`` (the flow variant's results folder), which ``eco-crossings``
  sets to the edited layout.
* ``[files]``: the copy's synthesis (``$eco/synth/mdet.v``) and the DEF and
  GDS in ``$layout``.
* ``[frozen]``: the base's ``6_final.def`` as ``start``; ``keep`` of
  ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
  ``pin_order`` and ``outline``; the held layers as ``layers``; and the
  reason (sign-off command help, logic, frozen).
* Goals of the change: ``cells_added``, ``cells_removed``,
  ``cells_resized`` and ``cells_moved`` at most 0, ``nets_rerouted`` at
  most a margin over the nets that the table touches, and the base's power
  goal.
* Modes, macros, inserted scan, decks, allowed structure, crossings and
  retimed registers as in ``signoff/mdet.toml``, with every new crossing of
  the change and its reason.

Its pending rows go into ``signoff/pending`` under the name ``mdet_NAME``.
