Own checks on the final layouts
===============================

The project's own checks as ``make signoff`` runs them, from a clean
checkout of commit 86ffc39 at 8 threads, on the layouts of runs
lane-route-5 and engine-route-6, which that build reproduced byte for byte.
Every check passed.

================================ ======================== ========================
Check                            own-checks-1             own-checks-2
================================ ======================== ========================
Four-state reset (``xcheck``)    pass                     pass, 999 core cycles
Butterfly latency                6 cycles                 6 cycles
SLVT share                       0% of 136,362            0% of 127,746
Scan shift                       4 lane and 16 engine     the same, longest 1,342
                                 chains                   flops
BIST and TAP on the netlists     pass                     pass
Flat timing, registers, SS       +62.8 / +29.1 ps         +48.4 / +28.2 ps
Flat timing, registers, FF hold  +10.0 ps                 +7.2 ps (lane to top)
Flat timing, ports, SS           reported, -64.5 ps       +50.7 / +36.2 ps
Flat timing, ports, FF hold      reported                 +12.2 ps
Untimed endpoints, func          11                       12, all behind cut lane
                                                          scan inputs
Idle power / full load           1.21%                    1.29% (1.12 of 87.4 mW)
Top clock tree, full / idle      1.39 / 0.58 mW           1.57 / 0.64 mW
IR at 1.25 x peak, worst sum     1.89%                    1.81%
IR, top share                    1.08% of 2.25%           1.35%
IR, lane share                   0.81% of 0.75%, fail     0.47%
Port registers from their pins   not checked              15.8 um at most
================================ ======================== ========================

Flat timing now judges the ports from the top's own registers, and the
lanes' cut scan inputs are found from their lockup latches. The top's
clock tree draws 0.18 mW more at full load than before, for the register
delay buffers after the split and the repeaters of the channel. The top's
worst IR drop moved to the east end of the spine, where the output
queue's 768 registers and their buffers stand beside the pins; it stays
inside the top's share. Power and IR rest on the macros' typical-only model
and are estimates. The drop maps are ``runs/ntt_engine_ir.png`` and
``runs/ntt_lane_ir.png``, and the tables are in the IR and power reports.
