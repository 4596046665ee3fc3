Power tables
============

Generated files, kept as the basis of the record "Power recovery by
register-level clock gating" (runs/power_recovery.rst).

``release_1_1_groups_virus.csv``, ``release_1_1_groups_idle.csv``
  ``make power-groups`` (scripts/power_groups.tcl) on the release 1.1 layout
  (commit 635d43a rebuilt as 5cce800): final DEF, sign-off's slow-corner
  SPEF, activity of the routed netlist's virus and idle runs. One row per
  unit and group and two per register (clock pins and data), in mW.

``release_1_1_gate_shares.csv``
  ``scripts/gate_shares.py`` on a synthesis of the release 1.1 RTL with
  every timed enable turned into a clock gate, with the virus and idle runs
  of that netlist. One row per register: its clock domain (``front`` and
  ``back`` are the root gates), width, the bits behind a register-level gate
  (an enable in the release 1.1 RTL) and the share of time each group's gate
  enable is high in each run.

``release_1_2_groups_virus.csv``, ``release_1_2_groups_idle.csv``
  ``make power-groups`` on the release 1.2 layout, as above.
