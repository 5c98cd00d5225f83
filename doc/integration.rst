Integration notes
=================

The engine is one hardened macro of 366.552 x 366.93 um with its four lanes
and the reorder buffer inside, and the chip places eight of them. Each
needs three clocks, three resets and the bump grid over its footprint, and
meets its neighbours on the west and east edges. The ports and registers
are specified in the interface specification. Figures below are read from
the final layout, runs engine-route-8 and lane-route-6, where no other
source is named.

Release 2.1's two levels are signed off from an empty clone (run
release-6). The engine has +72.1 ps of setup slack at SS and +7.4 ps of
hold slack at FF in every mode, and 1.01% VDD drop at peak from the
committed bump map (*estimate*).

Outline and pins
----------------

The outline runs from (0, 0) to (366.552, 366.93) um (``DIEAREA`` of
``build/engine/6_final.def``), and the origin of the DEF, the abstract and
the GDS is its south-west corner. Lanes 0 and 1 fill the north row and
lanes 2 and 3 the south row, each 177.288 x 136.35 um and flush with the
outline. The spine between the rows runs from y = 136.35 to 230.58 um, and
the channel between the west and east lanes from x = 177.288 to
189.264 um.

The memory fabric's router abuts the west edge, and the hash engine sits
across a channel from the east edge. The north pins take the chip's wiring
to the register port, the TAP and the scan ports, and the south edge has
no pins. Every signal pin is 0.084 um deep from its edge and 0.024 um
wide. The west and east pins are on M4, one every 0.288 um (every sixth
track) from south to north. The north pins are on every second M5 track,
one every 0.096 um from west to east, at the mouth of the channel between
lanes 0 and 1.

===== ===== ===== ====================== ==================================================
Edge  Layer Count Centres, um            Pins, in order
===== ===== ===== ====================== ==================================================
west  M4    4     y = 146.124 to 146.988 ``clk``, ``rst_n``, ``in_valid``, ``in_ready``
west  M4    256   y = 147.276 to 220.716 ``in_data[0]`` to ``in_data[255]``
east  M4    2     y = 146.412 and 146.7  ``out_valid``, ``out_ready``
east  M4    256   y = 146.988 to 220.428 ``out_data[0]`` to ``out_data[255]``
north M5    78    x = 177.756 to 185.148 ``rp_clk``, ``rp_rst_n``, ``rp_req``, ``rp_we``,
                                         ``rp_addr``, ``rp_wdata``, ``rp_ack``, ``rp_err``,
                                         ``rp_rdata``
north M5    5     x = 185.244 to 185.628 ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
north M5    2     x = 185.724 and 185.82 ``scan_en``, ``test_mode``
north M5    16    x = 185.916 to 187.356 ``scan_in[0]`` to ``scan_in[15]``
north M5    16    x = 187.452 to 188.892 ``scan_out[0]`` to ``scan_out[15]``
===== ===== ===== ====================== ==================================================

That makes 260 pins on the west edge, 258 on the east and 117 on the north,
635 in all, and the abstract has the same pins on the same layers.

The two channels between the west and east lanes are 11.976 um wide and
run the whole height. They belong to the engine and carry its own wiring,
grid and clock repeaters, and the chip routes nothing through them. The
chip's area budget for eight engines rests on these channels staying
12 um.

Clocks
------

``clk`` is the 1,066.7 MHz CK of the chip's LPDDR5X-8533 channels, which
also clocks the memory fabric and the hash engine. ``rp_clk`` (200 MHz) and
``tck`` (50 MHz) are asynchronous to ``clk`` and to each other, and may
have any phase. In scan shift the tester runs ``clk`` and ``rp_clk`` at
100 MHz.

The column port budgets are taken from ``clk`` at the mean arrival of the
top's registers: 420 ps of input delay on ``in_valid`` and ``in_data`` and
of output delay on ``in_ready``, and 470 ps on ``out_ready``, ``out_valid``
and ``out_data``, each with a minimum of 0. The hand-off SDC states them
against the clock pin of ``u_xbar.xi_data[806]$_DFF_P_``, the register
nearest that mean. The chip's tree meets the budgets when each neighbour's
registers see ``clk`` at the engine's pin plus the register mean of the
table below. Timing through the Liberty views needs no such target,
because every arc there is taken from the clock pin.

The table gives the insertion delay of ``clk`` to the 3,696 registers of
the top (``build/engine/6_final.clock.txt``) and, as min to max, the clock
pins' own insertion in the Liberty views for a rising edge with 20 ps of
input slew (``build/handoff/ntt_engine/ntt_engine.*.lib``).

