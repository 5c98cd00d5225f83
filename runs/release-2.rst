Release runs of both levels, release 1.1
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in an empty clone of
commit 3efd860. It rebuilt both levels from synthesis to GDS in 6 minutes
(the lane byte for byte as run lane-route-6, the engine as run
engine-route-8), ran the hand-off and every own check beside the two
whole sign-offs, and ran each sign-off under the release bars, which add
the record check against ``runs/signoff.csv`` as the make signoff of
commit 05e0311 recorded it. The lane's sign-off printed::

  PASS  electrical   19 of 19 items passed, 462 s
  PASS  slack        54 of 54 items passed, 463 s
  PASS  ir           2 of 2 items passed, 1246 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

and the engine's, with the worst setup path and the worst drop of each
rail from its report::

  PASS  electrical   19 of 19 items passed, 620 s
  PASS  slack        72 of 72 items passed, 623 s
          setup/func/SS 0.066561 ns, out_ready to u_out_if.queue_q[1][23]/D
  PASS  ir           2 of 2 items passed, 1347 s
          drop/VDD 1.0239 % (at most 1.8), 7.17 mV at u_lane0 (88.641, 300.153)
          drop/VSS 0.896 % (at most 1.8), 6.27 mV at _16162_ (365.607, 192.78)
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna, faults
  make signoff: both levels signed off, every own check passed

================================ ================ ================
Figure                           ntt_lane         ntt_engine
================================ ================ ================
Setup slack, SS                  +69.6 ps         +66.6 ps
Hold slack, FF                   +5.3 ps          +8.3 ps
Static IR drop at peak, VDD/VSS  0.36% / 0.28%    1.02% / 0.90%
Power at peak                    32.9 mW          146.3 mW, lanes
                                                  included
Standard-cell area               4,091.8 um2      2,874.2 um2 (top)
Coverage, lines / branches       100% / 100%      99.2% / 97.2%
Mutants caught, all / control    30 of 30 /       29 of 30 /
                                 19 of 20         17 of 20
Record check                     19 of 19         20 of 20
================================ ================ ================

Own checks in the same run:

All fifteen passed: the hand-off with its view comparison (no port path
of either level more than 1.0 ps better through a view), ``xcheck``,
``latency`` (6 cycles), ``vt-share`` (0% SLVT of 123,946), ``scan-shift``,
``bist-netlist``, ``flat-timing`` (registers +104.8 / +31.4 ps at SS and
+8.9 ps at FF, ports +60.9 / +40.9 and +12.1 ps), ``power`` (idle 1.50%),
``ir`` (worst sum 1.83% at 1.25 x peak), ``port-registers`` (15.8 um),
``clock-slew`` (59.99 ps at SS at most), ``outline`` (none outside),
``scan-shift-sdf`` and ``bist-sdf`` (every SDF entry applied, no timing
violation, the bench's ``bist`` run at FF included) and ``mutant-proofs``
(four equivalent). The whole run took 67 minutes.

A clean-checkout CI run of the same commit ran beside it and passed all
eleven steps in 614 s::

  ci-function-engine   pass    555 s        8    1 s
  ci-flow-lane         pass     20 s        4    3 s
  ci-flow-engine       pass     53 s        4   23 s
  ci-early-engine      pass    135 s        4   76 s
  ci-early-lane        pass    197 s        4  211 s
  ci-equiv             pass     27 s        2  408 s
  ci-floorplan         pass      6 s        1  410 s
  ci-port-registers    pass      6 s        1  411 s
  ci-outline           pass     14 s        1  417 s
  ci-xcheck            pass      3 s        1  418 s
  ci-function-lane     pass    179 s        4  435 s
  11 passed, 0 failed, 614 s in all

The CI run on commit 05e0311, also beside a whole make signoff, passed in
626 s.
