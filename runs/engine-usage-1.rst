Routing usage past the reorder-buffer banks
===========================================

The rows below the two banks next to the crossbar (``u_rob.g_bank[0]`` at
x 103.0 to 119.8 um and ``g_bank[2]`` at x 246.8 to 263.5 um, both from
y 141.5 um) and the lanes' north edge at 136.35 um are the engine top's
tightest routing. Run engine-congestion-1 showed where that area overflowed
before the fix and that nothing overflows after it. This run measures how
full it is: demand over capacity in each gcell and layer, for release 1.1's
engine and again after the stall counter ECO.

What was run
------------

``make congestion-usage`` (``flow/usage.mk``, at 4 threads) with the
scripts that the commit of this record adds, on a checkout of ``503e88c``
whose release 1.1 engine and ECO'd engine ``make`` had built byte for byte
as run release-3. It starts six short sessions of the layout tool and then
``scripts/congestion_usage.py`` on each of four states. The whole target
took 2.6 minutes and wrote the CSV files, summaries and pictures to
``build/usage/``. The committed pictures are copies of its
``engine_usage_1_1.png`` (release 1.1's global route, where the 5% reserve
is judged), ``engine_usage_1_1_wires.png`` and ``engine_usage_eco_wires.png``
(the routed wires before and after the ECO, the pair that compares).

.. image:: engine_usage_1_1.png
   :width: 420
   :alt: usage of release 1.1's global route, whole engine and the rows below banks 0 and 2

.. image:: engine_usage_1_1_wires.png
   :width: 420
   :alt: usage of release 1.1's routed wires, the ECO's start

.. image:: engine_usage_eco_wires.png
   :width: 420
   :alt: usage of the ECO'd engine's routed wires

Method
------

After a route the router keeps, for each gcell (0.57 um, 643 x 643 on the
engine) and layer, the layer's track count and the tracks taken. The tracks
taken include those lost to macros, supply straps, the 5% reserve and any
wires already in the database. We read both numbers out of the database.
A second route of the same database, with its signal wires removed and
every net skipped, gives the loss alone. Capacity is the track count less
that loss, and demand is what the route takes beyond it. Usage is demand
over capacity, per gcell and per layer from M2 to M7, and the map colours
each gcell by the highest usage of the six layers.

Four states were measured:

=============================== ==========================================================
State                           What the router holds
=============================== ==========================================================
release 1.1, global route       the global route stage's first route, run again on its
                                input (``4_1_cts.odb``) with the stage's layers,
                                adjustments and ``scan_port`` rule
release 1.1, routed wires       the wires of ``6_final.odb`` as the router counts them (a
                                route with every net skipped and the wires kept), which is
                                the ECO's start
ECO, after its global route     the grid that the ECO's global route step saved in
                                ``7_5_grt.odb``: release 1.1's wires that it kept, and the
                                global routes of the nets that it changed
ECO, routed wires               the ECO's ``6_final.odb``, as for release 1.1
=============================== ==========================================================

