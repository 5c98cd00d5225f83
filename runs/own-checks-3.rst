Own checks of release 1.1
=========================

The hand-off and the project's own checks as ``make signoff`` runs them,
side by side, from a clean checkout of commit 05e0311 at 8 threads, on the
layouts of runs lane-route-6 and engine-route-7, which that build
reproduced with the same figures. Every check passed but the two netlist
runs with delays, described below. Run release-2 repeats all of them on
the final build.

================================ ======================== ========================
Check                            own-checks-2             own-checks-3
================================ ======================== ========================
Hand-off views and read-back     pass                     pass; every port path of
                                                          both levels, 3 modes and
                                                          3 corners, none more than
                                                          1.0 ps better through a
                                                          view than in the layout
Four-state reset (``xcheck``)    pass                     pass
Butterfly latency                6 cycles                 6 cycles
SLVT share                       0% of 127,746            0% of 123,935
Scan shift, no delays            4 lane and 16 engine     the same, longest 1,342
                                 chains                   flops
BIST and TAP, no delays          pass                     pass
Scan shift with delays           not run                  every chain of both
                                                          levels shifts at SS and
                                                          FF with no timing
                                                          violation; failed on one
                                                          SDF wire not applied,
                                                          passed at 10 fs
BIST with delays                 not run                  MBSTAT 0x1 through the TAP
                                                          at SS and FF, the bench's
                                                          bist run at FF, no timing
                                                          violation; failed on the
                                                          same wire, passed at
                                                          10 fs
Flat timing, registers, SS       +48.4 / +28.2 ps         +104.8 / +31.4 ps
Flat timing, registers, FF hold  +7.2 ps                  +8.9 ps
Flat timing, ports, SS           +50.7 / +36.2 ps         +60.8 / +37.3 ps
Flat timing, ports, FF hold      +12.2 ps                 +12.1 ps
Untimed endpoints, func          12                       11, all behind cut lane
                                                          scan inputs
Clock-path slew, worst, SS       not run (78.1 lane,      49.1 ps lane, 55.9 ps
                                 75.9 engine flat)        engine flat, none over
                                                          60 ps
Clock-path slew, worst, FF / TT  not run                  37.8 / 40.6 ps
Shapes outside the outline       not run (270 in the      none, both DEF files and
                                 engine)                  both abstracts
Mutant proofs                    not run                  4 proved equivalent
Idle power / full load           1.29% (1.12 of 87.4 mW)  1.50% (1.30 of 86.4 mW)
IR at 1.25 x peak, worst sum     1.81%                    1.83%
IR, top share                    1.35%                    1.33%
IR, lane share                   0.47%                    0.53%
Port registers from their pins   15.8 um at most          15.8 um at most
================================ ======================== ========================

Flat timing between registers at SS reads +104.8 ps where release 1.0
read +48.4 ps. The clock trees, the repairs and the bank placement all
changed, and we did not separate their parts. The top's clock tree draws
0.81 mW while the engine waits, against 0.64 mW, with larger macro clock
gates and more tree cells, so the idle share rose to 1.50%. The lane's
worst drop rose to 0.53% at its repair buffers north of the banks, inside
its 0.75% share.

The scan shift and the BIST with delays passed in every chain and macro
at both corners, and the cell models reported no timing violation, but the
engine's SDF was applied to 54,373 of its 54,374 wire entries, and the
checks fail on any entry that the simulator does not apply. The simulator
does not name the entry. Halving the SDF's wire entries in runs that stop
after annotation found it in 16 steps: the 0.29 ps wire from the output
buffer to ``in_ready``, which the netlist's 1 ps precision rounds to
nothing. With the runs at 10 fs (commit dc161d4, the simulator's option
alone) both checks passed on the same build, every entry applied, the
bench's ``bist`` run at FF included (1,322 s). Power and IR rest
on the macros' typical-only model and are estimates.
