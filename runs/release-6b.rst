Second clean clone of release 2.1
=================================

A whole ``make signoff THREADS=8``, without recording, from an empty clone
of commit b592104, which holds release 2.1's layout inputs, its sign-off
configuration, the figures that run release-6 recorded and the documents.
It took 55 minutes. Both levels rebuilt byte for byte against run
release-6's build: the DEF, netlist and SPEF of both levels and every
hand-off view compared equal with ``cmp``, and the two GDS files record for
record apart from the writer's dates (6,531,602 records in the lane,
14,799,748 in the engine). Both sign-offs passed with their lock and record
checks::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna, faults

Every own check and the hand-off passed but ``instance-goals`` (17,283
against 16,800, listed in ``signoff/pending``), so the run ended with::

  make signoff: failed: instance-goals

``tap-reset``, ``handoff`` and ``instance-classes`` passed among them, and
the netlist runs with delays (``scan-shift-sdf``, ``bist-sdf``,
``column-sdf``) passed at SS and FF with the TAP's new reset.

CI (``.ci/run`` with an empty HOME) on a clean checkout of the same commit
passed its 14 steps, ``ci-tap-reset`` among them, in 9.0 minutes.

``signoff run --release`` then ran on this build, one level after the
other, with the recorded figures in place::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna, faults

``make checks-bad`` then ran on the same build in 52 minutes, and all 31
of its targets, ``tap-reset-bad`` and the new cones copy of
``instance-classes-bad`` among them, refused their broken inputs::

  tap-reset-bad: the TAP that misses the first rising edge was refused, as it must be
  instance-classes-bad: the cones copy was refused, as it must be
  sdfsim-start-bad: the checks after the first edge were refused, as they must be

Not run on this build: the netlist runs with delays at seeds 2 and 3, at
TT and from random starts.
