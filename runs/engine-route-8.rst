Engine rebuilt with the reset buffers and the test-mode repair
==============================================================

``make engine-final`` at 8 threads on commit 3efd860, in a build folder of
its own on the lane of run lane-route-6; the release run's clean build
(run release-2) reproduced it.

After the sign-off of run engine-route-7's layout failed its electrical
check (run engine-signoff-8), the global-route stage buffers each reset at
its pin and repairs the ``scan_en`` and ``test_mode`` trees with their case
analysis lifted, inside the first incremental session. The first route is
unchanged and ends without overflow, and the rest of the layout moves
little:

================================= ==================== ====================
Figure                            05e0311              3efd860
================================= ==================== ====================
flow setup SS / hold FF           +70.0 / +8.9 ps      +70.1 / +8.9 ps
worst clock-path slew, SS, flat   55.9 ps              59.99 ps at
                                                       ``u_xbar.rob_wdata[522]``
instances (taps and fill aside)   19,083               19,094
port buffers                      10                   11
slew and wire repair              277                  287
global route overflow             none                 none
router markers after fill         0                    0
================================= ==================== ====================

The clock-path slew at the slow corner now meets the 60 ps limit with
0.01 ps to spare, at a leaf of the register tree whose route moved beside
the new buffers; it is the layout's tightest figure.
