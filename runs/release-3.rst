Release run of release 1.2
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in an empty clone of
commit 8009ed8. It rebuilt release 1.1's lane and engine from synthesis to
GDS, byte for byte as in the working checkout (run eco-stall-count-1),
took the engine through the stall counter's ECO to the same ECO'd database
byte for byte, ran the hand-off and every own check on both engines beside
three whole sign-offs, and recorded each configuration's figures in
``runs/signoff.csv``::

  SIGNOFF PASS ntt_lane: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS ntt_engine: 30 passed; not applicable: frozen, antenna,
  faults, record
  SIGNOFF PASS ntt_engine_stall_count: 31 passed; not applicable:
  antenna, faults, record
  PASS  frozen       7 of 7 items passed, 242 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  make signoff: every level signed off, the ECO included, every own check passed

The ECO's goals read ``cells_added`` 323 (at most 342), ``cells_removed``
71 (71), ``cells_moved`` 0 (0) and ``nets_rerouted`` 1,168 (1,500) in its
report, the same as in run eco-stall-count-1.

The record check is not applicable in a run that records. In the same
clone, a whole sign-off of the ECO'd engine under the release bars then
held its figures to the file just recorded and passed, in 40 minutes::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine_stall_count: 32 passed; not applicable: antenna, faults

The lane and release 1.1's engine were not run under the release bars
again; they passed them in run release-2.

================================ ================ ================ ================
Figure                           ntt_lane         ntt_engine (1.1) ECO'd engine
================================ ================ ================ ================
Setup slack, SS                  +69.6 ps         +66.6 ps         +67.9 ps
Hold slack, FF                   +5.3 ps          +8.3 ps          +9.4 ps
Static IR drop at peak, VDD/VSS  0.36% / 0.28%    1.02% / 0.90%    1.02% / 0.90%
ECO cells added / removed                                          323 / 71
ECO cells moved, nets rerouted                                     0 / 1,168
================================ ================ ================ ================

Own checks in the same run, release 1.1's first and then the ECO's:

All sixteen of release 1.1 passed as in run release-2, ``stall-saturation``
among them (proved by k-induction). All fifteen on the ECO'd engine passed:
the hand-off with its view comparison (no port path more than 1.0 ps better
through a view), the pin order against release 1.1's abstract, ``xcheck``,
``latency``, ``vt-share`` (0% SLVT of 124,198), ``scan-shift``,
``bist-netlist``, ``flat-timing`` (registers +104.8 / +31.4 ps at SS and
+9.4 ps at FF, ports +62.2 / +41.4 and +12.3 ps), ``power`` (idle 1.58%),
``ir`` (worst sum 1.83% at 1.25 x peak), ``port-registers`` (15.8 um),
``clock-slew`` (51.1 ps at SS at most, at ``clkbuf_leaf_0_rp_clk``; release
1.1's engine 59.99 ps), ``outline``, ``scan-shift-sdf`` and ``bist-sdf``.
The whole run took 111 minutes, 67 for release 1.1 in run release-2.

A clean-checkout CI run of commit deda618, whose flow files are those of
8009ed8, ran beside it and passed all thirteen steps in 1,154 s::

  ci-function-engine   pass    761 s        8    1 s
  ci-flow-lane         pass     41 s        4    1 s
  ci-flow-engine       pass     98 s        4  310 s
  ci-early-engine      pass    221 s        4  408 s
  ci-early-lane        pass    267 s        4   42 s
  ci-equiv             pass     25 s        2  631 s
  ci-floorplan         pass      7 s        1  632 s
  ci-port-registers    pass      4 s        1  634 s
  ci-outline           pass     13 s        1  640 s
  ci-xcheck            pass      3 s        1  641 s
  ci-function-lane     pass    185 s        4  658 s
  ci-function-eco      pass    391 s        4  763 s
  ci-early-eco         pass    211 s        2  764 s
  13 passed, 0 failed, 1154 s in all

The ECO's two steps waited about 760 s for threads behind the engine's
coverage and mutants; CI took 19.2 minutes, against 10.2 for release 1.1.
