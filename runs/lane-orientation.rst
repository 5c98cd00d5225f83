Lane macro orientation
======================

The plan's first floorplan text turned the west macro of each pair R180 and
the east one MX, so that the read data pins (the lower 37 um of the pin edge
in R0) would come out at the north end of the pin channel, next to the read
registers. The flow had placed them MY and R0, which face the same channel
but leave the read data at the south end. We ran the lane from the floorplan
with the pairs flipped to see which one the design wants.

================================== ============== ==============
Figure                             MY / R0        R180 / MX
================================== ============== ==============
Placed worst setup slack (SS)      +80.7 ps       +57.7 ps
Early macro tap at SS, after CTS   109.5 ps       52.2 ps, failed
Delay buffers ahead of the tree    3              4 (the limit)
================================== ============== ==============

The clock, address and enable pins sit in the upper 10 um of the pin edge in
R0. Flipped, they land at the south end, 84 um from the macro's clock gate
and from the address registers. The clock wire then eats most of the early
tap that macro hold and the read cycle rely on (review finding R12), and the
clock tree stage stopped with::

  clock tree: macro tap 52.2 ps at the slow corner with 3 delay buffers
  Error: cts.tcl, 150 clock tree: the macro tap is 52.2 ps after four delay buffers

With MY and R0 the read data crosses the channel's length instead, and the
read paths keep +199 ps at placement (run lane-place-3). We keep MY and R0,
the specification's floorplan section now says so, and the floorplan check
holds the clock and address pins at the north end.

The R180 run went no further than the clock tree, so its routed timing was
not seen.
