Engine placement, first run
===========================

What was run
------------

``make engine-place``: the engine synthesized with the lane as a black box,
then floorplan, grid, scan swap, global placement with the 16 chains
stitched, repair and detailed placement, on the placed lane's abstract and
its slow timing view. Timing is the functional mode at 937.5 ps with ideal
clocks and estimated wires. Paths inside the lanes are in the lane's run,
not here.

Floorplan
---------

::

  die 366.984 x 366.930 um, spine 94.230 um, channel 11.976 um
  lane 177.480 x 136.350 um, ports from x 119.952 to 175.464
  top cells 2395.5 um2 at scan size, spine needs 43.9 um for them
  crossbar from x 119.952 to 246.984 um, spine ends 17.0 and 17.0 um

The spine is set by the reorder-buffer banks standing in it (84 um and a
5 um margin on each side), not by the top's cells. The channel is 11.976 um
because that keeps the mirrored lanes' M5 pins on track within the
specification's 12 um.

Results
-------

======================== =============
Figure                   Placed
======================== =============
Cells (no taps, macros)  18,376
Scan flops               3,978 in 16 chains, 20 lockup latches
Worst setup slack        +124.0 ps
Total negative slack     0
Worst hold slack         +40.1 ps
======================== =============

The worst path of the core clock runs from ``out_ready`` into the output
skid buffer (``u_out_if.queue_q``). The first synthesis of the engine
missed by 1.3 ns, on a path from ``rp_rst_n`` to ``rp_ack`` and on
``out_ready`` into the column counter; the RTL was changed since, and the
synthesis that this run used meets its estimate by 1 ps.

A second run on the next engine RTL (``engine-place-2`` in the table) gave
+94.4 ps, 18,026 cells and 22 lockup latches. Its worst path is
``u_out_if.valid_q`` to ``out_valid``: the placer put the output interface
beside the crossbar, about 120 um from the east pins, and two buffers carry
the wire there. The plan puts ``out_if`` at the east end of the spine, so a
placement region for it is the next step if that path tightens::

  u_out_if.valid_q$_DFF_PP0_/QN (DFFASRHQNx1_ASAP7_75t_R)   84.13   84.13
  rebuffer5329/Y (BUFx2_ASAP7_75t_R)                         92.06  214.49
  rebuffer1537/Y (BUFx2_ASAP7_75t_R)                        121.20  335.68
  out_valid (out)                                                   345.09
  output external delay                                    -470.00
  slack (MET)                                                        94.41

Off the chains
--------------

The TAP's flops (``tck``) are not on a chain by design. Outside the TAP, 17
flops with an asynchronous reset have no scan twin and stay off the chains:
the reset synchronizers, ``u_out_if.valid_q``, ``u_in_if.ready_q`` and
``u_regs_port.ack_q``. The full list is
``build/engine/2_3_scan_unswapped.txt``.

Not checked
-----------

Timing against the routed lane, flat timing across the levels, the clock
tree, routing, IR drop and the bump map.
