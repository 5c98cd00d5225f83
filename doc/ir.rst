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
own-checks-2, on the layouts of runs lane-route-5 and engine-route-6 at
commit 86ffc39, and they are estimates because the macros have only an
abstract, typical-only model.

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
accessed, times 1.25. That gives 9.4 mW for the top's cells, 7.5 mW for
its eight reorder-buffer banks and 158 mW for the four lanes with their
macros, 175 mW in all. Every instance that the power tables do not name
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
lane's whole M6 pins at the rail's voltage and reads less drop there (0.31%
on VDD at peak, run lane-signoff-5).

The kit gives M8 and M9 no resistance, so the analysis gives them M7's
0.4 ohm a square, a little above what the extraction rules give.

Results
-------

The sum takes, for each offset and rail, the top's drop there and the worst
of the four lanes on that rail.

.. table:: Worst static drop of each rail at 1.25 times peak (run own-checks-2)

   ===== ============ ============== =========== ============== ===== =======
   Rail  Worst offset Top            Worst lane  Lane           Sum   Verdict
   ===== ============ ============== =========== ============== ===== =======
   VDD   25, 25       9.42 mV, 1.35% ``u_lane0`` 3.26 mV, 0.47% 1.81% pass
   VSS   25, 75       9.29 mV, 1.33% ``u_lane3`` 2.88 mV, 0.41% 1.74% pass
   limit              2.25%                      0.75%          3%
   ===== ============ ============== =========== ============== ===== =======

.. table:: Top's drop at each bump offset, summed with the worst lane, at 1.25 times peak (run own-checks-2)

   ============ ====== ===== ====== ===== ======= =======
   VDD bump, um VDD mV VDD   VSS mV VSS   Sum VDD Sum VSS
   ============ ====== ===== ====== ===== ======= =======
   0, 0         7.46   1.07% 7.81   1.12% 1.53%   1.53%
   0, 25        6.94   0.99% 8.09   1.16% 1.46%   1.57%
   0, 50        7.61   1.09% 7.92   1.13% 1.55%   1.54%
   0, 75        7.99   1.14% 7.15   1.02% 1.61%   1.43%
   25, 0        9.32   1.33% 9.14   1.31% 1.80%   1.72%
   25, 25       9.42   1.35% 8.94   1.28% 1.81%   1.69%
   25, 50       8.99   1.28% 9.22   1.32% 1.75%   1.73%
   25, 75       8.97   1.28% 9.29   1.33% 1.75%   1.74%
   50, 0        7.61   1.09% 7.92   1.13% 1.55%   1.54%
   50, 25       7.99   1.14% 7.15   1.02% 1.61%   1.43%
   50, 50       7.46   1.07% 7.81   1.12% 1.53%   1.53%
   50, 75       6.94   0.99% 8.09   1.16% 1.46%   1.57%
   75, 0        8.99   1.28% 9.22   1.32% 1.75%   1.73%
   75, 25       8.97   1.28% 9.29   1.33% 1.75%   1.74%
   75, 50       9.32   1.33% 9.14   1.31% 1.80%   1.72%
   75, 75       9.42   1.35% 8.94   1.28% 1.81%   1.69%
   ============ ====== ===== ====== ===== ======= =======

.. table:: Each lane at its own power, fed where the top's M7 crosses its M6, at 1.25 times peak (run own-checks-2)

   =========== ============== ============================= ============== ====================================
   Lane        VDD            Worst VDD pin                 VSS            Worst VSS pin
   =========== ============== ============================= ============== ====================================
   ``u_lane0`` 3.26 mV, 0.47% ``rebuffer349`` (132.7, 85.6) 2.85 mV, 0.41% ``clkbuf_3_2__f_clk`` (105.6, 122.6)
   ``u_lane1`` 3.16 mV, 0.45% ``rebuffer349`` (132.7, 85.6) 2.87 mV, 0.41% ``clkbuf_3_2__f_clk`` (105.6, 122.6)
   ``u_lane2`` 3.25 mV, 0.46% ``rebuffer349`` (132.7, 85.6) 2.84 mV, 0.41% ``clkbuf_3_2__f_clk`` (105.6, 122.6)
   ``u_lane3`` 3.18 mV, 0.45% ``rebuffer349`` (132.7, 85.6) 2.88 mV, 0.41% ``clkbuf_3_2__f_clk`` (105.6, 122.6)
   =========== ============== ============================= ============== ====================================

