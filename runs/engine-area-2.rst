Area recovery, fourth attempt at the top's instance goal
========================================================

Release 2.0's top routes at 17,679 instances against its goal of 16,800
(run release-5). The largest single class left after run engine-area-1 was
hold repair at the column inputs: two delay cells on each of the 256
``in_data`` bits, 512 of the top's 714 hold cells. This run looked for
their cause and for what else the top's repair spends beyond the limits.
Each trial copied release-5's build (lane and top databases of commit
f8d8b59) and ran the top's stages again from the first one that its change
touched, at 4 or 8 threads, in a working tree of its own. Figures are
instances without taps, end caps, fill and spare cells, counted by
``scripts/instance_classes.py``. Only R5b went on past global route, to
the final database: 17,001 instances, no marker after detailed routing,
+44.7 ps of setup at SS and +7.2 ps of hold at FF on the flow's own
extraction. None was signed off. No flow change of this run is in
the release: release 2.0 stays as run release-5 built it.

Cause of the input hold cells
-----------------------------

The column inputs' hold budget is 0 ns from the registers' mean clock
arrival. The timer credits no part of the clock path that a port shares
with its reference register, so the derates of 5% each way act on the whole
330 ps of insertion at FF. The column input registers sit behind
``u_in_gate``, whose own tree ends 40 ps behind the reference at FF with
the derates, and the tree stage of release-5's flow read the bits up to
57.2 ps short of hold before repair (64 ps short of the 7 ps margin),
which one HB4xp67 (about 35 ps at FF) cannot give::

  333.6   u_in_if.data_q[7]$_DFF_P_/CLK      capture, late, FF
  293.0   u_mbist.ack_q$_SDFFE_PP0P_/CLK     reference, early, FF

Trials
------

===== ============================================= ====== ====== ====== ========================================
Trial Change (on release-5's flow unless noted)     Tree   GRT    Routed Result
===== ============================================= ====== ====== ====== ========================================
R1    the column input gate takes its clock from a  16,646 16,837 --     hold 264 at GRT (709 in release-5); the
      tap on the register delays, three repeaters                        first route left one M4 edge one track
      over 127 um, at the latest tap that gives the                      over in the strip above bank 2
      inputs 7 ps of hold before repair
R2    R1, global route's slew repair at 0% margin,  16,646 16,915 --     0% pads 346 nets that meet the limit
      the scan enable and test mode trees at 25%                         narrowly: 233 buffers
      alone
R3    R2, and from the tree stage on, repair gives  16,720 17,072 --     more setup and hold repair
      slack beyond its target back for area
R4    R1, placement's slew repair at 15% margin     16,817 17,593 --     placed 16,002, then 399 and 276 hold
                                                                         cells at the tree and GRT
R5    R1, global route's slew repair at 15%, the    16,646 16,744 --     same one-edge overflow as R1
      scan trees at 25%
R5b   R5, M4 keeps 10% in the strips above and      16,646 16,977 17,001 no overflow; the last setup repair added
      below the banks                                                    234 buffers
R7    R5, M4 keeps 2%                               16,646 16,969 --     no overflow; 220 setup buffers after
                                                                         sizing had met 25 ps
R8    R7, setup repair at GRT with                  16,646 17,004 --     247 buffers all the same
      ``-skip_buffering``
R9    R7, setup margin 20 ps at GRT                 16,646 16,980 --     188 buffers in the last repair
R10   R7, the tap bounded by the port-skew limit    --     --     --     stopped at a tap that leaves the inputs
                                                                         42 ps short: no saving
===== ============================================= ====== ====== ====== ========================================

R6 tried placement's slew margin of 15% on the lane alone: the lane routed
at 24,851 against release-5's 24,835, so it was dropped.

What the trials showed
----------------------

- R1's tap takes the 512 input hold cells away, but only by clocking the
  column input registers far from the mean: the tree stage put the earliest
  of them 126.5 ps ahead of the register mean at SS (69.9 ps at FF), against
  6.0 ps in release-5. The sign-off's ``clocks`` check holds port
  registers within 5% of the period of the mean (46.9 ps), and the ports'
  budgets count from that mean. R10 kept the earliest column input
  register within 40 ps of the mean at SS and stopped at the second tap,
  31.2 ps ahead, where the inputs were still 41.7 ps short of hold at FF
  before repair, and each bit needs two delay cells again. The input hold cells are therefore what the budgets,
  the derates and the port-skew limit leave, not an excess of repair. The
  tap was not taken into the flow.
- The layout tool pads nets that meet a slew limit within its own
  allowance for routing with buffers when repair runs
  with a smaller margin than the allowance; from about 15% it repairs
  them as misses, mostly by sizing. On release-5's placement, repair added
  1,294 cells at 0%, 1,200 at 5%, 1,117 at 10%, 999 at 15%, 1,150 at 20%,
  1,319 at 25% and 1,672 at 30%; at global route on R1's tree, 239 at 0%,
  114 at 10%, 62 at 15%, 105 at 20% and 174 at 25% (release 2.0's margin
  there, set for the scan enable tree). A margin of 15% on every net and
  25% on the scan enable and test mode trees took 93 instances off R1's
  global route (R5). At placement the saving did not last: R4's tree and
  global route stages added more hold and setup repair than they saved.
- The top's first global route is the tightest of its stages, and it
  answers small changes unevenly. On R1's tree, with M4 keeping 3% the
  route left one edge one track over; at 2% and 4% it left none; with the
  strips above and below the banks at 0%, 5%, 10% and 20% of M4 it left
  94, 230, 0 and 2 edges over. The edge (258.8, 229.7) um lies in the
  strip between bank 2 and lane 1, which carries the read data of banks 3
  and 7 and the write data of banks 2 and 6 past the pair, 34 nets on 34
  tracks.
- Whether global route's setup repair buffers depends on where sizing
  leaves the worst end against the repair's own aim, which the layout tool
  puts under 1% of the period beyond the margin on global routes. In R1
  sizing reached +35.6 ps and the repair added no buffer. In R7 sizing
  reached +32.5 ps at ``u_in_if.count_q[9]``, whose path from ``in_valid``
  carries an HB3 hold cell that setup repair does not take out, and the
  repair then added 220 buffers across the top's other ends without
  moving the worst. ``-skip_buffering`` did not stop it (R8), and a margin
  of 20 ps moved the buffering to the last repair on the new routes (R9).

Result
------

The goal stays missed, with release-5's 17,679 as the best routed figure
of a signed-off layout. A fourth attempt found that the column inputs' 512
delay cells follow from the port budgets, the derates and the port-skew
limit, and that the global-route stage's repair varies by 200 to 250
buffers with route changes too small to judge in advance. A slew margin of
15% at global route, with 25% kept on the scan enable and test mode trees,
would save about 100 instances in a later respin.

Not run here: the sign-off or flat timing of any trial, detailed routing
of any trial but R5b, and the trials at a fixed 8 threads for every row.
