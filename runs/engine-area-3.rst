Where the repair cells of release 2.0 sit
=========================================

The counts of runs engine-area-1 and engine-area-2 give the repair cells by
class. This run ties each of them to the path that it serves, to see which
paths hold the top's 879 instances above its goal. ``make repair-cones``
(``scripts/repair_cones.py``) reads each level's final netlist. For every
setup, slew and hold repair cell it walks back through logic and other
repair cells to the registers, macro pins, lane pins or ports that feed it,
and forward to those that it feeds. The cell counts under the pair of
groups that it meets most often. Run on release 2.0's final netlists (run
release-5's build, commit f8d8b59) and on release 1.2's (run release-4's
databases, the ECO'd top), at commit dd3268a, with four layout trials
(X1 to X4), the top in each as far as global route.

The top
-------

=================================== ============================== ============ ============
From                                To                             Release 1.2  Release 2.0
=================================== ============================== ============ ============
port ``in_data``                    ``u_in_if.data_q``             585          512
``u_in_if.data_q``                  ``u_xbar.xi_data``             516          206
``u_in_if.valid_q``                 ``u_xbar.xi_data``             20           135
lanes 1 and 3, ``xo_data``          ``u_xbar.xi_data``             600          351
lanes 0 and 2, ``xo_data``          ``u_xbar.xi_data``             323          17
``u_xbar.xi_data``                  lanes 1 and 3, ``xi_data``     377          203
``u_xbar.xi_data``                  lanes 0 and 2, ``xi_data``     16           0
``u_out_if.held_data_q``            ``u_out_if.queue_q``           395          167
``u_out_if.count_q``                ``u_out_if.queue_q``           102          113
bank ``rd_out``                     ``u_out_if.held_data_q``       38           107
``u_xbar.rob_wdata``                bank ``wd_in``                 167          125
``u_mbist`` registers               bank ``wd_in``                 94           119
all pairs                                                          5,052        3,184
=================================== ============================== ============ ============

In release 2.0 the 1,175 setup, 1,295 slew and 714 hold cells fall into
240 such pairs (release 1.2's 5,052 in 313). The twelve in the table hold
2,055 of them. Between the
releases most of the saving came off the crossbar's inputs and the output
queue, where setup repair that placement had done on estimated wires went
away (engine-area-1). The counts of the table's first rows, from
``make repair-cones``::

  From                 To                    Setup  Slew Hold   All
  port in_data[]       u_in_if.data_q[]          0     0  512   512
  u_in_if.data_q[]     u_xbar.xi_data[]         32   174    0   206
  u_lane3/xo_data      u_xbar.xi_data[]        181    11    0   192
  u_out_if.held_data_q u_out_if.queue_q[][]     13   154    0   167
  u_lane1/xo_data      u_xbar.xi_data[]         93    66    0   159
  u_in_if.valid_q      u_xbar.xi_data[]         22   113    0   135

Three things stand out.

- The 512 hold cells at the column inputs are the largest group, and run
  engine-area-2 found them bounded by the port budgets and the port-skew
  limit.
- The load beats reach the crossbar from the west edge. Each of the 256
  bits of ``u_in_if.data_q`` drives four lane multiplexers about 150 um
  away, and ``u_in_if.valid_q`` selects all 1,024 of them. Together they
  take 341 cells, mostly for slew.
- The crossbar's ``xi_data`` registers of all four lanes stand between x =
  128 and 180 um, the span of lanes 0 and 2's port groups (126 to 175 um),
  while lanes 1 and 3's ports lie between 191 and 240 um. Their exchange
  wires into ``xi_data`` and the wires from ``xi_data`` back to them take
  554 cells, and those of lanes 0 and 2 take 17. Placement pulled the
  registers west toward ``in_if``. Moving lanes 1 and 3's registers east
  would shorten their wires to the lanes, but lengthen the load beats by
  about 60 um and move part of the exchange onto lanes 0 and 2. Trial X1
  below measured the balance.

The lane
--------

The lane has 1,641 repair cells (428 setup, 652 slew, 561 hold), against
3,161 in release 1.2. The largest groups are the hold cells on the
``xi_data`` inputs (468, against 816), the slew buffers on the write data
into the stripe macros ``u_s0a`` and ``u_s1a`` (256, which were setup
cells in release 1.2), and setup on the multiplier's product tree (148). No other
pair of groups has more than 90.

Trial X1
--------

One trial tested the move. Each lane's 256 ``xi_data`` registers were
fixed in the eight rows beside that lane's ``xi_data`` pins for global
placement and released for the rest of the flow. The top ran from global
placement to global route at 4 threads, in a working tree of its own,
from a copy of run release-5b's databases.

========================================== ============ ============
Path, at global route                      Release 2.0  Trial X1
========================================== ============ ============
``xi_data`` to lanes 1 and 3               203          0
``u_in_if.data_q`` to ``xi_data``          206          360
lanes 1 and 3's ``xo_data`` to ``xi_data`` 351          270
every path into ``xi_data``                856          894
lanes' ``xo_data`` to ``rob_wdata``, hold  83           177
top, spares aside                          17,674       17,433
========================================== ============ ============

Into ``xi_data``, out of it to the lanes and into ``rob_wdata``, the
registers' paths came out 71 cells lower together. The top as a whole came
out 241 lower, which is inside the 200 to 250 buffers by which run
engine-area-2 saw the global route's repair change with small placement
changes, while the tree stage came out 138 higher (17,262 against
17,124). Global route left 14 gcell edges one track over, the tightest at
(103.7, 198.4) um in the rows above pair (4, 0), where the load beats now
spread east. The trial was not routed further.

Trials X2 and X3: registers that repair may size
-------------------------------------------------

The layout's list of cells that must not be used bars ``SDF*``, which
keeps synthesis from mapping registers to scan flops before the scan swap.
The layout reads the same list, so repair can't size a register either,
and every register output that drives a long wire or a tight path gets a
buffer. Only the scan swap's four SDFHx2 cells differ from SDFHx1 in
release 2.0. Trials X2 (the top) and X3 (the lane) let the layout size
scan flops, from the floorplan to global route at 4 threads, each level
with the other level's release 2.0 databases.

=============================== ============ ============ ============ ============
At global route                 Top 2.0      Trial X2     Lane 2.0     Trial X3
=============================== ============ ============ ============ ============
registers sized up              4            158          4            500
clock tree                      269          283          111          126
setup repair                    1,175        862          428          204
slew and wire repair            1,295        1,289        652          666
hold repair                     709          971          542          555
all, spares aside               17,674       17,570       24,816       24,625
setup at SS, ps                 53.9         48.2         44.2         55.7
hold at FF, ps                  7.7          7.1          7.7          9.0
=============================== ============ ============ ============ ============

Setup repair fell by 313 cells at the top and 224 in the lane. At the top
the hold repair rose by 262, almost all on the lanes' ``xo_data`` into
the crossbar's ``rob_wdata`` registers (82 hold cells at global route in
release 2.0, 344 in X2). The tree stage's report shows why. It put the
lanes' registers 5.3 ps behind the top's register mean at FF, against
7.6 ps in release 2.0, so every path from a lane output into the top lost
about 2.3 ps of hold, and those 1,024 paths meet hold narrowly::

  fast     lane u_lane0/clk  pin 164.4 ps, lane registers +7.6 ps from the top's mean   (2.0)
  fast     lane u_lane0/clk  pin 165.8 ps, lane registers +5.3 ps from the top's mean   (X2)

Why the sized registers moved the tree by that much was not traced. The
lane's 191 fewer cells would take 764 off the engine's total.

Trial X4 sized the registers at both levels, the lane through its views
and the top to global route on that lane. The lane routed at 24,629
instances (206 fewer than release 2.0) with +76.2 ps of setup at SS and
+9.3 ps of hold at FF on the flow's own extraction. The top came to 17,544
at global route: 444 fewer setup cells and 200 more hold cells than
release 2.0, with 110 more slew cells. Its tree put the lanes' registers
1.5 ps ahead of the top's register mean at FF, 9.1 ps earlier than in
release 2.0, and no overflow was left. With four such lanes the engine
would come to about 954 instances fewer than release 2.0's 117,019.

Result
------

The top's remaining repair answers its wires and the budgets: the column
inputs' hold (512), the west-edge load beats (341) and the crossbar's
east-lane wires (554) hold 1,407 of its 3,184 repair cells. The last group
is the only one that a layout change without the RTL could still move,
and trial X1 moved it for 71 cells with an overflowing global route.
Letting repair size the registers (trial X2) saved 313 setup cells at the
top but cost 262 hold cells, since the tree then gave the lanes' outputs
2.3 ps less hold.
Together the trials fall far short of the 879 that the goal needs, and
none was taken into release 2.0. The goal stays missed. For a later
respin, sized registers in the lane (trial X3, 191 fewer per lane) are the
largest saving found in the engine's total.

``make repair-cones-bad`` feeds the script a copy of the lane's netlist
with one repair buffer turned into a cell that no LEF has, and passes only
when the script refuses it by name::

  repair-cones: build/instances/bad/cones/6_final.v: load_slew13186 is a
  BUFx99_ASAP7_75t_R, which no LEF given has
  repair-cones-bad: the unknown cell was refused, as it must be

Not run: the sign-off and flat timing of trials X1 to X4, detailed routing
of the top in any of them, and the same count at earlier stages. The attribution names
one pair of groups for each cell, so a cell on a net that serves several
paths counts under the one that it meets most often.
