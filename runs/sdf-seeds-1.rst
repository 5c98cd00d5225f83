Scan shift with routed delays at seeds 2 and 3
==============================================

``make scan-shift-sdf SDFSIM_SEED=N SDFSIM_RUNS=build/sdfsim/seedN`` for
seeds 2 and 3, at commit 4ebe721, on run release-5's build of release 2.0
(the final netlists, SPEF and SDF of commit f8d8b59), two runs side by
side at four threads each. ``make signoff`` runs the same at seed 1. The
seed sets the shift patterns and what the shift leaves in ``STALLS``
before the reset: 12 count bits at seed 1, 11 at seed 2 and 15 at seed 3.

Each run passed with every SDF applied in full and no timing-check
violation::

  scan-shift-sdf lane fast: exit 0 after 67 s        (seed 2)
  scan-shift-sdf lane slow: exit 0 after 67 s
  scan-shift-sdf engine fast: exit 0 after 509 s
  scan-shift-sdf engine slow: exit 0 after 533 s
  scan-shift-sdf lane fast: exit 0 after 88 s        (seed 3)
  scan-shift-sdf lane slow: exit 0 after 96 s
  scan-shift-sdf engine fast: exit 0 after 594 s
  scan-shift-sdf engine slow: exit 0 after 607 s

The engine runs read ``STALLS`` as 32'h00000000 and ``ID`` as
32'h4e540101 after ``rst_n`` at both corners and both seeds, and every
chain came out at its length and polarity. Not run: the BIST with delays
at other seeds, the TT corner, and random start states.
