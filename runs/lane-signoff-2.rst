Lane sign-off, second whole run
===============================

The second whole run of the sign-off command on the lane, with ``--record``,
after the reorder buffer's macros were held still in reset, the testbench
held the resets from time zero, and the open-items list was narrowed to the
engine. The lane's layout is that of run lane-route-3, unchanged.

::

  PASS  gatesim      22 of 22 items passed
  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ntt_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

The figures are those of run lane-signoff-1 and stand in ``runs/signoff.csv``.
Antenna is not applicable because the kit has no antenna rules. The DRC deck
ran on a sample of the die's windows, as the command does for a die of this
size. Power and IR drop rest on the macros' typical-only Liberty and are
estimates.
