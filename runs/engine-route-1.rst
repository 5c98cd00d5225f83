Engine clock tree and route, first runs
=======================================

What was run
------------

``make engine-place`` again on the lane's views written from its routed
database, then ``make engine-cts engine-grt engine-route engine-final
engine-bumps engine-bump-sweep`` with the stages of
``flow/engine_route.mk``. The engine is
timed at the slow, fast and typical corners, each with the lane's own
Liberty view, in the functional mode.

Clock tree
----------

The tree builder balances a lane by its own figure for the lane's
insertion delay. Left to it, the lanes' registers came out 45 to 68 ps
behind the top's mean at the slow corner, because that figure is about
55 ps under the mean of the lane's registers (252.1 ps slow, 144.1 ps fast
in the lane's clock report). The reorder buffer's gate, with only 36
registers behind it, got the latest tap of the whole tree, which left the
banks no tap at all.

The stage now builds three parts. The register tree is built with the lane
and bank gates off it. The lane gates stand beside the lanes' clock pins
and are fed from the port through repeaters and a small tree of their own,
and the reorder buffer's gate takes the clock from the port the same way,
with the bank gates on a tree behind it. Delay buffers ahead of the
register tree's root then hold the top's registers back until the banks
are at least 50 ps ahead at the fast corner and the lanes' registers are
within 12 ps of the top's mean at the slow corner. Ten were needed, and
eight more take the reorder buffer's 36 registers back to the mean. Every
clock gate is an ICGx5.

Three approaches were dropped on the way. Moving lane gates and the reorder
buffer's gate up the built trunk loaded its nets with long wires, which
took the top's mean from 466 to 518 ps and its skew to 57 ps. A repair of
all long clock wires after the tree raised the mean to 624 ps with 127 ps
of skew. A lane branch started from the register tree's trunk, to share
more of the clock path with the top's registers, left the lanes' registers
250 to 390 ps behind the top's mean from every trunk net that was tried.

Final database (``build/engine/6_final.clock.txt``, extracted wires)::

  slow     registers 3696, insertion mean 511.3 ps, skew 18.0 ps
  slow     lane u_lane1/clk  pin 257.1 ps, lane registers -2.0 ps from the top's mean
  fast     registers 3696, insertion mean 304.5 ps, skew 19.3 ps
  typical  registers 3696, insertion mean 380.0 ps, skew 18.7 ps
  typical  clock pins 4354, worst slew 116.3 ps at clk_port_rp_clk_1/A, 2 over 60 ps

The least bank tap is 141.8 ps at the slow corner, 107.9 ps at the typical
one and 87.1 ps at the fast one (R12 asks for 45 ps at the fast corner).
The lanes' registers lie 2.0 to 2.6 ps ahead of the top's mean at the slow
corner.

The repeaters' nets first carried the same names as their cells
(engine-route-3), and sign-off's extraction found no parasitics on those
19 nets. The nets now have names of their own.

Global route
------------

The first global route overflowed by 12,519 edges, 9,200 of them on M6, and
setup fell to -181.5 ps on ``out_ready`` into the output queue, whose wires
were detoured up to 4.5 times their length around the crowded spine. M6 is
the only horizontal layer over the banks, and the stage held back a quarter
of it. With 5% held back on M6 the overflow fell to 149 edges and setup to
-49.6 ps. A last setup repair after the second route, ICGx5 for the
remaining branch gates and 15% held back on the other layers gave the run
that was routed: about 170 edges over, all horizontal, in the rows above and
below bank 2 (x 240 to 270 um), where the port groups of lanes 1 and 3 end
right at the bank::

  [INFO GRT-9011] Tightest area (254.2, 181.3) (256.5, 183.5) um: 123% of
  what detailed routing can fill; 2.7% of the die is above 100%.

Detailed routing was started with those edges left, because the hot
spot comes from the floorplan rather than from a routing setting, and the
router cleared them.

Results
-------

