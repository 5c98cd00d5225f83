Whole sign-off with the column bench
====================================

``make signoff THREADS=8`` ran once more in an empty clone, of ed94ba4,
inside the work area, after ``column-sdf`` had joined the own checks. The
layout inputs are still f8d8b59's. It ran in 67 minutes (the log's ``real
67m23.812s``), on an otherwise idle machine. The two corners of
``column-sdf`` ran side by side after ``bist-sdf`` and took 1,012 s (SS)
and 928 s (FF), so the run took no longer than run release-5c.

Both levels came out byte for byte as in runs release-5b and release-5c
(124 files, and the four GDS files record for record apart from their
dates). Both sign-offs passed with their lock and record checks::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna, faults

Of the 22 own checks and the hand-off, all passed but ``instance-goals``
(17,679 against 16,800)::

  == column-sdf: pass, log in build/signoff/checks/column-sdf.log
  make signoff: failed: instance-goals

``column-sdf`` gave the same lines as run column-sdf-1 at both corners.
Not run here: the release bars, which passed on the identical build of
run release-5c, and ``make checks-bad``.
