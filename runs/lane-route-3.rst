Lane route with an output buffer on scan_out[1]
===============================================

What was run
------------

``make lane-final lane-views`` after the clock tree stage began to give a
BUFx2 to every output that is not driven by a buffer or an inverter, which
in this netlist is ``scan_out[1]`` alone (``lane-route-2``). Then
``signoff run signoff/ntt_lane.toml --only electrical,slack,clocks`` on
the new layout.

Results
-------

============================== ============== ==============
Figure                         lane-route-2   This run
============================== ============== ==============
Setup slack, slow (flow)       +82.6 ps       +81.3 ps
Hold slack, fast (flow)        +12.5 ps       +12.6 ps
Setup slack, sign-off, SS      +90.8 ps       +93.1 ps
Hold slack, sign-off, FF       +12.4 ps       +12.5 ps
Least macro tap, slow / fast   110.5 / 66.0   109.5 / 65.5
Register skew, slow            8.1 ps         8.0 ps
Worst clock pin slew, typical  54.4 ps        54.9 ps
Hold buffers                   1,472          1,442
Router markers                 0              0
Cells (no taps, fill, macros)  26,541         26,364
Design area                    12,648 um2     12,629 um2
============================== ============== ==============

Electrical now passes every item (``port_buffers`` included), and slack
and clocks pass theirs. Each of the three still fails on its pending row,
which no longer covers a failure.

Not checked
-----------

The whole sign-off was not run again on this layout. Its DRC, LVS,
routing and equivalence results are those of ``lane-route-2``, whose
layout differs by the one buffer and the repairs around it.
