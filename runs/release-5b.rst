Second clean clone of release 2.0's commit
==========================================

``make signoff THREADS=8`` in an empty clone of commit f8d8b59, release
2.0's commit, on an idle machine but for side runs of four threads, in 72
minutes (the log's ``real 71m41.844s``). Run release-5 had taken the same
command with ``SIGNOFF_ARGS=--record`` in a first clone of that commit,
and its second clone was of 0de31a9 and ran ``make all``.

Reproduction
------------

Against run release-5's build, every DEF, netlist, SPEF, Liberty view
(beside the databases and in the hand-off), abstract, bump file and
database of both levels came out byte for byte the same: 122 files
compared by content, and each ``.odb`` of the routed stages. The GDS files
of both levels and their hand-off copies matched record for record apart
from the writer's library and structure dates (6,531,602 records in the
lane, 14,840,739 in the engine). Three stamps differ, and none of their
stages' outputs: the engine's GDS stamp holds the digest of the lane's
GDS, dates included, and the two detailed-route stamps of release-5's
folder hold a thread count of 2 from a later make call in that folder,
whose rebuilt databases equal this clone's.

Sign-off
--------

The lane::

  PASS  slack        54 of 54 items passed, 186 s
  PASS  lvs          7 of 7 items passed, 265 s
  PASS  drc          3 of 3 items passed, 1192 s
  PASS  ir           2 of 2 items passed, 1364 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ntt_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The engine::

  PASS  slack        72 of 72 items passed, 600 s
  PASS  clocks       33 of 33 items passed, 835 s
  PASS  ir           2 of 2 items passed, 1666 s
  PASS  mutants      2 of 2 items passed, 2120 s
  PASS  drc          3 of 3 items passed, 2544 s
  PASS  goals        4 of 4 items passed, 0 s
  FAIL  record       18 of 20 items passed, 0 s
          fail cell_area_um2: 2813.9, recorded as 2874.2 (within 57.5)
          fail excepted_endpoints: 5556, recorded as 5282 (within 0.02)
  SIGNOFF FAIL ntt_engine (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, faults

The engine's record check read the figures committed with f8d8b59, which
are from before release 2.0 (the engine's cell area of 2,874.2 um2 and
5,282 excepted endpoints); run release-5 recorded release 2.0's in the next commit
(5aab01e), and this clone's figures equal those (``cell_area_um2``
2813.87, ``excepted_endpoints`` 5556, setup slack 0.052183 ns, hold slack
0.006592 ns). The lock check had nothing to compare in a clone outside the
work tree. Every own check passed but ``instance-goals`` (17,679 against
16,800), as in run release-5, so ``make signoff`` ended failed on the
engine's record and that goal.

Not run here: the release bars on this build, and this clone's ``make
checks-bad``.
