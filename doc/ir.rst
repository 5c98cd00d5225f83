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
release-2, on the layouts of runs lane-route-6 and engine-route-8 at
commit 3efd860, and they are estimates because the macros have only an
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
accessed, times 1.25. That gives 8.7 mW for the top's cells, 7.5 mW for
its eight reorder-buffer banks and 158 mW for the four lanes with their
macros, 174 mW in all. Every instance that the power tables do not name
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
worst for VDD in release 1.0. On this layout it reads 1.27% on VDD and
1.31% on VSS, within 0.03% of the worst offsets (25, 50) and (25, 0).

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

.. table:: Worst static drop of each rail at 1.25 times peak (run release-2)

   ===== ============ ============== =========== ============== ===== =======
   Rail  Worst offset Top            Worst lane  Lane           Sum   Verdict
   ===== ============ ============== =========== ============== ===== =======
   VDD   25, 50       9.10 mV, 1.30% ``u_lane0`` 3.73 mV, 0.53% 1.83% pass
   VSS   25, 0        9.29 mV, 1.33% ``u_lane0`` 3.12 mV, 0.45% 1.77% pass
   limit              2.25%                      0.75%          3%
   ===== ============ ============== =========== ============== ===== =======

.. table:: Top's drop at each bump offset, summed with the worst lane, at 1.25 times peak (run release-2)

   ============ ====== ===== ====== ===== ======= =======
   VDD bump, um VDD mV VDD   VSS mV VSS   Sum VDD Sum VSS
   ============ ====== ===== ====== ===== ======= =======
   0, 0         7.74   1.11% 6.94   0.99% 1.64%   1.44%
   0, 25        6.68   0.95% 7.86   1.12% 1.49%   1.57%
   0, 50        6.73   0.96% 8.12   1.16% 1.49%   1.61%
   0, 75        7.52   1.07% 7.25   1.04% 1.61%   1.48%
   25, 0        8.70   1.24% 9.29   1.33% 1.78%   1.77%
   25, 25       9.04   1.29% 9.04   1.29% 1.82%   1.74%
   25, 50       9.10   1.30% 8.79   1.26% 1.83%   1.70%
   25, 75       8.89   1.27% 9.17   1.31% 1.80%   1.76%
   50, 0        6.73   0.96% 8.12   1.16% 1.49%   1.61%
   50, 25       7.52   1.07% 7.25   1.04% 1.61%   1.48%
   50, 50       7.74   1.11% 6.94   0.99% 1.64%   1.44%
   50, 75       6.68   0.95% 7.86   1.12% 1.49%   1.57%
   75, 0        9.10   1.30% 8.79   1.26% 1.83%   1.70%
   75, 25       8.89   1.27% 9.17   1.31% 1.80%   1.76%
   75, 50       8.70   1.24% 9.29   1.33% 1.78%   1.77%
   75, 75       9.04   1.29% 9.04   1.29% 1.82%   1.74%
   ============ ====== ===== ====== ===== ======= =======

.. table:: Each lane at its own power, fed where the top's M7 crosses its M6, at 1.25 times peak (run release-2)

   =========== ============== ============================= ============== =============================
   Lane        VDD            Worst VDD pin                 VSS            Worst VSS pin
   =========== ============== ============================= ============== =============================
   ``u_lane0`` 3.73 mV, 0.53% ``rebuffer544`` (132.5, 85.6) 3.12 mV, 0.45% ``rebuffer271`` (148.8, 86.4)
   ``u_lane1`` 3.64 mV, 0.52% ``rebuffer544`` (132.5, 85.6) 3.12 mV, 0.45% ``rebuffer271`` (148.8, 86.4)
   ``u_lane2`` 3.72 mV, 0.53% ``rebuffer544`` (132.5, 85.6) 3.04 mV, 0.43% ``rebuffer271`` (148.8, 86.4)
   ``u_lane3`` 3.67 mV, 0.53% ``rebuffer544`` (132.5, 85.6) 3.11 mV, 0.44% ``rebuffer271`` (148.8, 86.4)
   =========== ============== ============================= ============== =============================

