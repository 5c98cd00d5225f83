Lane clock tree and first route
===============================

What was run
------------

``make lane-final lane-views`` from the placed lane of ``lane-place-3``:
the clock tree with setup and hold repair (``4_1_cts``), global route and
repair (``5_1_grt``), detailed route (``5_2_route``), fill and the final
database (``6_final``), the GDS and the three timing views. Every stage
from the tree on times the slow, fast and typical corners in one session.
Before that, the clock tree script was tried three times on the placed
database alone, which decided how the macros are clocked.

Macro clock tap
---------------

The macros' clock pins have to see the edge at least 45 ps before the
register leaves at the fast corner, which is about 90 ps at the slow one.
In the first try the six wrapper clock gates were taken off the clock net
while the tree was built and hung on one BUFx8 from the clock port
afterwards. The macros then came 120 to 150 ps *after* the registers at
the slow corner::

  slow     registers 4367, insertion mean 191.6 ps, earliest 172.5, latest 211.6
  slow     macro u_s0a.u_macro/clk      latest 342.6 ps, tap -151.0 ps ahead of the register mean
  typical  clock pins 4492, worst slew 186.3 ps at u_s0a.u_macro/clk, 8 over 60 ps

Most of that is the wrapper's ICGx1, which takes about 190 ps at the slow
corner into the macro's 25 fF clock pin, with a 435 ps edge. Hold into the
macros then failed by up to 83 ps (``u_s1b.u_macro/ce_in``) and repair put
in 2,416 hold buffers.

The script now sizes the six gates to ICGx5 (same function and pins) and
drives them from a BUFx12f at their middle. That branch still reached the
macros only 24 ps ahead of the register mean, so buffers go in ahead of the
register tree's root until the tap at the slow corner is 105 ps. Three
BUFx4 were needed. A try with the branch buffer moved a quarter of the way
towards the port made the branch 25 ps slower and was dropped.

============================ ================ ================
Figure (placement estimate)  First try        As built
============================ ================ ================
Register insertion, slow     191.6 ps         272.5 ps
Least macro tap, slow        -151.0 ps        106.9 ps
Least macro tap, fast        -55.0 ps         61.3 ps
Macro clock pin slew, typ.   up to 206 ps     under 45 ps
Hold buffers at the tree     2,416            1,033
============================ ================ ================

After the tree no macro pin misses hold. The 301 ends that did, by up to
58 ps, are the input registers (258 of them ``xi_q``), whose inputs have a
minimum delay of 0 at the registers' mean arrival.

Route
-----

Global routing on M2 to M6 with the platform's 25% reserve on every layer
ended with no edge over its real capacity::

  [INFO GRT-9010] 77 gcell edges exceed the adjusted capacity by 77 tracks; all have free tracks.
  M6   376887   154031   40.87%

Detailed routing ended with no marker after the fifth pass. The kit's
technology LEF has no antenna rules, and ``check_antennas`` found nothing.

========================== ========== ========== ========== ==========
Figure                     Tree       Global     Detailed   Final
========================== ========== ========== ========== ==========
Setup slack, slow          +81.9 ps   +50.5 ps   +82.6 ps   +82.6 ps
Hold slack, fast           +8.4 ps    +9.6 ps    +5.4 ps    +5.4 ps
Router markers                                   0          0
Design area                12,726 um2            12,627 um2
========================== ========== ========== ========== ==========

The detailed and final columns are on extracted wires.

Sign-off of the timing groups
-----------------------------

``signoff run signoff/ntt_lane.toml --only slack,clocks,electrical,sdc``
on this layout passed every item of slack, clocks and sdc except the
pending rows that no longer fail, with 93.5 ps of setup and 8.0 ps of hold.
Electrical failed one item::

  fail port_buffers: 7 ports meet logic with no buffer or pad between: bist_clear, bist_en, bist_re, bist_we, cmd_valid and 2 more

The next run buffers those inputs (``lane-route-2``).

Not checked
-----------

The whole sign-off, DRC and LVS of the GDS, IR drop and the views at the
engine were not run on this layout.
