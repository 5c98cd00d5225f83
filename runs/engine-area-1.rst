Area recovery trials for release 2.0
====================================

Release 1.2's top routes at 19,346 instances and each lane at 26,213. These
trials looked for the repair cells that no limit needs, one change at a
time, on the folded RTL. Each ran the flow of its own working tree (a copy
of the main line with the change) from synthesis or from the first stage
that the change touched, at 4 to 8 threads, and was judged on the stage
reports and on ``scripts/instance_classes.py``. Figures are instances
without taps, end caps, fill and spare cells. Trials at 4 threads are not
byte for byte those at 8, but no decision rests on a difference that
small.

Causes
------

Timing-driven global placement kept the buffers that it inserted while the
cells were still heaped (its first repair ran at an overflow of about
0.4): 3,697 in release 1.1's top and 2,011 in a lane, named as setup
repair. On the spread placement the next stage buffered the same nets
again. Its log said where the area went::

  [INFO GPL-1013] Total timing-driven delta area: 272.22 (+13.65%)
  [INFO GPL-9047] The area went into buffers and sizes for the clock and for
  limits of slew, load and fanout, which later steps then add less of.

The placement stage's setup repair aims past 0 ps on ideal clocks. In trial
D it sized the top to a worst slack of +1.8 ps with one endpoint 12 ps
short, then inserted 805 buffers and ended at +84.5 ps::

        1s |   0 |  4046 |   0 | ... |    1.772 |  -12.3 |   1 | u_seq.wait_q[3]
        2b |  37 |  5636 | 805 | ... |   51.632 |    0.0 |   0 | u_out_if.queue_q[1][150]

The lane's exchange outputs are driven by INVx1 and BUFx2 cells sized for
the 10 fF of the lane's constraints. In the top they run up to about 130 um
to the crossbar, and the top buffered 455 of the 1,024 nets for slew.
The lane's hold repair padded every end that met its margin narrowly.

Trials
------

===== =============================================== ========= ========= ====== =================================
Trial Change (on the trial before unless noted)       Lane      Top       Stage  Result
===== =============================================== ========= ========= ====== =================================
base  folded RTL, release 1.2's flow                  --        17,370    placed setup 3,198, slew 151
A     global placement keeps none of its repairs      --        17,124    placed setup 939, slew 2,040 (2,345
                                                                                 inserted for 1,235 slew misses)
B     wires before routing at 0.020 per um            --        16,672    placed slew 1,623 (1,672 inserted)
                                                                18,228    grt    setup +17.1 ps at SS
C     margins from the floors, trees to 54 ps, lane   24,885    18,413    routed setup +49.3, hold +7.1 ps
      hold repair on misses only
D     column input gate one tree level up             --        18,242    routed 512 input hold cells, as in C
E     lane exchange outputs loaded with 25 fF         overflow  --        lane   global route 1 edge over; dropped
G     D without the placement stage's setup repair    --        19,049    grt    worse; dropped
H     D with spare cells                              24,914    18,327    routed one clock leaf at 88 ps, SS
I     H, clock nets routed first                      --        18,328    routed clock 46.7 ps at SS
J     I, lane exchange drivers sized up               24,891    17,664    routed setup +47.2 ps
K     J, placement setup repair to 0 ps only          24,835    17,365    routed setup +56.3, hold +7.3 ps
L     K without trial D's gate move                   24,835    overflow  grt    M4 19 edges one track over
M     L, hard blockages in the pair rows              --        overflow  grt    19 edges
O     M, 100 routing passes                           --        overflow  grt    19 edges
P     L without the top's spares                      --        overflow  grt    11 edges
Q     L, M2 and M4 keep 3% at global route            24,835    17,679    routed setup +49.8, hold +7.1 ps,
                                                                                 clock 48.0 ps at SS
===== =============================================== ========= ========= ====== =================================

Trial C's margins repair the tree and global-route stages to the routed
stage's margin (lane 20 ps setup and 9 ps hold, top 25 and 7 ps), which the
plan derives. Trial D's gate move saved no input hold cell: every column
input bit still took two delay cells, because the gate's registers stay
about 23 ps behind the port's reference at FF while a bit needs about 42 ps
of delay, and one HB4 gives 35. Its wire read 62 ps at SS on the tree
stage's estimates, so it was dropped, and the region adjustment tried with
it (no reserve in the pair rows) made the first route 288 edges over.

Removing the move changed the top's placement enough that its first global
route left M4 one track over in the rows below the pairs nearest the
crossbar (trial L, ``(248.5, 142.5) um: 124% of what detailed routing can
fill``). The congested edges carry the banks' read data leaving their
channels (``u_rob.g_bank[0].u_sram.u_macro/rd_out[25]`` and its
neighbours). Hard blockages, more passes and a top without spares left the
same overflow, so trial Q gives M2 and M4 3% reserve instead of 5%.
Detailed routing then ended with no marker.

Result
------

Trial Q is the flow of release 2.0. Against release 1.2:

============================= =========== =========== =========== ===========
Class                         Lane 1.2    Lane Q      Top 1.2     Top Q
============================= =========== =========== =========== ===========
setup repair                  2,108       428         3,864       1,175
slew and wire repair          2           652         314         1,295
hold repair                   1,051       561         874         714
clock tree                    139         111         268         269
all, spares aside             26,213      24,835      19,346      17,679
============================= =========== =========== =========== ===========

The top stays above its goal of 16,800 by 879 instances. Three attempts
well apart took it from 19,346 to 17,365 at best (placement's own buffers
and estimates; the clock tree and margins; the lane's output drive and the
placement repair's aim), and what is left is about 14,400 instances of the
top's own logic, registers, port buffers and latches, and repair that
answers a limit in its log: slew on the spine's long nets, setup mostly on
``out_ready``'s fan-out and the bank gates' enables behind the early bank
tap, and two delay cells on each of the 256 column input bits. The 2:1
read multiplexer at each bank pair, which would halve the read wires in
the congested rows, is an RTL change that was not made.

Not run here: the sign-off of any trial (the release build signs off trial
Q's flow), and trials at a fixed 8 threads for every row.
