Lane sign-off, third whole run
==============================

The whole sign-off of the lane of run lane-route-4, with ``--record``, into
the command's own output folder, where the engine's ``levels`` check looks
for it.

::

  PASS  equiv        6 of 6 items passed
  PASS  crossings    4 of 4 items passed
  PASS  slack        54 of 54 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ntt_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

============================== ============== ==============
Figure                         lane-signoff-2 This run
============================== ============== ==============
Setup slack, SS                +93.1 ps       +79.5 ps
Hold slack, FF                 +12.5 ps       +9.6 ps
Synthesized cells              23,078         23,091
Cell area                      4,099.0 um2    4,113.2 um2
Power at the peak window       32.9 mW        32.8 mW
============================== ============== ==============

The power and IR figures rest on the macros' typical-only Liberty and are
estimates. The lane's RTL later gained a condition in one assertion, which
synthesis does not read; the rebuilt lane is identical byte for byte, and
the lane's sign-off was run again on it (run lane-signoff-4).
