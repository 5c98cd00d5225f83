Engine layouts after the TAP reset change
=========================================

The TAP reset change (commit c58df37) touches only the top's RTL and
constraints, but it moves the top's global placement, so the engine was
laid out again from synthesis. The lane's inputs did not change and it
rebuilt as before. Three attempts led to the flow that the release run
(run release-6) took from an empty clone. None of them was signed off.

First route: overflow within the reserve
----------------------------------------

The first global route stopped the stage with 13 gcell edges over the
adjusted capacity, 12 on M4 and one on M2, all in the rows between the
reorder-buffer banks and the southern lanes (y = 136 to 139 um), where the
banks' read data leave their channels::

  [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (111.7, 136.8) (114.0, 139.1) um: 122% of what detailed routing can fill

Release 2.0 had met the same rows with a 3% reserve on M2 and M4. A gcell
edge there holds 11 M4 or 14 M2 tracks, so any reserve removes a whole
track from every edge, and the new placement wanted that track at 13 of
them. A region adjustment of 0 over the two 5 um bands between the bank
row and the lanes was tried first: it cut the capacity at the bands' edges
and left 128 edges over by 252 tracks (170 on M2, 82 on M4). With no
reserve on M2 and M4 anywhere (commit 6221779), the route ended with no
overflow, M2 at 12.4% and M4 at 25.4% of their tracks, and detailed
routing with no violation.

Second route: the lanes ahead of the top
----------------------------------------

That layout met timing as the flow reads it (+34.8 ps setup at SS, +7.2 ps
hold at FF), but the top routed at 18,302 instances, 623 more than release
2.0, with 1,332 hold cells against 714. ``make repair-cones`` put 639 of
them on the lanes' ``xo_data`` outputs into the crossbar's ``rob_wdata``
registers::

  u_lane0/xo_data   u_xbar.rob_wdata[]   0   0   208   208
  u_lane2/xo_data   u_xbar.rob_wdata[]   0   0   156   156
  u_lane1/xo_data   u_xbar.rob_wdata[]   0   0   150   150
  u_lane3/xo_data   u_xbar.rob_wdata[]   0   0   125   125

The tree report shows the cause. The register delay loop added buffers
until no lane was more than 12 ps behind the top's mean at SS. Six left
the latest lane at +12.8 ps, just outside, and the seventh took every lane
to about -11 ps::

  clock tree: 6 register delay buffers, latest lane +12.8 ps at the slow corner
  clock tree: 7 register delay buffers, latest lane -11.2 ps at the slow corner
  fast     lane u_lane0/clk  pin 169.9 ps, lane registers -2.5 ps from the top's mean

Release 2.0's tree had the lanes 7.6 ps behind at FF (run engine-area-3),
and the 1,024 paths from the lane outputs meet hold narrowly, so 10 ps less
hold on them cost about 620 cells.

Third route: lanes kept behind
------------------------------

The loop now stops at the last buffer that keeps every lane at or behind
the top's mean, predicted from the step of the buffer before (about 24 ps
at SS), and a lane left ahead would get a delay buffer at its gate
(commit 6249d72). From the second route's placement::

  clock tree: 6 register delay buffers, lanes +12.3 to +12.8 ps from the top's mean at the slow corner
  slow     lane u_lane0/clk  pin 260.6 ps, lane registers +11.0 ps from the top's mean
  fast     lane u_lane0/clk  pin 169.7 ps, lane registers +11.6 ps from the top's mean

==================================== ============ ============ ============
Top, routed, spares aside            Release 2.0  Second       Third
==================================== ============ ============ ============
clock tree                           269          258          255
setup repair                         1,175        1,184        839
slew and wire repair                 1,295        1,403        1,389
hold repair                          714          1,332        667
all                                  17,679       18,302       17,283
setup at SS, flow, ps                --           +34.8        +53.6
hold at FF, flow, ps                 --           +7.2         +7.2
global route overflow                none         none         none
routing violations                   0            0            0
==================================== ============ ============ ============

The lane-output group no longer appears among the top's largest repair
groups; the largest are still the 512 hold cells at the column inputs and
the slew and setup cells on the load beats and the exchange wires. The
top's instances stay 483 above the goal of 16,800. The flow's worst setup
at SS also rose, by 18.8 ps, and 345 fewer setup cells were placed; which
paths gained was not traced.
