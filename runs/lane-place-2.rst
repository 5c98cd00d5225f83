Lane placement on the revised lane RTL
======================================

What was run
------------

``make lane-place`` again after the lane RTL grew to 4,367 registers
(23,084 cells after synthesis, against 24,865 before). The flow was the
same as in the first run, with the lane width now held to an odd multiple
of 24 nm so that the engine's mirrored lanes keep their M5 pins on track.

Floorplan
---------

::

  die 177.480 x 136.350 um, ratio 1.302
  core 175.284 x 134.190 um, 497 rows of 3246 sites
  cells 3776.5 um2 with 4367 flops at scan size, grown by 1.10 for placement
  macros 8426.9 um2, taps 102.9 um2 (3528)
  pin channels 17.982 um, east strip 21.018 um

Results
-------

======================== ============= =============
Figure                   First run     This run
======================== ============= =============
Die (um)                 178.4 x 137.2 177.5 x 136.4
Cells (no taps, macros)  26,127        24,894
Scan flops               4,043         4,367
Worst setup slack        +73.3 ps      +87.1 ps
Total negative slack     0             0
Worst hold slack         -7.2 ps       -5.8 ps
Utilization after place  53.1%         53%
======================== ============= =============

The worst paths are still the multiplier's first stage, from the operand
registers into the leaf products. The macro read paths into the read
registers have at least 199 ps::

  u_s1a.u_macro/rd_out[74] (fakeram_256x128)      239.80  239.80
  _42941_/Y (AO332x1_ASAP7_75t_R)                  140.41  553.78
  v_q[74]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)                  651.29
  slack (MET)                                               199.32

The four chains hold 1,092 flops each and need no lockup latch. The
listing is ``build/lane/scan_chains.txt``.

No placement guidance was given to the read registers, since the timing-
driven placer already leaves their paths with this much room.

The tap allowance in the outline was then set to the 2.7% of the cells'
area that this floorplan measured, in place of 3.5%. That run
(``lane-place-3``) has a die of 177.240 x 136.350 um at 54.0% planned, and
+80.7 ps, 0 TNS and -5.7 ps of hold, within the spread that a small change
of outline gives.

Not checked
-----------

Hold with a real clock tree, routing, and SLVT use (none is used). The
chains were not shifted in simulation.