.. table:: Insertion delay in ps

   ====== ============= ============== ============== ============== ==============
   Corner ``clk``       ``clk``        ``clk``        ``rp_clk``     ``tck``
          register mean registers,     view           view           view
                        derated
   ====== ============= ============== ============== ============== ==============
   SS     487.0         432.3 to 544.9 324.6 to 514.7 213.0 to 231.9 262.7 to 289.9
   FF     294.8         262.4 to 327.5 202.5 to 311.2 135.8 to 147.1 168.3 to 179.9
   TT     365.0         324.6 to 406.9 246.8 to 386.1 164.2 to 178.2 204.2 to 220.1
   ====== ============= ============== ============== ============== ==============

The views' minimum for ``clk`` lies well below the earliest register
(324.6 against 432.3 ps at SS), and the chip should balance against the
register mean rather than that minimum. The skew of the top's registers is
44.0 ps at SS, 25.6 ps at FF and 31.9 ps at TT.

Read through the views against these budgets, the column ports keep the
slack below (``build/handoff/ntt_engine/check/compare.func.*.txt``,
written by ``make handoff``). ``out_ready`` fans out to the output queue's 768 selects
and is the tightest input.

.. table:: Slack of the column ports through the Liberty views, in ps

   ============= ========= ========
   Port          Setup, SS Hold, FF
   ============= ========= ========
   ``in_data``   +203.9    +20.1
   ``in_valid``  +85.6     +21.7
   ``in_ready``  +165.1    +83.4
   ``out_ready`` +63.7     +12.7
   ``out_valid`` +163.6    +74.7
   ``out_data``  +264.3    +60.0
   ============= ========= ========

The register port has 2 ns of each ``rp_clk`` cycle outside the engine in
either direction. ``tms`` and ``tdi`` have 8 ns of ``tck``, and ``tdo``
leaves on the falling edge of ``tck`` with 8 ns outside. The scan ports are
timed on ``clk`` with 40% of its period outside on each side, 4 ns in
shift.

Resets
------

``rst_n``, ``rp_rst_n`` and ``trst_n`` are asserted asynchronously, may be
released in any order, and have the minimum lengths of the interface
specification, section Resets, counted in edges of clocks that must be
running. ``rst_n`` and ``rp_rst_n`` may be released at any time. ``trst_n``
is timed against the ``tck`` edge at the pin, and its release must keep the
recovery time that the same section gives. In the Liberty views
``trst_n`` has checks against the rising edge of ``tck`` (the TAP's
registers, to be timed with that recovery time) and also against ``clk``
and the falling edge of ``tck`` (its two synchronizers). The chip bounds
the last two as it bounds ``rst_n``, with a maximum delay from the release
and no hold check, as the engine's constraints do; timed against ``tck``
with the 18 ns input delay they would read about 17.7 ns short, which is
no fault. ``rst_n`` therefore needs ``clk``, ``rp_clk`` and ``tck``
to run while it is asserted, and the other two need ``clk`` as well as
their own clock. With ``test_mode`` high the reset synchronizers are
bypassed and the resets act straight from the pins.

Power grid and bumps
--------------------

The engine carries its own grid up to M9. M8 runs east to west and M9
north to south, both 1.6 um wide and every 5.4 um for each net, with VDD
and VSS interleaved 2.7 um apart, and they carry power only. No signal
wire of the DEF goes above M7, which also holds the engine's 0.544 um
straps down to the lanes. The abstract's supply pins are the M8 and M9
straps (67 of VDD and 68 of VSS on each layer), and every layer from M1 to
M9 is obstructed over the outline. The chip must route no signal over the
engine on M8 or M9, and needs no grid of its own inside the outline.

Every shape of the database, the abstract and the GDS lies inside the
outline. The M9 straps end at y = 0 and 366.93 um and M8 at the west and
east edges, so the chip's abutment and spacing checks see nothing of the
engine beyond it (``make outline`` checks the final DEF files and both
abstracts). Shapes do reach the edge, the M8 and M9 straps, the rails of
the rows and the lanes' own shapes alike, so the chip must keep at least
each layer's minimum spacing between the outline and another block's
shapes rather than abut them bare.

VDD and VSS bumps sit on the chip's 50 um checkerboard over the whole
footprint, and the engine takes any phase of it. At any phase the 16 um
square of a site inside the outline covers at least two M8 and two M9
straps of its net, and a site nearer the edge at least one of each. The IR
drop report analyses the VDD bump at 0, 25, 50 and 75 um from the
south-west corner in x and in y, 16 offsets that cover the whole 100 um
period of either net at 25 um steps. The committed bump map puts the VDD
bump at (75, 25) um, the top's worst offset for VDD in that report, which
gives 49 sites, 24 of VDD and 25 of VSS.

