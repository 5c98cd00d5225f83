Synthesis of the top for area
=============================

The top's own cells (logic, registers, port buffers, latches and ties) are
14,226 of its 17,679 routed instances in release 2.0, and the goal of
16,800 leaves 2,574 for the tree and every repair. This run asked whether
synthesis could give a smaller count to start from. The top was
synthesized three times from commit 926cfd7's RTL and constraints, with
the project's synthesis script, once as it stands and twice with one
option added to its synthesis command: the area goal, and the high effort
level. Each ran alone into a folder outside the build, at two threads.

============================ ======== ========== ============ =============
Synthesis                    Cells    Registers  Area, um2    Estimated
                                                              miss, ps
============================ ======== ========== ============ =============
release 2.0's settings       14,269   4,104      13,125.2     102
area goal                    14,416   4,104      13,128.0     82
high effort                  14,274   4,104      13,125.8     76
============================ ======== ========== ============ =============

Neither setting lowers the count. The registers are kept one for one,
since the register policy holds every register for the equivalence check
and the scan swap. The estimated miss is synthesis's own figure, from the
core reset synchronizer through the reset bypass to ``out_valid`` in the
first build and from ``in_valid`` into the sequencer's wait counter in the
other two, paths that the layout meets with margin (run release-5). None
of the three netlists was taken further than synthesis, and the makeup of
the 10,165 cells beside the registers was not broken down here.
