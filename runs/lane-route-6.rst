Lane with clock edges within 60 ps at every corner
==================================================

What was run
------------

``make lane-final lane-views`` at 8 threads in a build folder of its own,
after the constraints gained the clock-path transition limit of 60 ps
(``set_max_transition -clock_path``), then ``make clock-slew`` on the
result. Before the change, the same check on the lane of release 1.0
(run lane-route-5) read::

  ntt_lane SS func pins 4750 ... worst 78.06 limit 60.0 pin clk_macro_buf/A over 149

The 149 pins over the limit were of three kinds: the clock port's net,
driven by the constraints' BUFx4 into two long branches (78 ps at
``clk_macro_buf/A``), 137 leaf buffer inputs on the tree's third level,
whose buffers each drove 25 to 32 leaf buffers (60 to 68 ps), and the six
macro clock gates' outputs, an ICGx5 into a macro's 25 fF clock pin (69 to
76 ps).

Fixes, in the order they were tried
-----------------------------------

1. With the limit in the constraints the tree builder aims at 60 ps on
   every level. It built 96 buffers with leaf clusters of about 55
   registers, where it had built 177, and no inner pin was over the limit.
2. One BUFx12f at the clock pin now drives both branches, so each gains the
   same delay, and the macro tap loop sets the register tree's delay after
   it as before (125 ps at SS with four delay buffers).
3. The macro gates are ICGx8DC, same function and pins. Their outputs then
   met the limit, but the six larger clock inputs on the one branch buffer
   read 62 to 69 ps. Each pair of gates now takes the clock from a buffer
   between them. Its first net took the buffer's own name, which
   synthesis's netlist reader refused in sign-off's power check, so the
   nets are named apart.
4. Global route held 25% of M6 back, and its last pass overflowed by 64
   edges (90 in release 1.0) on M6 over the S0B and S1B pair, where M6 is the only horizontal
   layer and no cell pins need its tracks. M6 now keeps none back, and both
   passes end without overflow (the flow fails the stage on any, run
   engine-congestion-1).

The router's noise cures (buffers on nets into and over macros that answer
no sign-off check) are off at both levels; in the lane they had added only
five buffers.

Results
-------

================================= ================== ==================
Figure                            Release 1.0        This run
                                  (lane-route-5)
================================= ================== ==================
worst clock-path slew, SS         78.1 ps, 149 over  49.1 ps, 0 over
worst clock-path slew, FF / TT    50.2 / 58.7 ps     37.8 / 38.8 ps
flow setup SS / hold FF           +48.4 / +9.9 ps    +62.5 / +8.4 ps
tree cells                        188                145
global route overflow, last pass  90 edges           0
instances (taps and fill aside)   26,321             26,213
hold cells                        1,300              1,051
router markers after fill         0                  0
================================= ================== ==================

The sign-off of this lane is run lane-signoff-7.
