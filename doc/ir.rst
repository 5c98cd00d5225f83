IR drop report
==============

The engine is fed from VDD and VSS bumps on the chip's 50 um checkerboard,
which land on its M9 straps. M8 and M9 spread the current over the
footprint. Below them the top's M7 straps land on each lane's M6 supply
pins, the top's own M5 to M7 grid feeds the spine and the channels, and
each lane spreads its current through its own M5 and M6 grid to the rows.
We analyse the static drop of both rails at 1.25 times the power of the
workload's peak window, at the typical corner and 0.7 V, and split it in two
parts: the top from the bumps to the lane pins and its own cells, and each
lane from its pins to its cells. The figures below are from run
own-checks-1, on the layouts of runs lane-route-4 and engine-route-5, and
they are estimates because the macros have only an abstract, typical-only
model.

Budget
------

The specification allows 3% per rail at 1.25 times peak. The engine plan
(section Power grid) splits it into 2.25% for the top and 0.75% for a lane,
which are 1.8% and 0.6% at peak. The two parts add up, since a lane's
cells see the drop at its pins plus the drop inside it.

Power
-----

Each instance draws its power in the peak window from the power report,
times 1.25. The power report describes the window and the activity. Each
macro draws 3 mW times the share of the window's cycles in which it is
accessed, times 1.25. That gives 10.8 mW for the top's cells, 7.5 mW for
its eight reorder-buffer banks and 158 mW for the four lanes with their
macros, 176 mW in all. Every instance that the power tables do not name
draws nothing, so the analysis never estimates a power of its own.

Sources
-------

The top is analysed on its own layout, where each lane is one instance that
draws its whole power at its pins. A bump is modelled as source points every
1.6 um along each M9 strap of its net whose centre line crosses a 16 um
square at the site, because the pad lands on those straps over their whole
overlap. Each point is a 1.6 um source at the rail's voltage. The bump map
hand-off (``make engine-bump-handoff``) lists the same sites with the M8 and
M9 straps under them.

The bump grid's phase is not known until the chip is floorplanned, so we
analyse the VDD bump at 0, 25, 50 and 75 um from the south-west corner in x
and in y, 16 offsets, each for both rails. A 50 um shift in x or in y swaps
the nets, so the sweep covers the whole 100 um period of either net. A shift
of 50 um in both x and y keeps every net in place, so the 16 offsets hold 8
different bump maps, and each result appears twice in the table below
(offsets (75, 25) and (25, 75), for example). The committed bump map and
the sign-off command's own IR check use the VDD bump at (75, 25), the top's
worst for VDD.

Each lane is then analysed on the lane's own layout with its own power,
fed only where the top's M7 straps cross its M6 straps of the same net,
since that is where the current enters it. Each crossing is a source of
0.544 um, the width of the M7 strap. The sign-off command instead holds the
lane's whole M6 pins at the rail's voltage and reads less drop there (0.54%
at peak, 0.68% at 1.25 times, run own-checks-1).

The kit gives M8 and M9 no resistance, so the analysis gives them M7's
0.4 ohm a square, a little above what the extraction rules give.

Results
-------

The sum takes, for each offset and rail, the top's drop there and the worst
of the four lanes on that rail.

.. table:: Worst static drop of each rail at 1.25 times peak (run own-checks-1)

   ===== ============ ============== =========== ============== ===== ===========
   Rail  Worst offset Top            Worst lane  Lane           Sum   Verdict
   ===== ============ ============== =========== ============== ===== ===========
   VDD   25, 75       7.54 mV, 1.08% ``u_lane2`` 5.68 mV, 0.81% 1.89% fail (lane)
   VSS   25, 25       6.90 mV, 0.99% ``u_lane1`` 5.08 mV, 0.73% 1.71% pass
   limit              2.25%                      0.75%          3%
   ===== ============ ============== =========== ============== ===== ===========

