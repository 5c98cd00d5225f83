Whole sign-off of a later commit with the release record in place
==================================================================

Release 2.0's own commit, f8d8b59, holds the sign-off figures of the build
before it, so a whole ``make signoff`` of it fails the engine's record
check (run release-5b); run release-5 recorded release 2.0's figures in
the next commit. This run took ``make signoff THREADS=8`` in an empty
clone of 926cfd7, inside the work area so that the lock check had the lock
to compare. Its layout inputs are f8d8b59's, and the commits between add
own checks (``regs-crossing-proof``, ``repair-cones``) and documents. It
ran in 69 minutes (the log's ``real 68m43.230s``), beside netlist
simulations of four threads.

Every DEF, netlist, SPEF, Liberty view, abstract, bump file and the routed
databases of both levels came out byte for byte as in run release-5b's
build (124 files and the ``.odb`` files of the routed stages), and the four
GDS files record for record apart from their dates (6,531,602 and
14,840,739 records). The engine's GDS stamp differs, as before, since it
holds the digest of the lane's GDS with its dates.

Both sign-offs passed, with the lock and record checks::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna, faults

Of the 21 own checks and the hand-off, all passed but ``instance-goals``
(17,679 against 16,800), so ``make signoff`` ended failed on that check
alone::

  == instance-goals: FAIL, log in build/signoff/checks/instance-goals.log
  make signoff: failed: instance-goals

``signoff run --release`` then ran on the same build, one level after the
other, each into a folder of its own, and both passed::

  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna, faults

Not run here: ``make checks-bad``, and ``column-sdf``, which joined ``make
signoff`` in a later commit.
