Area recovery, sixth attempt at the top's instance goal
=======================================================

Release 2.1's top routes at 17,283 instances against its goal of 16,800
(run release-6). This run read the setup and slew repair tables of each
stage of the top, found where repair spends cells that no limit asks for,
and tried the options that keep those cells out. Each trial copied
release-6b's databases (commit b592104), changed the top's stage scripts
in a working tree of its own and ran the top again from placement, at 4
threads unless noted. The lane was not changed. Figures are instances
without taps, end caps, fill and spare cells, counted by
``scripts/instance_classes.py``.

What the repair tables show
---------------------------

The setup repair of each stage first sizes, then buffers. Whenever sizing
leaves even one endpoint under the repair's aim (the margin plus up to
1.5% of the period for the wires to come), the buffering step buffers
hundreds of nets across the top, and the worst endpoint often stays
where it was::

  release 2.1, placement: sizing to -16.2 ps, 5 endpoints short; then 586 buffers, +47.8 ps
  trial A, global route:  sizing to +32.5 ps, 1 endpoint under the aim; then 313 buffers, +32.5 ps
  trial F, clock tree:    sizing to -17.1 ps, 7 endpoints short; then 431 buffers, +49.9 ps

Whether the global-route stage buffers at all therefore turns on where
sizing leaves one endpoint, which is the 200 to 250 buffers by which run
engine-area-2 saw that stage change with small changes of the tree. The
tool's ``-skip_buffering`` holds buffering back only while sizing can
close the misses: with it, placement still inserted 492 buffers (trial F)
and global route 298 (trial E). Its repair in few-cell steps (the hook
``repair_setup_few_cells``) times each change and keeps it only where it
gains more than its cells cost.

Slew repair at placement, with no margin, also buffers the nets that meet
their limits within the tool's own allowance for routing (557 nets in
release 2.1's placement), as run engine-area-2 found; a
margin of 15% repairs them as misses, mostly by sizing. Global route kept
25% on every net, where only the scan enable and test mode trees need it.

Trials
------

===== ================================================== ======= ======= ======= ======= ==========================
Trial Change (on release 2.1's flow unless noted)        Placed  Tree    GRT     Routed  Result
===== ================================================== ======= ======= ======= ======= ==========================
2.1   release 2.1 (run release-6, 8 threads)             16,140  17,118  17,279  17,283
A     placement's slew repair at 15%                     16,031  17,044  17,601  --      GRT's setup repairs put
                                                                                         in 455 buffers
B     placement's setup repair with ``-skip_buffering``  15,922  17,068  17,783  --      tree and GRT buffered more
C     scan flops sized by repair at the top              16,185  17,209  21,753  --      GRT moved the tree: hold
                                                                                         -91.5 ps at ``rob_wdata``,
                                                                                         3,988 hold cells; dropped
D     A, GRT's setup repair with ``-skip_buffering``     16,031  17,044  17,239  --
E     D and C, and ``-skip_last_gasp``                   16,007  16,945  17,497  --      GRT buffered 298 all the same
F     D and B                                            15,786  16,971  17,114  --
G     F, the tree's setup repair in few-cell steps       15,786  16,693  17,453  --      GRT buffered again
H     G, GRT's setup repair in few-cell steps            15,786  16,693  16,862  16,884  flow +37.7 ps SS, +7.1 FF
I     H, placement's setup repair in few-cell steps      15,335  16,418  17,160  --      GRT left -181.3 ps; dropped
K     H, GRT's slew repair at 15%, the scan enable and   15,786  16,693  16,760  16,778  flow +32.7 ps SS, +7.1 FF
      test mode trees at 25% (8 threads)
===== ================================================== ======= ======= ======= ======= ==========================

Two probes on the tree stages' databases measured single changes of the
global-route stage. On trial A's tree, ``-skip_buffering`` took the stage
to 17,213 (388 fewer) and a setup margin of 20 ps to 17,482; on release
2.1's tree, where sizing had met the aim, ``-skip_buffering`` saved 27.
On trial H's tree, slew repair at 15% on every net but the two trees
saved 128 cells and at 20% 85. A third probe gave release 2.1's global
route ``-recover_power 100``: it took 314 buffers out and put 711 in.

In trial H the tree stage's few-cell repair kept none of its steps, since
each cost more than it gained at that stage's price, and left the top's
worst path (``u_in_if.valid_q`` to lane 1's clock gate enable) 102.6 ps
short at SS. Global route's repair then closed it by sizing 87 to 89
cells, to +27.2 ps (H) and +21.6 ps (K) on the global routes, short of
the 25 ps margin where further steps cost more than they gained. The
routed stage's own repair found nothing to repair for setup.

Trial K
-------

Trial K became the flow of release 2.2 (commits 43f616e and f89b8b6).
Run at 8 threads from release 2.1's synthesis, its lane came out byte for
byte as release 2.1's, and the top counts::

  Class                                      3_2_place 4_1_cts 5_1_grt 5_2_route 6_final
  clock tree                                         0     270     270       270     270
  setup repair                                     571     571     571       571     571
  slew/capacitance/fanout/wire repair            1,010   1,024   1,080     1,080   1,080
  hold repair                                        0     614     625       643     643
  instances without taps, end caps, fill ...    15,786  16,693  16,760    16,778  16,778

against release 2.1's 839 setup, 1,389 slew and 667 hold cells. A
sign-off of its top with ``--only slack,electrical,clocks`` passed::

  PASS  electrical   19 of 19 items passed, 203 s
  PASS  slack        72 of 72 items passed, 203 s
  PASS  clocks       33 of 33 items passed, 352 s
  figures: period_ns=0.9375 setup_slack_ns=0.044974 hold_slack_ns=0.005716

with the worst slew at 271.4 ps against 320 ps at SS and the port
registers within 12.1 ps of their mean at SS (bound 46.9 ps). The
first release run of this flow (run release-7) rebuilt trial K byte for
byte from an empty clone and signed it off, and found two own checks to
mend: flat timing's port hold and the engine views' margins.

Not run here: the sign-off of trials A to I, the detailed routing of any
trial but H and K, and every trial at 8 threads but K.
