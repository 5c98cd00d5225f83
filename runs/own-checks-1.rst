Own checks on the final layouts
===============================

What was run
------------

``make xcheck latency vt-share scan-shift bist-netlist flat-timing power ir``
at 8 threads on the layouts of runs lane-route-4 and engine-route-5 (the
engine with its scan inputs routed wide), then ``make checks-bad``, each
check on its broken input. Earlier builds of the same session gave the same
results within a few ps and a few hundredths of a percent.

Results
-------

============== ==================================================== =======
Check          Result                                               Verdict
============== ==================================================== =======
xcheck         no control output unknown after the resets           pass
latency        6 cycles from stripe read to write                   pass
vt-share       0 SLVT among 136,362 instances (lane 26,431 x 4,     pass
               engine 30,638)
scan-shift     lane chains 1,091 and 1,092 flops, engine chains     pass
               1,339 to 1,342 stages, each with its polarity
bist-netlist   BIST busy 2,561 core cycles with every flag clear,   pass
               and the TAP run, on the netlists of both levels
flat-timing    registers +62.8 / +29.1 ps at SS, +10.0 ps hold at   pass
               FF, ports -64.5 ps setup at SS (reported)
power          idle 1.064 mW against 88.209 mW at peak, 1.21%       pass
ir             sum of the levels at most 1.89% (VDD, VDD bump at    fail
               75, 25 um), top at most 1.08%, lane 0.81% VDD
               against its 0.75% share
============== ==================================================== =======

The flat session's port paths miss because the constraints' mean clock
arrival then takes in the lanes' registers, which are clocked earlier than
the top's, so the budgets count from a lane register. Across the lane
boundary the worst path has +91.3 ps (lane to top) and inside a lane the
figures equal the lane's own run. Eleven endpoints are unconstrained in
func and mbist, the first scan flops of the lanes' chains behind the cut
scan inputs.

In the idle window the clock tree is 55% of what is left, 0.58 mW, almost
all of it the top's tree from the port to the branch gates. At peak the
lanes take 90% of the standard-cell power.

The IR check draws each bank's 3 mW in the share of cycles that access it
(16 banks in 97% of cycles, the reorder buffer's about 25%, the twiddle
banks 3% and 0%), 176 mW at 1.25 times peak with the lanes. The lane is fed
only where the top's M7 crosses its M6, and its worst cells are those just
north of the banks in the gap between u_s0b and u_s1b (133.6, 85.6 um),
0.81% on VDD. The sign-off command, which feeds the lane over its whole
pins, reads 0.54% at peak there (0.68% at 1.25 times). The miss is listed
in ``signoff/pending``.

Broken inputs
-------------

Every ``-bad`` target was refused: an unknown ``in_ready`` (xcheck), a
nine-cycle butterfly, half the cells SLVT, one flop cut out of a lane chain
(seen at both levels), banks that can't hold an all-ones word (every BIST
flag set), a 700 ps clock (registers -174.7 ps at SS), the peak window
given as the idle one (100%), and one bump source a net (drop far over
every limit). The
broken-chain test first stopped on the rebuilt lane, where the 100th
flop's output fed no scan input directly, and now takes the first flop from
there on that does. Since the IR check fails on the good input too, its
broken input shows only that the check still reads its sources.

Not checked
-----------

The netlist simulations run without delays, so the lockup latches are not
tried against clock skew. Power counts no glitches. The macros' power and
timing rest on their typical-only model, so power and IR are estimates.