The static drop budget at peak is 1.8% for the engine from the bumps to
the lane pins and 0.6% inside a lane, which keeps the total within 3% at
1.25 times peak. The power report gives 139.2 mW at the workload's peak,
52.8 mW of it in the macros (run release-2). A BIST accesses all 32
macros in every cycle, 96 mW by the 3 mW rule, and the chip's own drop
analysis should take both cases.

Scan
----

Each of the 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` is a
segment of top flops followed by one lane chain. Chain 4l + c enters chain
c of lane l through a lockup latch and ends at ``scan_out`` right after
the lane. The top segments of chains 4, 5, 9, 10 and 11 change from
``clk`` to ``rp_clk`` on the way, with a second lockup latch there. The
chains are stitched again in every build, so release 2.0's differ from
release 1.2's in length and order, and patterns made for 1.2 do not apply.
The flops are counted from ``build/engine/scan_chains.txt`` and
``build/lane/scan_chains.txt`` of release 2.0's build, and the latches from
the engine's netlist.

===== =========== ========= ========== ===== ==============
Chain Lane, chain Top flops Lane flops Flops Lockup latches
===== =========== ========= ========== ===== ==============
0     0, 0        254       1,092      1,346 1
1     0, 1        254       1,092      1,346 1
2     0, 2        254       1,092      1,346 1
3     0, 3        254       1,091      1,345 1
4     1, 0        254       1,092      1,346 2
5     1, 1        254       1,092      1,346 2
6     1, 2        254       1,092      1,346 1
7     1, 3        254       1,091      1,345 1
8     2, 0        254       1,092      1,346 1
9     2, 1        254       1,092      1,346 2
10    2, 2        254       1,092      1,346 2
11    2, 3        254       1,091      1,345 2
12    3, 0        254       1,092      1,346 1
13    3, 1        254       1,092      1,346 1
14    3, 2        254       1,092      1,346 1
15    3, 3        239       1,091      1,330 1
===== =========== ========= ========== ===== ==============

A load takes 1,346 shift cycles, 13.5 us at 100 MHz. ASAP7's scan flop has
only QN, so a chain inverts at every flop, and chains 3, 7 and 11, whose
lengths are odd, invert from ``scan_in`` to ``scan_out``. The chains shift with
``scan_en`` and ``test_mode`` high, and capture with ``scan_en`` low at the
same clocks. ``test_mode`` also holds every clock gate open. The TAP, the
reset synchronizers and the macros are not on the chains. ``scan_en`` and
``test_mode`` are held low in functional use and in the BIST.

Memory BIST
-----------

The BIST runs March C- on all 32 macros at once, with ``clk`` at speed. It
is started and read through the TAP with the ``MBIST`` and ``MBSTAT``
instructions of the interface specification, section TAP. A test goes as
follows:

1. Over the register port, clear ``CTRL.enable`` and wait until
   ``STATUS.idle`` reads 1. A start that finds the engine busy is refused
   and sets ``ERROR.bist_refused`` and ``MBSTAT.refused``.
2. Load ``MBIST`` (4'b1000), shift a 1 into its one-bit data register and
   pass Update-DR.
3. Wait about 2,570 core cycles, 2.4 us or about 121 ``tck`` cycles.
   ``STATUS.bist_busy`` reads 1 meanwhile, and ``in_ready`` and
   ``out_valid`` stay low.
4. Load ``MBSTAT`` (4'b1001), pass Capture-DR and shift out its 36 bits,
   bit 0 first, until ``done`` is 1 and ``busy`` is 0. A pass reads 36'h1.
   Any other set bit is ``fail``, ``refused`` or the flag of a failing
   macro, bit 4 + 6l + k for macro k of lane l and bit 28 + b for
   reorder-buffer bank b.
5. The BIST has cleared ``CTRL.tw_valid`` and left zeros in every twiddle
   entry. Reload the twiddle tables and the round-10 register, then set
   ``CTRL.tw_valid`` and ``CTRL.enable``.

The testbench's ``bist`` run takes these steps (task ``run_bist``), and
``make bist-netlist`` repeats them on the final netlists of both levels
(Verification, section Targets that the sign-off command doesn't
measure).

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/ntt_engine`` and ``build/handoff/ntt_lane``, reads each
one back and fails on any view that cannot be read. The engine's files are
listed below. The lane's are named the same way with ``ntt_lane`` in place
of ``ntt_engine``, and each file is also a make target of its own.

============ ============================= ================================ =======================
View         Corner or mode                File                             Make target
============ ============================= ================================ =======================
database     final, with fill              ``ntt_engine.odb``               ``handoff``
GDS          with fill, the lanes merged   ``ntt_engine.gds``               ``handoff``
             into the engine's
LEF abstract                               ``ntt_engine.lef``               ``handoff``
Liberty      MODE at CORNER, nine views    ``ntt_engine.MODE.CORNER.lib``   ``handoff``
Liberty      func at SS, FF and TT, copies ``ntt_engine.slow.lib``,         ``handoff``
             under the names the engine's  ``.fast.lib``, ``.typical.lib``
             flow reads
netlist      routed, scan stitched         ``ntt_engine.v``                 ``handoff``
LVS netlist  routed, with VDD and VSS      ``ntt_engine.pg.v``              ``handoff``
SPEF         nominal, the kit's only       ``ntt_engine.spef``              ``handoff``
             extraction corner
SDC          func                          ``ntt_engine.func.sdc``          ``handoff``
SDC          shift                         ``ntt_engine.shift.sdc``         ``handoff``
SDC          mbist                         ``ntt_engine.mbist.sdc``         ``handoff``
bump map     VDD bump at 75, 25 um         ``build/engine/``                ``engine-bump-handoff``
             (``BUMP_OFFSET``), with the   ``ntt_engine.bump_map.csv``
             M8 and M9 straps of each site and ``.png``
IR report    typical, 1.25 x peak, all 16  the IR drop report               ``ir``
             bump offsets
power report typical, the workload's peak  the power report                 ``power``
             and idle windows
============ ============================= ================================ =======================

MODE is ``func``, ``shift`` or ``mbist``, and CORNER is ``slow`` (SS,
0.63 V, 100 C), ``fast`` (FF, 0.77 V, 0 C) or ``typical`` (TT, 0.70 V,
25 C). The functional views keep the library names ``ntt_engine_slow`` and
so on, and the others are named ``ntt_engine_shift_slow`` and so on. The
lane's functional views are also written beside its database
(``build/lane/ntt_lane.CORNER.lib``) by ``make lane-views``, in the same way,
and the engine's layout and sign-off read those. ``make handoff`` fails if
they differ from the lane's hand-off views.

The lane's abstract has its M6 straps as supply pins and obstructs M1 to
M6. The SDC files are written by the timer on the routed layout, with the
port budgets as numbers against a named register. The kit has no layout of
the SRAM macros, and the GDS holds them as empty cells. The engine's
instances of ``ntt_lane`` take the lane's SPEF. The bump map's header gives
the rule for any other phase of the checkerboard.

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a session of its own, for one mode at one
corner, from the final database with extracted parasitics, the clock tree
built and the mode's constraints without drivers. Each clock pin carries
its insertion delay, and the engine's views are written on the lane's views
of the same mode and corner.

The views carry the block's OCV (5% early and late on cells and wires, 10%
on the SRAM macros) in every check and every delay arc. The layout tool's
model writer applies the derates to the setup, hold and pulse-width checks,
but writes the clock-to-output arcs at nominal delay. We saw this by writing
the lane's SS view twice, with and without the derates: all 604 check
groups changed, and none of the 550 delay groups or the two clock-tree
groups did. The arcs are therefore
scaled after the writer by the session's own derates, 0.95 for the early
group of each arc and 1.05 for the late one. That is exact because every
cell and wire on those paths takes the same 5%. An output path through an
SRAM macro would need 0.90 and 1.10, and none of the views has one. The
``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock pins stay
nominal, since they serve to balance the chip's tree and are not timed.

Because the block's OCV is inside the view, a design that places the block
must not derate its instances again. Give each instance
``set_timing_derate -early -cell_delay 1.0`` and ``-late`` alike. No check
derate other than the SRAMs' applies to them. The engine's constraints
still derate the lanes with the rest of the top, which counts the lanes'
clock-to-output arcs at 0.9025 and 1.1025 once the lane's views carry their
own derate. The sign-off command's slack check of the engine
(``--only slack``) gives the figures below, in ps.

============================================ ============ ========= ========= =========
Lane views and engine constraints            Setup, SS    Hold, SS  Hold, TT  Hold, FF
============================================ ============ ========= ========= =========
nominal arcs, lanes derated by the engine    +52.4        +29.3     +18.0     +8.6
derated arcs, lanes derated by the engine    +52.4        +20.8     +8.6      +1.4
derated arcs, lanes at 1.0 in the engine     +52.4        +29.3     +18.0     +8.6
============================================ ============ ========= ========= =========

The worst hold path at FF with the lanes derated twice runs from
``u_lane1/xo_data[99]`` to ``u_xbar.rob_wdata[355]``. With the lanes at 1.0
every figure equals that of the nominal arcs, since the engine's derate had
stood in for the one the writer left out.

``make handoff`` times every port path of each view against the routed
layout at the same mode and corner. The layout is the netlist, the SPEF and
the mode's hand-off SDC in OpenSTA. The view stands alone in a wrapper on
the same budgets, moved from the reference register to the block's clock
pin by that register's clock arrival at the corner. OpenSTA takes the
reference's late arrival for a setup path and its early one for a hold
path, at inputs and outputs alike and with no reconvergence credit, so the
wrapper adds that arrival at an input and takes it off at an output. The
clock pins are undriven on both sides, and the data ports keep their
drivers and loads. A port whose input setup or hold, or output max or min,
reads more than 1 ps better through the view than in the layout fails the
hand-off with its name, mode and corner (``check/compare.MODE.CORNER.log``,
and ``.txt`` once it passes). A port that has a path through the view but
none in the layout is listed there as not compared.

Two settings of the layout's session are needed for the layout to be read
in full. In shift the mode holds ``scan_en`` and ``test_mode`` at 1, and
with them the test enable of every clock gate (16 clock gates in the engine
and 6 in the lane). OpenSTA then drops the gate's rising clock arc as disabled
by that constant, and every register behind the gate gets a falling edge
only. The engine's reference register for ``clk`` (``u_xbar.xi_data[806]``,
behind ``u_xbar_gate``) was one of them, so its shift mode could not be
compared at all. The session therefore sets every clock-gate input that
the mode holds at 1 to an unknown value (``set_logic_dc``). The gate passes
the clock either way, and the reference register then reads the same
rising arrival as in func. A chip that times the shift SDC in OpenSTA needs
the same setting. The session also fails when the timer warns about a line
of the SPEF, because it drops the parasitics that it can't place and times
those nets as if unwired. A net and an instance of the same name do that,
since the SPEF's node ``NAME:1`` then reads as a pin of the instance. On an
earlier lane the clock nets ``clk_macro_pair_0`` to ``_2`` shared their
buffers' names and lost their wire in OpenSTA (2.8 fF on
``clk_macro_pair_1``), so the setup of ``rst_n`` into the clock gate of
twiddle bank 0 read 1.1 ps better through the TT view than in the layout.
The tree names these nets apart now.

The writer keeps only some load points in each clock-to-output table.
On an earlier engine ``out_valid`` had its delay at 0.03, 5.76, 46.08 and
92.16 fF, so at the hand-off load of 10.03 fF the wrapper interpolated
over 5.76 to 46.08 fF and read 817.5 ps, where the layout's output buffer
(BUFx3, tabled at 5.76 and 11.52 fF) gave 818.8 ps. The view session
therefore sweeps the load on every output over the load points that the
model uses anywhere (1.44 to 368.64 fF on the engine) and puts the missing
ones back into each table, as the table's own value at the nearest point
it has plus the swept change in arrival between the two loads. Only that
change is taken from the sweep. At the points that the table has, the
sweep less the table must be the same along each row within 0.25 ps, or
the view is not written. A row may sit off the sweep as a whole
(``scan_out[15]`` in mbist read 11 to 15 ps later in the sweep at FF and
TT on an earlier engine). In shift the sweep gives no arrival at
``in_ready``, ``out_valid`` and ``rp_ack``, whose arcs stay as written, and
the comparison judges them as usual. With the points put back,
``out_valid`` of the next engine read 0.5 ps worse through its SS view
than in the layout.

Every hold and removal check at an input carries a margin of its level
and corner (below). The view times an input from an ideal edge at the pin,
with the pin's wire as a lumped capacitance for the outside driver and its
resistance inside. OpenSTA, with the same driver on the whole RC wire,
gives the driver a few ps more delay but a much sharper edge at the far
end, so the data reaches the first cell earlier in the layout. On an
earlier lane, ``xi_data[57]`` at SS took 22.8 ps from its driver into the
wire against 20.0 ps into the lumped pin, and its first buffer saw 50.3 ps
of slew against 60.7 ps behind an ideal 48.1 ps edge. Liberty has no place
for the pin's wire, so each margin is the most by which an input hold of
its level and corner read better through the view without a margin, over
all three modes, rounded up to 0.1 ps. With it no input hold reads better
through the view than in the layout, and inputs with short wires read up to
the margin worse.

========== ====== ===================================== ======
Level      Corner Worst input hold better through the   Margin
                  view than in the layout, no margin    ps
========== ====== ===================================== ======
ntt_lane   SS     2.11 ps (``xi_data[34]``)             2.2
ntt_lane   FF     2.16 ps (``xi_data[34]``)             2.2
ntt_lane   TT     2.11 ps (``xi_data[34]``)             2.2
ntt_engine SS     9.4 ps (``rp_wdata[14]``)             9.4
ntt_engine FF     9.7 ps (``rp_wdata[14]``)             9.7
ntt_engine TT     10.4 ps (``rp_wdata[14]``)            10.4
========== ====== ===================================== ======

The engine's rows were measured for release 2.2 on a trial build of its
top (run release-7), whose register port inputs run 143 um down the
channel to their first buffers at its mouth; the FF row is the 8.5 ps that
release 2.1 carried plus the 1.2 ps by which ``rp_wdata[14]`` then read
better through the view.
The lane's rows come from an earlier lane, and release 2.0's lane, which
release 2.1 keeps, needs 2.0 to 2.3 ps (section Release 2.0).

The margins are measured on the layouts of this hand-off and must be
measured again on a new layout. A layout whose wires need more fails the
comparison. The lane's margin also tightens the engine's own timing into
the lanes, since the engine is built and signed off on the lane's views.

``make handoff-bad`` feeds the comparison the engine's SS view with the
hold checks of ``out_ready`` set to 0, and a view without the setup arc of
``in_valid``. It feeds the layout's session the engine's SPEF with the
first input pin of a net renamed to one that no cell has, and the view
writer's last step the engine's SS load sweep with every late rising
arrival at ``out_valid`` put at 9999.999 ps. It passes only when each is
refused with the pin named.

The table gives the largest amount by which a port reads better through the
view than in the layout (a negative figure is a view more pessimistic than
the layout), from the final lane and engine of this hand-off (run
release-8).

========== ====== ====== ============= ============= ============ ============ ==========================
Level      Mode   Corner Input setup   Input hold    Output max   Output min   Port paths more than 1 ps
                         ps            ps            ps           ps           better through the view
========== ====== ====== ============= ============= ============ ============ ==========================
ntt_lane   func   SS      0.0          -0.2          +0.5         +0.1         0 of 1152
ntt_lane   func   FF     -0.1           0.0          +0.3          0.0         0 of 1152
ntt_lane   func   TT     -0.1          +0.1          +0.3         +0.1         0 of 1152
ntt_lane   shift  SS      0.0          -0.2          +0.5         +0.1         0 of 1152
ntt_lane   shift  FF     -0.1           0.0          +0.3          0.0         0 of 1152
ntt_lane   shift  TT     -0.1          +0.1          +0.3         +0.1         0 of 1152
ntt_lane   mbist  SS      0.0          -0.2          +0.5         +0.1         0 of 1152
ntt_lane   mbist  FF     -0.1           0.0          +0.3          0.0         0 of 1152
ntt_lane   mbist  TT     -0.1          +0.1          +0.3         +0.1         0 of 1152
ntt_engine func   SS     -0.1           0.0           0.0         +0.1         0 of 1256
ntt_engine func   FF      0.0           0.0           0.0         +0.1         0 of 1256
ntt_engine func   TT      0.0           0.0           0.0         +0.1         0 of 1256
ntt_engine shift  SS     -0.1           0.0           0.0         +0.1         0 of 1256
ntt_engine shift  FF      0.0           0.0           0.0         +0.1         0 of 1256
ntt_engine shift  TT      0.0           0.0           0.0         +0.1         0 of 1256
ntt_engine mbist  SS     -0.1           0.0           0.0         +0.1         0 of 1256
ntt_engine mbist  FF      0.0           0.0           0.0         +0.1         0 of 1256
ntt_engine mbist  TT      0.0           0.0           0.0         +0.1         0 of 1256
========== ====== ====== ============= ============= ============ ============ ==========================

Before the arcs were scaled, the outputs read better through the view than
in the layout by 17 to 23 ps on the lane at SS and, with the engine's view of
the release build, by 24 to 63 ps on the engine at SS (``scan_out`` the
most), each against the same layout.

The ``out_ready`` figure that was once quoted against the view (+53.0 ps of
setup slack at SS, against +43.8 ps in ``build/engine/6_final.paths.txt``)
was no fault of the view. The two count from different reference registers
(``u_xbar.xi_data[806]`` in the hand-off SDC, ``u_xbar.rob_row[0]`` in the
final stage's own timing), and the final stage also drives ``clk`` from a
BUFx4. With the hand-off SDC the layout reads +53.3 ps in OpenSTA, and the
view's setup table for ``out_ready`` equals the layout's data path plus
setup less the capture clock to 0.01 ps.

What the views cannot hold, and what was not compared:

- The register port's outputs are driven from the channel's mouth, about
  145 um below their pins, and in release 2.2 they read up to 1.8, 1.2 and
  0.8 ps better through the SS, FF and TT views than in the layout without
  a margin (run release-7). The engine's views therefore carry 1.8, 1.2
  and 0.8 ps on every late clock-to-output arc at those corners, and read
  other outputs up to that much later than the layout.
- ``out_valid`` and ``in_ready`` of the engine read up to 1.9 and 1.1 ps
  better through its SS view than in the layout without a margin. Their
  paths run from the core reset synchronizer through its test bypass
  (``u_core_rst.u_bypass``, an AO21 whose A1 is ``test_mode``). OpenSTA
  gives the bypass's output the edge of its A1 arc, 34.9 ps from the
  198 ps edge of ``test_mode`` behind its BUFx2 driver, although every mode
  holds ``test_mode`` constant. The layout tool, which writes the view,
  keeps the 29.4 ps edge of the B arc that the path takes, and the next
  inverter is then 2.4 ps faster. Driving ``scan_en`` and ``test_mode`` in
  the view session left the view unchanged, and the SS margin above
  covers them.
- The input hold margins above make every input with a short wire look
  worse through the view than it is, by up to its level's margin. Flat
  timing (``make flat-timing``) times the lane pins of the engine without
  the margin.
- The views hold no power and no leakage. The writer puts none in, and the
  power report gives them.
- Path exceptions with ``-through`` or ``-to`` are left out of the views,
  which can make a view tighter than the block, never looser.
- The SRAM macros have a typical view only, so every arc and check through
  them is an estimate at SS and FF.

Release 1.2
-----------

Release 1.2 adds the ``STALLS`` register (0x0B) and sets ``ID`` to
32'h4E54_0101. It is an ECO on release 1.1's routed engine: the ports,
pins and their order, the outline, the power grid, the bump map and every
lane are release 1.1's, so the engine drops into a chip top placed on
release 1.1's abstract without change. At commit ``abc527c``, ``make
eco-final`` builds the ECO'd engine into ``build/eco/stall_count`` and
``make eco-handoff`` writes its views into
``build/eco/stall_count/handoff/ntt_engine``, under the names of the table
above. The engine's views there are read with release 1.1's lane views,
which do not change. ``make eco-pin-order`` compares the ECO'd abstract's
pins, with their direction, use and order, against release 1.1's.

Two chains grow. Chain 9 takes the 34 flops of the counter after
``u_seq.columns_q[0]``, and chain 12 takes the stall flop after
``u_out_if.held_q``.

===== ============ ===== =============================================
Chain Top flops    Flops Inversion from ``scan_in`` to ``scan_out``
===== ============ ===== =============================================
9     284          1,376 none (even)
12    251          1,343 inverts (odd)
===== ============ ===== =============================================

A load now takes 1,376 shift cycles, 13.8 us at 100 MHz. The chain table
of the ECO'd engine is ``build/eco/stall_count/scan_chains.txt``, and at
that commit ``make eco-check-scan-shift`` flushes every chain through it.

Release 2.0
-----------

Release 2.0 is a respin of both levels with release 1.2's function and
register map. The ports, the pins and their order, both outlines, the lane
orientations, the power grid and the bump map are release 1.2's, so the
engine drops into a chip top placed on release 1.2's abstracts. ``make
pin-order`` holds both abstracts to the pin lists taken from release 1.2's
(``tests/cases/ntt_lane.pins`` and ``ntt_engine.pins``, names, order,
direction, use, layers and shapes). Every other view changes: the netlists,
the SPEF, the Liberty views, the GDS, the scan chains above and the power
figures.

Both levels carry spare cells for metal-only changes. A cluster holds two
NAND2x1, two NOR2x1, an XOR2x1, an INVx2, a BUFx2, a 2:1 multiplexer made
of an AO22x1 and an INVx1, a DFFHQNx1 and two TIELOx1, all in RVT. Every
input is tied low through the cluster's ties, every output is open, and the
flop's clock is tied low, so it is on no scan chain and in no clock tree.
The cells are named ``spare_N_KIND`` and fixed, and each level's build
lists them with their sites in ``spare_cells.txt``. A lane has 24 clusters
(288 cells) in two rows across its datapath band, and the top 17 clusters
(204 cells) in three rows in the spine, beside the crossbar and at the
column input and output ends. A change reconnects a spare's inputs from
their tie and its output to the logic, in metal only. The span of each
cluster's cell origins, in each level's own coordinates:

.. include:: spare_cells.rst

Timing-view margins, measured on release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's views carry the margins measured on release 1.1's layouts
(Hand-off views, section Timing views): 2.2 ps on every input hold and
removal check of the lane, 5.6, 5.7 and 6.1 ps at the engine at SS, FF and
TT, and 2.0 ps on the engine's late clock-to-output arcs at SS. The
hand-off comparison of run release-5 gives, for each level and corner over
the three modes, the most by which an input hold reads better through the
view than in the layout. With the margin taken back out, that is what
release 2.0's wires need:

========== ====== ======================= =========== ====== ===========
Level      Corner Worst input hold, view  Without the Margin Margin less
                  less layout, ps         margin, ps  ps     need, ps
========== ====== ======================= =========== ====== ===========
ntt_lane   SS     -0.2 (``xi_data[121]``) 2.0         2.2    +0.2
ntt_lane   FF     0.0 (``xi_data[105]``)  2.2         2.2    0.0
ntt_lane   TT     +0.1 (``xi_data[105]``) 2.3         2.2    -0.1
ntt_engine SS     -1.6 (``scan_in[9]``)   4.0         5.6    +1.6
ntt_engine FF     -1.6 (``scan_in[9]``)   4.1         5.7    +1.6
ntt_engine TT     -1.5 (``scan_in[9]``)   4.6         6.1    +1.5
========== ====== ======================= =========== ====== ===========

The lane's margin at TT is 0.1 ps short of its wires, inside the
comparison's tolerance of 1 ps; ``xi_data[105]`` reads 0.1 ps better
through the TT view than in the layout. The engine's margins exceed what
its wires need by 1.5 to 1.6 ps, so its inputs read that much worse
through its views than they are. The engine's late clock-to-output arcs at
SS read 0.1 ps worse than the layout with their 2.0 ps margin
(``rp_rdata[6]``), so they need 1.9 ps, as on release 1.1. Every output
reads at most 0.9 ps better through a view without a margin
(``rp_rdata[6]`` at FF). The views were not written again with these
figures: they are the views that run release-5 signed off.

Release 2.1
-----------

Release 2.1 changes the TAP's reset and nothing else in the function. Its
ports, pins and their order, outline, lane, power grid and bump map are
release 2.0's, and the lane's views are release 2.0's byte for byte. The
engine's netlist, SPEF, Liberty views and GDS are new. ``trst_n`` is now a
timed input of ``tck``: the chip must keep the recovery time of the
interface specification, section Resets, counted at the engine's pin, and
it may release ``trst_n`` right after an edge, for which removal is met
with hold buffers inside the engine (section Resets above). The engine's
views carried the input hold and output margins measured on that layout.

Release 2.2
-----------

Release 2.2 lays out the engine's top again, with release 2.1's RTL,
constraints and function. Its ports, pins and their order, outline, lane,
power grid, spare cells' sites and bump map are release 2.1's, and the
lane's views are release 2.0's byte for byte, and so is the engine's
abstract to release 2.1's. The engine's netlist, SPEF, Liberty views, DEF
and GDS are new. The engine's views carry the input
hold and output margins of section Timing views, measured on the new top.

Known limitations
-----------------

- Without their margins the Liberty views would read some input holds up
  to 10.4 ps better than the layout (the engine's register port inputs in
  release 2.2, at TT). With them, one lane input reads 0.1 ps better at TT. The views hold no power (Hand-off views,
  section Timing views).
- The kit's extraction rules hold one model, and a single SPEF serves the
  slow and the fast corner.
- The SRAM macros have an abstract, typical-only model and draw 3 mW per
  access by rule. Macro timing in the views and every power and IR figure
  are therefore estimates. The power report and the IR drop report are
  made on the final layouts (run release-2).
- Three column port paths are not registered at the edge. ``in_valid``
  also reaches 20 registers of ``seq`` (the load counters, about 165 um
  from the pin) in the same cycle. ``in_ready`` and ``out_valid`` are their
  registers ANDed with the output of the core reset synchronizer near the
  spine's centre, so that both fall at once when ``rst_n`` asserts. All
  three meet their budgets, with the slack given under Clocks.