.. table:: Worst instances that draw power in each rail's worst analysis, lanes in their own coordinates, at 1.25 times peak (run release-2)

   =========== ============= ====================================== ======================= ============== ====
   Level, rail Analysis      Instance                               Master                  At, um         mV
   =========== ============= ====================================== ======================= ============== ====
   top, VDD    offset 25, 50 ``_16161_``                            ``INVx1_ASAP7_75t_R``   (365.6, 192.5) 9.10
   top, VDD    offset 25, 50 ``_20813_``                            ``AO332x1_ASAP7_75t_L`` (364.9, 192.5) 9.06
   top, VDD    offset 25, 50 ``u_out_if.queue_q[0][158]$_DFFE_PP_`` ``SDFHx1_ASAP7_75t_L``  (364.9, 192.5) 9.06
   top, VDD    offset 25, 50 ``_20804_``                            ``AO32x1_ASAP7_75t_L``  (364.4, 192.5) 8.95
   top, VDD    offset 25, 50 ``_20803_``                            ``AO32x1_ASAP7_75t_L``  (364.0, 192.5) 8.86
   top, VSS    offset 25, 0  ``_16162_``                            ``INVx1_ASAP7_75t_R``   (365.6, 192.8) 9.29
   top, VSS    offset 25, 0  ``_20813_``                            ``AO332x1_ASAP7_75t_L`` (364.9, 192.8) 9.25
   top, VSS    offset 25, 0  ``u_out_if.queue_q[0][159]$_DFFE_PP_`` ``SDFHx1_ASAP7_75t_L``  (364.9, 192.8) 9.24
   top, VSS    offset 25, 0  ``_20804_``                            ``AO32x1_ASAP7_75t_L``  (364.4, 192.8) 9.13
   top, VSS    offset 25, 0  ``_20803_``                            ``AO32x1_ASAP7_75t_L``  (364.0, 192.8) 9.04
   lane, VDD   ``u_lane0``   ``rebuffer544``                        ``BUFx5_ASAP7_75t_R``   (132.5, 85.6)  3.73
   lane, VDD   ``u_lane0``   ``rebuffer561``                        ``BUFx5_ASAP7_75t_R``   (132.7, 85.6)  3.73
   lane, VDD   ``u_lane0``   ``rebuffer354``                        ``BUFx4_ASAP7_75t_R``   (132.1, 85.6)  3.59
   lane, VDD   ``u_lane0``   ``rebuffer364``                        ``BUFx4_ASAP7_75t_R``   (132.2, 85.6)  3.59
   lane, VDD   ``u_lane0``   ``rebuffer526``                        ``BUFx5_ASAP7_75t_R``   (132.9, 85.6)  3.54
   lane, VSS   ``u_lane0``   ``rebuffer271``                        ``BUFx4_ASAP7_75t_R``   (148.8, 86.4)  3.12
   lane, VSS   ``u_lane0``   ``rebuffer288``                        ``BUFx4_ASAP7_75t_R``   (148.6, 86.4)  3.10
   lane, VSS   ``u_lane0``   ``rebuffer306``                        ``BUFx4_ASAP7_75t_R``   (148.2, 86.4)  3.07
   lane, VSS   ``u_lane0``   ``rebuffer299``                        ``BUFx4_ASAP7_75t_R``   (149.0, 86.4)  3.04
   lane, VSS   ``u_lane0``   ``rebuffer308``                        ``BUFx4_ASAP7_75t_R``   (148.0, 86.4)  3.03
   =========== ============= ====================================== ======================= ============== ====

Both rails stay inside the 3% total at every offset, with 1.83% at the
worst, the top inside its 2.25% and each lane inside its 0.75%. The lanes
differ only in their power, and each has its worst cells in the same place,
the repair buffers just north of the banks in the gap between ``u_s0b`` and
``u_s1b``, where the lane's M5 straps every 2.7 um hold them to 0.53%.

.. image:: ../runs/ntt_engine_ir.png
   :width: 640
   :alt: drop maps of the top at the worst offset of each rail

In the top the worst cells sit at the east edge of the spine, among the
output interface's queue registers and their buffers, which stand beside
the pins with no lane under the bump's reach. Then come the lanes' pins:
``u_lane3``, the south-east lane, reads 4.14 mV at its pins on VDD. The maps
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

Release 1.2
-----------

The ECO of release 1.2 leaves the grid and the bumps as they are and adds
about 250 cells to the top. ``make eco-check-ir`` on the ECO'd engine
(commit ``abc527c``)
gives the same worst figures at 1.25 times peak as release 1.1: top 1.33%,
lane 0.53%, worst sum 1.83% over the 16 bump offsets (run release-3).

Release 2.0
-----------

Release 2.0 keeps the grid and the bump map and respins the cells of both
levels. ``make ir`` on its layouts gives, at 1.25 times peak over the 16
bump offsets, a worst top drop of 1.27% (limit 2.25%), a worst lane drop
of 0.47% (limit 0.75%) and a worst sum of 1.70% (limit 3%), at the
offset (75, 75) um (run release-5). The sign-off's own analysis at peak
read the top at 1.01% on VDD and 0.85% on VSS and the lane at 0.23% and
0.29%.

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
