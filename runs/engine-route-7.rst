Engine with sharp clock edges, no overflow and repairs to limits only
=====================================================================

What was run
------------

``make engine-final engine-bumps`` at 8 threads in a build folder of its
own, on the lane of run lane-route-6, after the changes of runs
engine-congestion-1 and lane-route-6, then ``make clock-slew``, ``make
outline`` and ``make flat-timing`` on the result. Three tries before this
one decided the clock fixes:

1. With the clock-path limit in the constraints the top's tree met 60 ps,
   but the flat check read the macro clock gates' outputs at 68 to 71 ps
   at SS, in the lanes and at the reorder-buffer banks alike. An ICGx5
   into a macro's 25 fF clock pin is too weak, so every macro gate is now
   an ICGx8DC.
2. The larger gates then loaded the reorder buffer's own branch: its first
   delay buffer, a BUFx4, gave 28 registers 79 ps at SS. That buffer is
   now a BUFx12f.
3. The lane's six new gates on one branch buffer read 62 to 69 ps at their
   clock inputs (run lane-route-6), and a lane pair buffer first shared its
   name with its net, which synthesis's netlist reader refused.

The layout tool's noise cures were turned off between the first try and
this one: at global route ``repair_design`` had inserted 3,046 buffers for
397 slew violations and 129 long wires, and the rest of the 2,832 nets it
repaired were ``net(s) into or over blocks that need sharper edges``. With
the cures off it inserted about 50.

Results
-------

================================= ==================== ====================
Figure                            Release 1.0          This run
                                  (engine-route-6)
================================= ==================== ====================
flow setup SS / hold FF           +43.8 / +8.1 ps      +70.0 / +8.9 ps
worst clock-path slew, SS, flat   75.9 ps, 612 pins    55.9 ps, none over
                                  over 60 ps
global route overflow             191 edges            none
shapes outside the outline        270 (M9)             none
instances (taps and fill aside)   22,462               19,083
hold cells                        1,024                873
setup repair                      4,571                3,846
slew and wire repair              3,264                277
router markers after fill         0                    0
================================= ==================== ====================

The release 1.0 flow figures are from its final stage report. The sign-off
of this layout is run engine-signoff-8.
