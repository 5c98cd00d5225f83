Netlist runs with routed delays at TT
=====================================

``make scan-shift-sdf bist-sdf-typical SDFSIM_CORNERS=typical
SDFSIM_TYPICAL_EDGE=max`` and the same with ``min``, at commit bfb7cc0's
make files, on run release-5b's build of release 2.0 (byte for byte run
release-5's), the two side by side. The SDF of each level was written at
TT from the kit's TT Liberty and the lane's typical view, once for both
runs; the first run applied its late delays (max), the second its early
ones (min). ``make signoff`` runs SS (max) and FF (min) only.

Every SDF was applied in full (the engine's 17,822 cells and each lane's
25,075), no timing check was violated, the engine's scan shift read
``STALLS`` as 0 and ``ID`` as 32'h4e540101 after ``rst_n``, and the BIST
through the TAP read MBSTAT as 36'h1::

  scan-shift-sdf lane typical: exit 0 after 92 s      (max)
  bist-sdf typical: exit 0 after 70 s
  scan-shift-sdf engine typical: exit 0 after 475 s
  scan-shift-sdf lane typical: exit 0 after 91 s      (min)
  bist-sdf typical: exit 0 after 54 s
  scan-shift-sdf engine typical: exit 0 after 455 s

Not run: the bench's own ``bist`` run at TT, random start states, and
seeds other than 1 at TT.