.. table:: Worst instances that draw power in each rail's worst analysis, lanes in their own coordinates, at 1.25 times peak (run own-checks-2)

   =========== ============= ===================== ======================= ============== ====
   Level, rail Analysis      Instance              Master                  At, um         mV
   =========== ============= ===================== ======================= ============== ====
   top, VDD    offset 25, 25 ``load_slew14738``    ``BUFx2_ASAP7_75t_R``   (366.3, 165.5) 9.42
   top, VDD    offset 25, 25 ``_16071_``           ``INVx1_ASAP7_75t_L``   (365.9, 165.5) 9.40
   top, VDD    offset 25, 25 ``_16067_``           ``INVx1_ASAP7_75t_L``   (366.0, 165.5) 9.40
   top, VDD    offset 25, 25 ``load_slew14739``    ``BUFx2_ASAP7_75t_R``   (365.8, 165.5) 9.40
   top, VDD    offset 25, 25 ``load_slew14741``    ``BUFx2_ASAP7_75t_R``   (365.7, 165.5) 9.36
   top, VSS    offset 25, 75 ``load_slew14524``    ``BUFx2_ASAP7_75t_R``   (366.0, 175.5) 9.29
   top, VSS    offset 25, 75 ``_16103_``           ``INVx1_ASAP7_75t_L``   (365.8, 175.5) 9.28
   top, VSS    offset 25, 75 ``_16102_``           ``INVx1_ASAP7_75t_L``   (365.8, 175.5) 9.28
   top, VSS    offset 25, 75 ``load_slew14777``    ``BUFx2_ASAP7_75t_R``   (365.6, 175.5) 9.25
   top, VSS    offset 25, 75 ``_16056_``           ``INVx1_ASAP7_75t_L``   (366.4, 161.5) 9.21
   lane, VDD   ``u_lane0``   ``rebuffer349``       ``BUFx4_ASAP7_75t_R``   (132.7, 85.6)  3.26
   lane, VDD   ``u_lane0``   ``rebuffer355``       ``BUFx4_ASAP7_75t_R``   (132.8, 85.6)  3.24
   lane, VDD   ``u_lane0``   ``rebuffer361``       ``BUFx4_ASAP7_75t_R``   (132.4, 85.6)  3.18
   lane, VDD   ``u_lane0``   ``rebuffer352``       ``BUFx4_ASAP7_75t_R``   (133.1, 85.6)  3.15
   lane, VDD   ``u_lane0``   ``rebuffer353``       ``BUFx4_ASAP7_75t_R``   (133.2, 85.6)  3.14
   lane, VSS   ``u_lane3``   ``clkbuf_3_2__f_clk`` ``BUFx12f_ASAP7_75t_L`` (105.6, 122.6) 2.88
   lane, VSS   ``u_lane3``   ``rebuffer364``       ``BUFx4_ASAP7_75t_R``   (131.8, 85.9)  2.43
   lane, VSS   ``u_lane3``   ``clkbuf_3_5__f_clk`` ``BUFx12f_ASAP7_75t_L`` (156.5, 103.7) 2.43
   lane, VSS   ``u_lane3``   ``rebuffer347``       ``BUFx4_ASAP7_75t_R``   (134.4, 85.9)  2.41
   lane, VSS   ``u_lane3``   ``rebuffer553``       ``BUFx5_ASAP7_75t_R``   (134.8, 85.9)  2.40
   =========== ============= ===================== ======================= ============== ====

Both rails stay inside the 3% total at every offset, with 1.81% at the
worst, the top inside its 2.25% and each lane inside its 0.75%. The lanes
differ only in their power, and each has its worst cells in the same place,
the repair buffers just north of the banks in the gap between ``u_s0b`` and
``u_s1b``, where the lane's M5 straps every 2.7 um hold them to 0.47%.

.. image:: ../runs/ntt_engine_ir.png
   :width: 640
   :alt: drop maps of the top at the worst offset of each rail

In the top the worst cells sit at the east edge of the spine, among the
output interface's queue registers and their buffers, which stand beside
the pins with no lane under the bump's reach. Then come the lanes' pins:
``u_lane1``, the north-east lane, reads 4.26 mV at its pins on VDD. The maps
show the most drop of the top's own cells in each 2 um cell, with the bumps
of the rail at its worst offset. The lanes appear blank, named with the
drop at their pins.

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