============================== ============== ============== ==============
Figure                         engine-route-1 engine-route-2 engine-route-4
============================== ============== ============== ==============
Stage reached                  global route   global route   final, GDS
M6 held back                   25%            5%             0%
Global route overflow, edges   12,519         149            171
Setup slack, slow              -181.5 ps      -49.6 ps       +12.8 ps
Total negative slack, slow     -72,981 ps     -308 ps        0
Hold slack, fast               +4.3 ps        +9.2 ps        +12.6 ps
Router markers                                               0
Cells (no taps, fill, macros)                 32,444         34,560
Design area                    111,926 um2    112,154 um2    112,299 um2
============================== ============== ============== ==============

The figures of engine-route-4 are those of the final database on extracted
wires. It differs from engine-route-3 (+10.3 ps, 36,534 cells) by the
repeater net names and a 10% slew margin in the repair at global route.
The antenna check found nothing, since the kit states no antenna rules. The GDS holds the four lanes from the lane's own GDS, with the banks
as black boxes.

Bump map
--------

``scripts/bump_map.py`` wrote 49 bumps (25 VDD, 24 VSS) with the VDD bump
at 25 um from the south-west corner, and 39 VDD and 34 VSS source points on
the M9 straps under their 16 um squares. ``make engine-bump-sweep`` wrote
the same for the 16 offsets of 0, 25, 50 and 75 um in x and y, with 49 to
64 bumps each, and every square covers straps of its own net. With every
second VSS strap on M9 taken out of the DEF, the script stopped on 10 bumps
that cover no strap of their net.

Sign-off
--------

``signoff run signoff/ntt_engine.toml --only placement,macros,grid,routing,
antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on engine-route-3 ended in ``SIGNOFF FAIL``. Placement, grid, routing and
antenna passed their own items and failed only on pending rows that cover
no failure any more. Macros and every timing check stayed open, because the
configuration names the lane's views ``build/lane/ntt_lane_slow.lib`` and
so on, where the lane flow writes ``ntt_lane.slow.lib``.

The same checks on a copy of the configuration with those three names
corrected, on engine-route-4, passed all 12 items, with antenna not
applicable::

  figures: setup_slack_ns=0.007356 hold_slack_ns=0.012449 timed_endpoints=32307
  clock_skew_ns=0.0614 port_skew_ns=0.0102 clock_latency_ns=0.5163 clock_slew_ps=28.84
  router_violations=0 wire_length_um=628356 placed_cells=34560

On engine-route-3 that copy had failed parasitics (the 19 repeater nets),
slack (-35.9 ps from a lockup latch into ``u_lane3/scan_in[0]``) and
electrical (19 scan enable pins up to 323.5 ps against 320 ps at the slow
corner).

Sign-off's clock slew (28.8 ps) is taken at the registers' and macros'
clock pins. The flow's own clock report reads every pin of the tree and
finds the first repeaters of ``rp_clk`` and ``tck`` at 116 ps.

Open
----

- The cells are 34,560 against the limit of 32,000. Hold repair added 3,947
  buffers after the tree and 6,583 at global route, almost all into
  ``u_xbar.rob_wdata`` and ``u_xbar.xi_data`` from the lanes' outputs. The
  lane branch and the register tree part at the port, so the 5% derates
  act on about 500 ps of clock path that the two do not share, which costs
  about 50 ps of hold on every lane output. Sharing more of it needs a
  register tree that reaches the spine's middle sooner, since the trunk
  taps that were tried left the lanes 250 to 390 ps late.
- ``rp_clk`` and ``tck`` reach their trees through 140 um of wire down the
  channel between lanes 0 and 1, which has no rows for a repeater. Their
  first repeaters see 116 ps of edge at the typical corner against 60 ps.
- The top's insertion delay is about 510 ps at the slow corner, most of it
  the repeaters from the port to the lanes and the delay buffers that match
  the register tree to them.
- A trial outside the repository put the output interface at the spine's
  east end with a fence. A fence set in the floorplan is lost, because the
  scan swap creates the flops anew. Set after the swap, a fence on all of
  the interface's flops made 2,459 nets cross into the east end, against
  1,416 tracks, and one on the output queue alone 1,843, since the logic
  around the flops stays outside. Neither was taken further.
- The IR analyses at the 16 bump offsets were not run, because the
  workload that gives the power does not run yet.
