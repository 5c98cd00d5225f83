Second clean clone of release 2.2
=================================

``make signoff THREADS=8`` without ``--record`` ran in an empty clone of
commit dd98d78, which holds release 2.2's layout inputs, its sign-off
configuration, the figures that run release-8 recorded and the documents.
It took 50 minutes and ended with::

  make signoff: both levels signed off, every own check passed

Both levels rebuilt byte for byte against run release-8's build: the DEF,
netlist and SPEF of both levels and every hand-off view (Liberty, LEF,
netlists, SPEF) are equal, and each GDS equals release-8's record for
record apart from the writer's dates::

  6531602 6531602 equal apart from dates
  14860156 14860156 equal apart from dates

Both sign-offs passed their lock check on the locked bench and their
record check against ``runs/signoff.csv``::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna, faults

CI (``.ci/run`` with an empty HOME) on a clean checkout of the same commit
passed its 14 steps in 1,102 s (18.4 minutes). It ran at low priority
beside this build's sign-off, so the time is not comparable with run
release-6b's 9.0 minutes on an idle machine::

  14 passed, 0 failed, 1102 s in all; logs in build/ci/log

``signoff run --release`` then ran on this build, one level after the
other, each with its own ``--out``::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna, faults

``make checks-bad`` ran beside it on the same build in 52 minutes and
ended with exit 0: every target refused its broken input::

  sdfsim-start-bad: the checks after the first edge were refused, as they must be

Not run on this build: the netlist runs with delays at seeds 2 and 3, at
TT and from random starts.
