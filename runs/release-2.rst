Release runs of both levels, release 1.1
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in an empty clone of
commit 3efd860. It rebuilt both levels from synthesis to GDS in 6 minutes
(the lane byte for byte as run lane-route-6, the engine as run
engine-route-8), ran the hand-off and every own check beside the two
whole sign-offs, and ran each sign-off under the release bars, which add
the record check against ``runs/signoff.csv`` as the make signoff of
commit 05e0311 recorded it::

@LOG@

================================ ================ ================
Figure                           ntt_lane         ntt_engine
================================ ================ ================
@TABLE@
================================ ================ ================

Own checks in the same run:

@CHECKS@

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
