Lane route with the bank enables held in reset
==============================================

What was run
------------

``make lane-final lane-views`` after the lane began to gate its bank
enables with ``rst_n`` (``macro_rd = macro_rd_q & rst_n``). The enable
registers are cleared only at the first clock edge in reset, and in the
engine's gate-level runs from a random start state a bank saw a read and a
write together before that edge (run engine-signoff-1).

The first try missed setup on the new path from ``rst_n`` to the macro
clock gates::

  u_s1a.u_gate.u_icg/ENA  rst_n  setup  slow  -17.5 ps
  562.50  850.68 ^ input external delay     (60% of the period, at the mean arrival)
          1001.40 ^ u_s1a.u_gate.u_icg/CLK  (macro branch, 190 ps ahead of the registers)

The input budget counts from the registers' mean clock arrival, and the
macro gates are clocked about 190 ps ahead of it, so 60% outside leaves the
gate almost nothing. The top drives ``rst_n`` from its reset register and
synchronizer through buffers alone, so the lane now gives ``rst_n`` 45% of
the period outside and keeps 60% for every other port.

On the way, the clock tree script's loop that inserts delay buffers ahead
of the tree's root stopped after inserting the fourth buffer without
timing it, and failed on the third's figure (89.7 ps against the 105 ps
target). It now measures after every buffer: 116.7 ps with four.

Results
-------

============================== ============== ==============
Figure                         lane-route-3   This run
============================== ============== ==============
Setup slack, slow (flow)       +81.3 ps       +62.8 ps
Hold slack, fast (flow)        +12.6 ps       +10.0 ps
Least macro tap, slow          109.5 ps       116.7 ps
Register skew, slow            8.0 ps         7.3 ps
Hold buffers                   1,442          1,272
Router markers                 0              0
Cells (no taps, fill, macros)  26,364         26,431
Design area                    12,629 um2     12,643 um2
Outline                        177.24 x       177.288 x
                               136.35 um      136.35 um
============================== ============== ==============

The outline follows from the synthesized area at 54% and 1.3:1, so it grew
by 48 nm. The lane's whole sign-off on this layout is run lane-signoff-3.
Later rebuilds of the lane (a changed stamp, then an assertion that only
simulation reads) gave a DEF, netlist, GDS and views identical byte for
byte to this run's.