.. table:: Top's drop at each bump offset, summed with the worst lane, at 1.25 times peak (run own-checks-1)

   ============ ====== ===== ====== ===== ======= =======
   VDD bump, um VDD mV VDD   VSS mV VSS   Sum VDD Sum VSS
   ============ ====== ===== ====== ===== ======= =======
   0, 0         5.95   0.85% 6.39   0.91% 1.66%   1.64%
   0, 25        6.11   0.87% 6.39   0.91% 1.69%   1.64%
   0, 50        6.61   0.94% 5.92   0.85% 1.76%   1.57%
   0, 75        6.55   0.94% 5.94   0.85% 1.75%   1.57%
   25, 0        7.03   1.00% 6.08   0.87% 1.82%   1.59%
   25, 25       6.52   0.93% 6.90   0.99% 1.74%   1.71%
   25, 50       6.17   0.88% 6.57   0.94% 1.69%   1.67%
   25, 75       7.54   1.08% 6.49   0.93% 1.89%   1.65%
   50, 0        6.61   0.94% 5.92   0.85% 1.76%   1.57%
   50, 25       6.55   0.94% 5.94   0.85% 1.75%   1.57%
   50, 50       5.95   0.85% 6.39   0.91% 1.66%   1.64%
   50, 75       6.11   0.87% 6.39   0.91% 1.69%   1.64%
   75, 0        6.17   0.88% 6.57   0.94% 1.69%   1.67%
   75, 25       7.54   1.08% 6.49   0.93% 1.89%   1.65%
   75, 50       7.03   1.00% 6.08   0.87% 1.82%   1.59%
   75, 75       6.52   0.93% 6.90   0.99% 1.74%   1.71%
   ============ ====== ===== ====== ===== ======= =======

.. table:: Each lane at its own power, fed where the top's M7 crosses its M6, at 1.25 times peak (run own-checks-1)

   =========== ============== ============================= ============== =============================
   Lane        VDD            Worst VDD pin                 VSS            Worst VSS pin
   =========== ============== ============================= ============== =============================
   ``u_lane0`` 5.63 mV, 0.80% ``rebuffer338`` (133.6, 85.6) 4.86 mV, 0.69% ``rebuffer321`` (138.8, 86.4)
   ``u_lane1`` 5.51 mV, 0.79% ``rebuffer338`` (133.6, 85.6) 5.08 mV, 0.73% ``rebuffer321`` (138.8, 86.4)
   ``u_lane2`` 5.68 mV, 0.81% ``rebuffer338`` (133.6, 85.6) 4.90 mV, 0.70% ``rebuffer321`` (138.8, 86.4)
   ``u_lane3`` 5.49 mV, 0.78% ``rebuffer338`` (133.6, 85.6) 4.98 mV, 0.71% ``rebuffer321`` (138.8, 86.4)
   =========== ============== ============================= ============== =============================