OpenROAD was tried first. Its heatmap dump (``gui::dump_heatmap``), run
without a display on the DEF, found no data in its routing congestion
source. Its own global route of the same DEF took a different route (M4
demand 168,088 against the stage's 232,664, M7 11,211 against 108,572),
so the maps use the layout tool's own grid.

The rerun of release 1.1's route printed a congestion table equal to the
stage log's in every figure, at 4 threads where the stage ran at 8. The
script holds its per-gcell totals to that table with a tolerance of 1%:

======= ========= ========= ======= ======== ======== =======
Layer   Resource  Log       Diff    Demand   Log      Diff
======= ========= ========= ======= ======== ======== =======
M2      917,571   915,638   +0.21%  126,044  125,925  +0.09%
M3      1,152,887 1,152,587 +0.03%  177,242  177,171  +0.04%
M4      842,573   842,916   -0.04%  231,685  232,664  -0.42%
M5      1,141,440 1,143,549 -0.18%  139,354  140,641  -0.92%
M6      874,964   873,720   +0.14%  331,520  331,475  +0.01%
M7      2,480,859 2,477,167 +0.15%  108,611  108,572  +0.04%
======= ========= ========= ======= ======== ======== =======

Resource differs by at most 0.21%, since the grid gives the last column and
row a capacity that has no edge behind it, and the route opens gcells at
macro pins that the route without nets leaves closed. M4 and M5's demand
most likely reads low because the route raised the track count of 520 M4
gcells (at the banks' edges, x 85 to 280 um, y 141 to 225 um) and of 196 M5
gcells (in the row at y 136.2 um, x 120 to 246 um) above the layer's pitch,
and the script counts demand against the loss of the route without nets, not
against those added tracks. At 242 M4 gcells and 24 M5 gcells next to macro
pins the route took fewer tracks than the route without nets lost, and the
script takes their demand as zero. For the other three states only the
capacity is held to the logs (the stage log and the empty route's own),
because neither the ECO's global route step nor a count of wires prints a
table of demand. ``make congestion-usage-bad`` raises M4's demand in a copy
of the stage log by a tenth, and the script refuses it::

  congestion usage: totals differ from the route log by more than 1%: M4 demand 231685 against 255930 in build/usage/bad/5_1_grt.log
  congestion-usage-bad: refused, as it must be

Results
-------

No gcell of any state is over capacity. A 0.57 um gcell holds only 8 to 16
tracks, so many gcells are exactly full, and the share of gcells above 90%
says more than the peak. In the rows below banks 0 and 2 (x 100 to
270 um, y 136 to 145 um) the shares of gcells above 90% and at 100% are:

======= ============== ============== ============== ==============
Layer   1.1 global     1.1 routed     ECO global     ECO routed
        route          wires          route step     wires
======= ============== ============== ============== ==============
M2      13.3% / 8.4%   2.6% / 1.3%    2.2% / 0.3%    3.9% / 1.8%
M3      0.1% / 0.1%    0.2% / 0.0%    0.2% / 0.0%    0.3% / 0.0%
M4      12.5% / 8.1%   8.3% / 3.2%    7.0% / 0.2%    10.7% / 4.3%
M5      0.0% / 0.0%    1.7% / 0.9%    0.8% / 0.0%    1.7% / 0.9%
M6      1.5% / 1.5%    7.7% / 7.7%    0.6% / 0.6%    9.0% / 9.0%
M7      0.0% / 0.0%    0.2% / 0.2%    0.0% / 0.0%    0.2% / 0.2%
======= ============== ============== ============== ==============

The peak gcell of each layer in the same rows, with its centre in um:

======= ===================== ===================== ===================== =====================
Layer   1.1 global route      1.1 routed wires      ECO global route step ECO routed wires
======= ===================== ===================== ===================== =====================
M2      100% (256.8, 137.1)   100% (119.4, 141.1)   100% (120.0, 138.8)   100% (120.0, 141.1)
M3      100% (120.0, 141.1)   93.3% (242.5, 143.9)  93.3% (242.5, 143.9)  93.3% (242.5, 143.9)
M4      100% (260.8, 141.1)   100% (263.6, 141.1)   100% (121.1, 138.2)   100% (263.6, 141.1)
M5      100% (248.8, 137.1)   100% (102.3, 142.8)   90.9% (263.6, 144.5)  100% (245.4, 142.2)
M6      100% (108.0, 143.4)   100% (254.5, 143.9)   100% (254.5, 138.8)   100% (254.5, 143.9)
M7      100% (266.5, 137.7)   100% (246.5, 141.6)   87.5% (245.4, 144.5)  100% (246.5, 141.6)
======= ===================== ===================== ===================== =====================

In release 1.1's global route the rows below the banks are full on M2 and
M4, where the wires into the banks' pin channels run, and the map shows
them as the two yellow spots at the south ends of banks 0 and 2. Over the
banks M6 carries the buses at 89% on average in the window that the stage
log names as its tightest area, (107.2, 142.5) to (109.4, 144.8) um, and
at 100% in its fullest gcells. The router's own figure for that window
uses a measure of what detailed routing can fill, which we did not
reproduce. The rows above the banks (y 222 to 231 um) are less full, with
5.5% of M2 and 5.0% of M4 above 90%.

Detailed routing moved demand off M2 onto M4 to M6, and in release 1.1's
routed wires 7.7% of M6 in the rows below the banks is full, against 11.0%
in the rows above. The ECO made the rows below a little fuller. Between
release 1.1's wires and the ECO's, the share above 90% went from 2.6% to
3.9% on M2, 8.3% to 10.7% on M4 and 7.7% to 9.0% on M6, and nothing went
over. We have not traced which of the ECO's nets account for it. The ECO's
global route step reads lower than both, because the 1,168 nets that it
changed had lost their wires and held only global routes there. That state
can't be compared with the routed wires or with release 1.1's global route.

Not done
--------

- The incremental routes that release 1.1's global route stage ran after
  its repairs are not mapped. The map is the stage's first route, the one
  that its congestion table describes.
- The demand of the routed wires and of the ECO's global route step is
  checked against no log, and only its capacity is.
- Demand at the 716 gcells where the route added tracks above the pitch
  may read low by up to the added tracks.
- The picture of the ECO's global route step stays in ``build/usage/`` and
  is not committed, since that state compares with no other.
- ``make congestion-usage-bad`` needs ``make congestion-usage`` first and
  is not among the checks of ``make checks-bad``.
