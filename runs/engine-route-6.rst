Engine with one clock trunk, port registers at the pins and channel repeater rows
=================================================================================

What was run
----------------

``make engine-final`` at 8 threads, in a build folder of its own, after
the changes of the engine plan's sections Clock tree and Column port
registers, on the lane of run lane-route-5. The runs that decided the
final scripts, in order:

1. The first clock tree stopped: the least bank tap was -71.9 ps at FF.
   The placer had put the west banks' clock gates in the middle of the
   spine by their enables, up to 170 um from the macros, and the banks'
   arrivals spread from 324 to 539 ps at SS. The bank gates now move
   beside their macros' clock pins (arrivals 357 to 367 ps).
2. It stopped again at -140.1 ps: the loop that delays the reorder
   buffer's own registers took the new bank delay buffer for one of its
   loads. The register delay now comes before the bank delay.
3. Global route with every HB delay cell allowed in hold repair: 3,953
   hold cells, mostly HB1xp67 and HB2xp67. With HB3xp67 and HB4xp67 only:
   3,161. The log showed that 1,773 of them came from the router's
   padding of endpoints that already met the 10 ps margin
   (``RSZ-9495``)::

     [INFO RSZ-9495] 1048 endpoints meet hold too narrowly for coupling
     and variation. They are padded ...
     [INFO RSZ-0032] Inserted 1773 hold buffers.

   The lane-to-``xbar`` path ``u_lane0/xo_data[5]`` to
   ``u_xbar.rob_wdata[5]`` had three hold cells and +124 ps of hold slack
   at FF. With the padding turned off: 1,197 hold cells at global route.
4. The design review of the change (findings T1 to T7) then found the
   port registers moved up to 24.6 um by repair and the tree, a chain run
   ending on a synchronizer's first stage (sign-off's crossings check
   failed on it in run engine-signoff-6), and the ``rp_clk`` and ``tck``
   roots legalized into the north band. The registers now stay fixed,
   each clock's run of a chain ends on a flop that is no synchronizer's
   first stage, and the roots move to the channel's mouth. Two leaf
   buffers behind the first register delay buffer then saw 62 ps at TT,
   so that buffer is a BUFx12f, and the final stage fails on any clock
   pin over 60 ps at TT.

Results
-------

================================= ================ ====================
Figure                            engine-route-5   This run
================================= ================ ====================
Setup slack, SS (flow)            +11.6 ps         +43.8 ps
Hold slack, FF (flow)             +12.8 ps         +8.1 ps
Clock path common to lanes,       the pin only     128.6 ps SS,
banks and top registers                            82.6 ps FF
Insertion mean, SS / FF / TT      510.0 / 303.9 /  502.7 / 303.3 /
                                  379.0 ps         375.8 ps
Register skew, SS / FF            21.8 / 23.2 ps   26.9 / 17.6 ps
Least bank tap, FF                86.9 ps          50.0 ps
Hold cells in the top             8,975            1,024
Instances of the top              30,638           22,462
Worst clock pin slew, TT          132.1 ps         50.5 ps
Worst clock pin slew, SS / FF     not kept         65.3 / 44.5 ps
Worst port register from its pin  not kept         15.8 um (``done_q``)
Global route overflow             0 edges          191 edges, M2 and M4
Router markers                    0                0
================================= ================ ====================

The hold cells now lie on the lanes' ``xo`` outputs into ``xbar`` and on
the column input, as the plan says. The last global route leaves 200
tracks of overflow on 191 edges of M2 and M4, 3.1% of the die above what
detailed routing can fill, tightest at (261, 139) um, where the port
groups of lanes 1 and 3 meet bank 2's pin channel; detailed routing ends
with no markers. 15 clock pins are over 60 ps at SS,
the most 65.3 ps, where the project's limit is set at TT. The build was
repeated from a clean checkout in run engine-signoff-7, which gave the
same layout.
