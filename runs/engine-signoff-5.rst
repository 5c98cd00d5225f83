Engine sign-off, fourth and fifth whole runs
============================================

Both runs used ``--record``, with the lane's fourth whole run
(lane-signoff-4, ``SIGNOFF PASS`` on the lane of run lane-route-4) in the
command's own folder.

Fourth run
----------

On the engine with M7 at 5.4 um over the lanes, every check passed but
one::

  FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 41 pins over; worst rebuffer390/A 0.3634 ns
          (at most 0.32), u_out_if.held_data_q[69]$_DFFE_PP_/SE 0.3634 ns
  PASS  drc          3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL ntt_engine (not signed off): 29 passed; failed: electrical

The pins are the scan enable's in the output interface, where the flow had
seen none over the limit. Repair at global route now keeps 25% off the
limit, and the scan inputs route wide down the channel (run
engine-route-5).

Fifth run
---------

::

  PASS  crossings    13 of 13 items passed
  PASS  slack        72 of 72 items passed
  PASS  electrical   19 of 19 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ntt_engine: 30 passed; not applicable: frozen, antenna,
  faults, record

================================ ==================================
Figure                           Engine
================================ ==================================
Setup slack, SS                  +15.5 ps
Hold slack, FF                   +12.6 ps
Clock latency, SS; skew          512.5 ps; 58.8 ps
Worst register clock pin slew    29.9 ps at the typical corner
Static IR drop, VDD / VSS        1.02% / 0.83% at peak, limit 1.8%,
                                 VDD bump at (75, 25) um
Power at the peak window         147.0 mW with the lanes and macros
Standard-cell area of the top    3,864.1 um2
Coverage, lines / branches       99.2% / 97.2%
Mutants caught, all / control    28 of 30 / 15 of 20
Synthesized cells, both levels   106,439
================================ ==================================

The DRC deck ran on 274 of the die's 1,369 windows, as the command does at
this size, and 315,040 markers lie in 16 rules that stock blocks break too,
which it does not judge. LVS traced the metal to the cells' pins, since the
kit has no LVS deck, and took the banks as their LEF pins. Power and IR rest
on the macros' typical-only Liberty and are estimates. The project's own IR
check at 1.25 times peak over all bump offsets is run outside the command
(run own-checks-1).
