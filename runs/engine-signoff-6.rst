Engine sign-off on the first build with the new clock trunk
===========================================================

A whole run with ``--record`` on the first build of run engine-route-6,
with the lanes of run lane-signoff-5. It was stopped after 29 checks, once
the fixes that it and the design review called for had changed the
layout, so its DRC and record never reported and nothing was recorded::

  FAIL  crossings    12 of 13 items passed
          fail synchroniser/u_regs_core*ack_q*: u_regs_core.ack_q to
          u_regs_port.u_ack_sync.stage1_q: stage 1 of 2
          (u_regs_port.u_ack_sync.stage1_q) must feed one flip-flop of its
          own clock and nothing else, and feeds scan_lockup_5_lane,
          u_regs_port.u_ack_sync.stage2_q
  PASS  slack        72 of 72 items passed
  PASS  electrical   19 of 19 items passed
  PASS  gatesim, routing, lvs, ir, mutants and the rest

Fixing the port registers before placement had changed the order of the
top's flops in chain 5, whose run of ``rp_clk`` flops ended on the
synchronizer's first stage and went through a lockup latch into lane 1.
The stitching kept synchronizer stages off the end of a lane's own chains
only. Now every clock's run of a chain ends on a flop that is no
synchronizer's first stage. Timing, the electrical limits, LVS and the IR
drop of the new clock structure passed on this build.