.. table:: Worst instances that draw power in each rail's worst analysis, lanes in their own coordinates, at 1.25 times peak (run own-checks-1)

   =========== ============= ====================================== ======================= ============== ====
   Level, rail Analysis      Instance                               Master                  At, um         mV
   =========== ============= ====================================== ======================= ============== ====
   top, VDD    offset 25, 75 ``u_lane1``                            ``ntt_lane``            (277.9, 300.2) 7.54
   top, VDD    offset 25, 75 ``clkbuf_leaf_22__06194_``             ``BUFx12f_ASAP7_75t_L`` (343.4, 139.6) 7.11
   top, VDD    offset 25, 75 ``u_out_if.queue_q[1][146]$_DFFE_PP_`` ``SDFHx1_ASAP7_75t_R``  (343.9, 139.6) 6.59
   top, VDD    offset 25, 75 ``clkbuf_leaf_20__06194_``             ``BUFx12f_ASAP7_75t_L`` (316.2, 139.6) 6.57
   top, VDD    offset 25, 75 ``clkbuf_leaf_23__06194_``             ``BUFx12f_ASAP7_75t_L`` (352.9, 142.3) 6.44
   top, VSS    offset 25, 25 ``u_lane1``                            ``ntt_lane``            (277.9, 300.5) 6.90
   top, VSS    offset 25, 25 ``clkbuf_leaf_22__06194_``             ``BUFx12f_ASAP7_75t_L`` (343.4, 139.9) 6.58
   top, VSS    offset 25, 25 ``clkbuf_leaf_20__06194_``             ``BUFx12f_ASAP7_75t_L`` (316.2, 139.3) 6.42
   top, VSS    offset 25, 25 ``hold16327``                          ``BUFx3_ASAP7_75t_L``   (343.7, 139.9) 6.31
   top, VSS    offset 25, 25 ``_21578_``                            ``AO33x2_ASAP7_75t_R``  (343.2, 139.9) 6.28
   lane, VDD   ``u_lane2``   ``rebuffer338``                        ``BUFx4_ASAP7_75t_R``   (133.6, 85.6)  5.68
   lane, VDD   ``u_lane2``   ``rebuffer354``                        ``BUFx4_ASAP7_75t_R``   (133.1, 85.6)  5.65
   lane, VDD   ``u_lane2``   ``rebuffer358``                        ``BUFx4_ASAP7_75t_R``   (134.2, 85.6)  5.63
   lane, VDD   ``u_lane2``   ``rebuffer348``                        ``BUFx4_ASAP7_75t_R``   (132.9, 85.6)  5.60
   lane, VDD   ``u_lane2``   ``rebuffer565``                        ``BUFx5_ASAP7_75t_R``   (134.5, 85.6)  5.48
   lane, VSS   ``u_lane1``   ``rebuffer321``                        ``BUFx4_ASAP7_75t_R``   (138.8, 86.4)  5.08
   lane, VSS   ``u_lane1``   ``rebuffer327``                        ``BUFx4_ASAP7_75t_R``   (138.8, 86.4)  5.07
   lane, VSS   ``u_lane1``   ``rebuffer349``                        ``BUFx4_ASAP7_75t_R``   (138.4, 86.4)  4.92
   lane, VSS   ``u_lane1``   ``clkbuf_3_2__f_clk``                  ``BUFx12f_ASAP7_75t_L`` (101.5, 110.7) 4.90
   lane, VSS   ``u_lane1``   ``rebuffer339``                        ``BUFx4_ASAP7_75t_R``   (137.9, 86.4)  4.83
   =========== ============= ====================================== ======================= ============== ====

Both rails stay well inside the 3% total at every offset, and the top
inside its 2.25%. On VDD the lane's part is 0.81% against its 0.75% share,
so the project's IR check fails. The lanes differ only in their power, and
each has its worst cells in the same place, the repeaters just north of the
banks in the gap between ``u_s0b`` and ``u_s1b``.

.. image:: ../runs/ntt_engine_ir.png
   :width: 640
   :alt: drop maps of the top at the worst offset of each rail

In the top the worst pins are those of ``u_lane1``, the north-east lane,
and then the clock leaf buffers and the output interface's registers at the
south-east end of the spine. The maps show the most drop of the top's own
cells in each 2 um cell, with the bumps of the rail at its worst offset.
The lanes appear blank, named with the drop at their pins.

.. image:: ../runs/ntt_lane_ir.png
   :width: 640
   :alt: drop maps of the worst lane of each rail, in the lane's own coordinates

The lane maps show the worst lane of each rail in its own coordinates (as
``u_lane2`` is placed), 1 um cells, with the six banks in grey.

The tables are written by ``make ir-tables REPORT_RUN=NAME`` into the power
build folder (``ir.rst``) and the maps by ``make ir-maps``. Both are made
from the last ``make ir``, which keeps the voltages of each rail's worst
analysis at each level.

What the figures leave out
--------------------------

- Dynamic drop. The analysis is static, with no switching current peaks and
  no decoupling.
- Glitches, which the zero-delay activity of the power report does not
  count.
- The macros' own current. Their power rests on the 3 mW rule and their
  model is abstract and typical-only, so every figure here is an estimate.
- The bumps, the package and the chip's grid, which the sources treat as
  ideal at the M9 straps.
- Offsets between the 25 um steps.
- The memory BIST, which accesses all 32 macros in every cycle (96 mW by
  the 3 mW rule), so that the spine's eight banks draw four times their
  share at peak. The chip's own analysis should take both.
- Electromigration and other corners than typical.
