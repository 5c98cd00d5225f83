First release run of the new top
================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in an empty clone of
commit f89b8b6 built both levels from synthesis to GDS with the flow of run
engine-area-4's trial K, ran every own check and signed off the lane and
the engine, in 64 minutes. Both levels gave ``SIGNOFF PASS``; two own
checks failed, so the run did not become the release, and the figures it
wrote to ``runs/signoff.csv`` were not kept. The lane equals release 2.1's
byte for byte, and the engine trial K's.

The lane::

  PASS  slack        54 of 54 items passed, 353 s
  SIGNOFF PASS ntt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine::

  PASS  slack        72 of 72 items passed, 630 s
          setup/func/SS 0.044974 ns, out_ready to u_out_if.queue_q[1][44]$_DFFE_PP_/D
          hold/func/FF 0.005716 ns, out_ready to u_out_if.sent_count_q[3]$_SDFFE_PP0P_/D
          recovery/func/SS 0.43026 ns, trst_n to u_tap_rst.stages_q$_DFF_NN0_/RESETN
          removal/func/FF 0.036008 ns, trst_n to u_tap.state_q[0]$_DFF_PN0_/RESETN
  PASS  clocks       33 of 33 items passed, 1125 s
          port_skew/func/SS/clk 0.012095 ns (at most 0.046875), 0 of 1085 port registers over
  PASS  ir           2 of 2 items passed, 1256 s
  SIGNOFF PASS ntt_engine: 30 passed; not applicable: frozen, antenna, faults, record

Own checks
----------

``instance-goals`` passed for the first time::

  instance goals: ntt_engine routed 16778 against 16800, met

and so did every other own check but two::

  full load: 85.65 mW, bound 86.5 mW: pass
  idle / full load: 1.49%, limit 15%: pass
  worst top 1.32% (limit 2.25%), worst lane 0.47% (limit 0.75%), worst sum 1.77% (limit 3%): pass
  clock slew: pass, every pin within the limits and within 54 ps at SS
  PASS  SLVT share 0.0% of 117474 instances, limit 28.0%
  make signoff: failed: handoff flat-timing

- ``flat-timing``: the ports read +4.0 ps of hold at FF against the 5 ps
  floor, from ``out_ready`` to ``u_out_if.queue_q[0][78]``. Flat timing
  counts the port budgets from the top's register nearest the mean arrival
  at the corner that it times, ``u_regs_core.rdata_q[1]`` at 275.9 ps at
  FF. The layout timed the same path from ``u_out_if.pending_pair_q[0]`` at
  280.0 ps and read +8.2 ps; the data paths agree to the picosecond.
  Commit b8cb097 repairs ``out_ready``'s paths again to 10 ps in the routed
  stage. On this build with that stage added (at 4 threads), it put in one
  hold cell and flat timing read the ports at +6.6 ps.
- ``handoff``: the engine's FF view read ``rp_wdata[14]`` 1.2 ps better
  for hold than the layout, past the comparison's 1 ps, with release 2.1's
  margin of 8.5 ps::

    fault: input rp_wdata[14], ntt_engine func fast: hold +75.9 ps through the view, +74.7 ps in the layout, 1.2 ps optimistic

  The margins were measured again on that trial build, with the engine's
  margins taken out at SS and TT and kept at FF: input holds read up to
  9.4, 9.7 and 10.4 ps better through the views at SS, FF and TT, late
  outputs up to 1.8, 1.2 and 0.8 ps (commit 5db71ef). Writing the fast
  views of that build stopped the view writer with a ``KeyError`` on a load
  point below an output's own capacitance, which commit cc76913 leaves
  unfilled.

The release run of the mended flow is run release-8.
