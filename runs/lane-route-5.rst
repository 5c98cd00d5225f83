Lane with M5 straps every 2.7 um
================================

What was run
------------

``make lane-final lane-views THREADS=8`` from the grid stage, after the
lane's M5 straps went from 5.4 to 2.7 um (run lane-grid-1). Nothing else
in the lane changed. The whole sign-off on it is run lane-signoff-5.

Results
-------

============================== ============== ==============
Figure                         lane-route-4   This run
============================== ============== ==============
Setup slack, slow (flow)       +62.8 ps       +48.4 ps
Hold slack, fast (flow)        +10.0 ps       +9.9 ps
Least macro tap, slow          120.2 ps       128.9 ps
Register skew, slow            7.3 ps         11.6 ps
Insertion mean, slow           264.2 ps       274.2 ps
Hold buffers                   1,272          1,300
Cells (no taps, fill, macros)  26,425         26,315
M5 use at global route         17.4%          18.2%
Global route overflow          115 edges      90 edges
Router markers                 0              0
Design area                    12,643 um2     12,649 um2
============================== ============== ==============

Setup lost 14 ps in the flow's figure, most of it on the register tree's
10 ps longer insertion, and stays well above the 10 ps margin. The second
global route leaves some overflow on M6, as before, and detailed routing
ends with no markers.

Sign-off (run lane-signoff-5)
-----------------------------

::

  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 0.30543 % (at most 0.6), 2.14 mV at rebuffer349 (132.705, 85.59)
          drop/VSS 0.23214 % (at most 0.6), 1.62 mV at clkbuf_3_2__f_clk (105.57, 122.58)
  SIGNOFF PASS ntt_lane: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

============================== ================ ================
Figure                         lane-signoff-4   lane-signoff-5
============================== ================ ================
Setup slack, SS                +79.5 ps         +64.2 ps
Hold slack, FF                 +9.6 ps          +9.5 ps
IR drop at peak, VDD / VSS     0.54% / n.r.     0.31% / 0.23%
Power at peak                  32.8 mW          32.9 mW
Cell area                      4,113 um2        4,119 um2
============================== ================ ================

The sign-off command feeds the lane over all its M6 pins, so its drop is
lower than the project's own analysis, which feeds only the crossings with
the engine's M7 (``make ir``, run own-checks-2).
