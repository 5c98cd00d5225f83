Engine global route without overflow
====================================

What was run
------------

``make engine-grt`` in build folders of their own, each on the placed
lane of release 1.0 (run lane-route-5) and at 4 or 8 threads, to find why
the engine's last global route left 191 edges of overflow on M2 and M4
at about (261, 139) um, and then the same stages with the new lane of run
lane-route-6. Each variant was judged on the router's overflow after its
third and last pass and on the global-route slack. The congestion report of
each pass lists the gcells over capacity with the nets through them.

Cause
-----

The map of release 1.0 (``engine_congestion_1_0.png``) shows two spots, in
the rows below bank 1 and bank 2, the banks next to the crossbar, between
the banks' south edge (141.5 um) and the lanes' north edge (136.35 um). The
nets through them were, in this order:

- the read data of the west and east banks on their way to the unload
  multiplexer and the BIST compare in the middle of the spine. A macro's
  read data pins take the lower 37 um of its pin edge, so with every bank
  upright all 1,024 read data wires left by the south mouths of the pin
  channels,
- the round-0 results of lanes 2 and 3 for the far pairs (banks 4, 5 and
  6, 7), which pass the near pair, and
- repair buffers and the logic of ``out_if`` that the placer and the
  legalizer put into those 5 um rows, whose pins take M2.

Over a bank only M5 to M7 are free, so these rows and M6 over the bank are
the only ways past it.

Variants
--------

========================================== =============== =============== ===============
Variant (cumulative where marked +)        Last route      Setup SS, ps    Hold FF, ps
                                           overflow edges  (global route)  (global route)
========================================== =============== =============== ===============
release 1.0 (build of ``86ffc39``)         191             +32.3           +5.5
rows above and below the banks kept free   78              +21.1           +1.3
of placed cells (soft blockages)
banks paired by a north and a south lane,  69              +8.9            +1.2
no blockages
+ far pairs flipped north to south         76              +31.0           -1.1
original pairs, far pairs flipped          93              +3.6            +4.5
paired, flipped, rows kept free            47              +48.5           -2.7
+ 10% held back on M2 to M7 (from 15%)     0               +3.8            -8.9
  the same with a slew margin of 10%       4               +34.1           -3.7
with the new lane and the router's noise   58              +29.5           +6.9
cures off, 10% held back
  5% held back                             8 (0 after the  +42.3           +3.9
                                           second pass)
  8% held back                             12              +29.8           +8.7
5%, second try on a changed lane           8               not reached     not reached
  with 100 rounds of overflow removal      8               not reached     not reached
  banks one row north                      2               not reached     not reached
  banks two rows north                     1               not reached     not reached
  blockages over the whole pair, mouths    first 0,        not reached     not reached
  included, banks two rows north           second 8
  blockages over the whole pair            first 0,        not reached     not reached
                                           second 24
  the same, repairs in incremental         0               +58.4           +10.1
  sessions (adopted)
  the same at 10% held back                first 173       not reached     not reached
========================================== =============== =============== ===============

Each row changes the layout a little, so the overflow moves by 20 to 40
edges from run to run at the same setting; the trend, not each figure,
decided. The first rows ran at 8 threads on the old lane, the middle ones
at 4, and the rows from the new lane on at 8. "not reached" marks runs
that the flow stopped at global route, since the stage now fails on any
overflow. The first route of the repaired placement always ended without
overflow, and the second, after about 3,000 changed nets of repair, did
not. Repairs now run inside incremental sessions, so only the nets they
change are routed again.

Fix
---

The floorplan now pairs each bank of a north lane with one of a south lane
(pairs 4 and 0, 5 and 1, 2 and 6, 3 and 7), so every lane writes one near
and one far pair, and stands the far pairs flipped (R180 and MX), so their
read data leave by the north mouths. The rows above and below every bank
carry a soft blockage, so the global placer leaves them to the wires.
The soft blockages cover the rows above and below each whole pair, the
mouths of its channel included. Global route keeps 5% of M2 to M5 and M7
for detailed routing, since the top's cells fill about 14% of the spine and
the rows past the banks hold none, and M6 keeps none as before. The
repairs after the first route, and the last setup repair, run inside
incremental sessions, and the stage fails if any route leaves overflow.

``engine_congestion_1_0.png`` and ``engine_congestion_1_1.png`` map the
gcells over capacity in the congestion report of release 1.0's last route
and of the adopted route (none). Run engine-route-7 records the layout.
