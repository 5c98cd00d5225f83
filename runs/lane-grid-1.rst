Lane grid study at 1.25 times peak
==================================

What was run
------------

The project's IR analysis (``flow/ir.tcl``'s commands, one session) on the
final lane of run lane-route-4 with the powers of ``u_lane2`` from run
own-checks-1, fed where the engine's M7 crosses the lane's M6. Each try
ripped up the lane's grid (``pdngen -ripup``) and built it again with one
dimension changed, on the same placement and powers, and a second session
wrote the current of every grid segment (``analyze_power_grid -enable_em``).
The scripts of the study were not kept, since the chosen grid is in
``flow/lane_grid.tcl`` and ``make ir`` measures it.

Diagnosis
---------

The stock grid reproduced ``make ir``'s figure, 5.68 mV on VDD (0.81%), at
``rebuffer338`` (133.6, 85.6) um. The average drop was 0.39 mV, so the
miss is local. Binned by 10 um, the cells' power north of the banks between
``u_s0b`` and ``u_s1b`` is twice the lane's mean: about 30 repair buffers of
7 uW each, the two bank clock gates (19 uW each) and two leaf clock buffers
(25 uW each) stand at the mouth of that pin channel. The segment currents
show where the drop is::

  M2-M3 via at (131.172, 85.590)   114 uA   the most in the lane, next 73 uA
  M5-M6 via at (136.572, 88.377)   249 uA
  M1 rail segment at 85.59 um       22 uA

The worst cell sits midway between the M5 stacks at x = 131.1 and 136.5 um,
so its current runs 2.5 um along 18 nm rails, and one stack carries the
current of a 5.4 um stretch of two rows.

Results
-------

================================= ======= ======= ============
Grid                              VDD     VSS     Note
================================= ======= ======= ============
M5 and M6 every 5.4 um (stock)    0.81%   0.72%   as make ir
M5 0.24 um wide                   n/a     n/a     not a legal M5 width
M6 0.576 um wide                  0.79%   0.70%
M6 every 2.7 um                   0.68%   0.64%   more feeds too
M5 every 3.6 um                   0.61%   0.60%
M5 every 2.7 um                   0.42%   0.37%   chosen
M5 and M6 every 2.7 um            0.34%   0.33%
================================= ======= ======= ============

M5 straps every 2.7 um meet the 0.75% share with room and leave M6, the
lane's busiest layer and its supply pin layer, as it was. Spreading the
crowded cells was not needed. The lane was then rebuilt with it (run
lane-route-5).
