Lane sign-off, fourth whole run
===============================

The lane's RTL gained a condition in its round command assertion, which
synthesis does not read, so the rebuilt lane (run lane-route-4) is the same
DEF, netlist and views byte for byte. The whole sign-off ran again on it,
with ``--record``, so that the engine's ``levels`` check finds a lane run on
the same RTL and GDS.

::

  PASS  gatesim      22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS ntt_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

The figures equal those of run lane-signoff-3: +79.5 ps setup at SS,
+9.6 ps hold at FF, 0.54% VDD and 0.45% VSS static drop at peak
(*estimate*), 32.8 mW, 100% of lines covered.
