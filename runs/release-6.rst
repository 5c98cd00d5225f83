Release run of release 2.1
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in an empty clone of
commit 015e265 built both levels of release 2.1 from synthesis to GDS, ran
every own check and signed off the lane and the engine, recording their
main figures in ``runs/signoff.csv``, in 49 minutes. The engine's first
sign-off trial had failed its ``sdc`` check on ``trst_n``, whose input
delay no port budget covered, so commit a9e68ee, which adds that budget
and changes nothing of the layout, was pulled into the clone before the
engine's sign-off began. The clone's engine equals the third layout of run
engine-tap-1 byte for byte, and its lane equals release 2.0's.

The lane::

  PASS  slack        54 of 54 items passed, 250 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS ntt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine::

  PASS  crossings    15 of 15 items passed, 73 s
          note: listed with a reason, and not verified: other/trst_n, other/trst_n#2, other/scan_lockup_*_lane
  PASS  slack        72 of 72 items passed, 403 s
          setup/func/SS 0.072144 ns, out_ready to u_out_if.queue_q[0][118]$_DFFE_PP_/D
          hold/func/FF 0.007407 ns, u_out_if.sent_count_q[2]$_SDFFE_PP0P_/QN to u_out_if.queue_q[2][10]$_DFFE_PP_/SI
          recovery/func/SS 0.41148 ns, trst_n to u_tap_rst.stages_q$_DFF_NN0_/RESETN
          removal/func/FF 0.037146 ns, trst_n to u_tap.state_q[2]$_DFF_PN0_/RESETN
  PASS  sdc          31 of 31 items passed, 634 s
  PASS  ir           2 of 2 items passed, 999 s
          drop/VDD 1.0147 % (at most 1.8), 7.1 mV at u_lane0 (88.641, 300.153)
  PASS  mutants      2 of 2 items passed, 1449 s
  PASS  drc          3 of 3 items passed, 1461 s
  PASS  goals        4 of 4 items passed, 0 s
          setup_slack_ns 0.072144 (at least 0.02), hold_slack_ns 0.007407 (at least 0.005)
  SIGNOFF PASS ntt_engine: 30 passed; not applicable: frozen, antenna, faults, record

Own checks
----------

The new ``tap-reset`` passed, and so did every other own check but three::

  flat timing: pass  (SS registers +109.2 / +28.2 ps, ports +62.1 / +17.0 ps;
                      FF hold registers +7.2, ports +8.0 ps)
  clock slew: pass   (worst 47.78 ps, engine flat, SS; lane 47.65 ps)
  idle / full load: 1.42%, limit 15%: pass
  full load: 85.63 mW, bound 86.5 mW: pass
  worst top 1.22% (limit 2.25%), worst lane 0.47% (limit 0.75%), worst sum 1.69% (limit 3%): pass
  PASS  SLVT share 0.0% of 117979 instances, limit 28.0%
  make signoff: failed: handoff instance-classes instance-goals

- ``handoff``: the engine's views, with release 2.0's margins, read the
  register port's inputs up to 4.8 ps (SS), 2.7 ps (FF) and 4.0 ps (TT)
  better for hold than the layout, and ``rp_rdata`` up to 1.1 ps early at
  FF, past the comparison's 1 ps::

    fault: input rp_wdata[4], ntt_engine func slow: hold +131.4 ps through the view, +126.7 ps in the layout, 4.8 ps optimistic
    fault: output rp_rdata[24], ntt_engine func fast: max +2815.1 ps through the view, +2814.1 ps in the layout, 1.1 ps optimistic

  The inputs' first buffers sit at the channel's mouth, 143 um below their
  pins (``load_slew24991`` at y = 224.1 um for ``rp_wdata[4]``), and the
  outputs are driven from there. Commit e53d5f0 sets the margins from these
  figures: input hold 10.5, 8.5 and 10.2 ps, late clock-to-output 2.0, 1.2
  and 0.7 ps at SS, FF and TT.
- ``instance-classes``: global route logged 141 slew buffers, of which 139
  are in its DEF. ``load_slew27965`` and ``load_slew27966`` went into the 15
  cones that setup repair rebuilt later in the stage, which the log does
  not count as removed. Commit 0f409a3 lets a later rebuild cover at most
  as many missing buffers as the rebuilt cones have cells (24 here), and
  ``instance-classes-bad`` refuses a log with 1,000 more.
- ``instance-goals``: 17,283 against 16,800, listed in ``signoff/pending``.

With commit e53d5f0 pulled into the clone, ``make handoff`` and ``make
instance-classes`` were run again on its build, and both passed::

  ntt_engine func slow: 1256 port paths, none more than 1.0 ps better through the view
  handoff: every view of both levels written and read back
  note: 5_1_grt: 2 repair buffers that the log inserts are not in the DEF, 0 removed by the log and 2 taken into the 15 cones that setup repair rebuilt after them (24 cells)
  instance classes: every stage's added cells agree with its log

Figures
-------

=================================== ============ ============
Figure                              Release 2.0  Release 2.1
=================================== ============ ============
engine setup at SS, sign-off        +52.2 ps     +72.1 ps
engine hold at FF, sign-off         +6.6 ps      +7.4 ps
top instances, routed               17,679       17,283
top instances, placed               16,105       16,140
engine instances, placed / routed   111,185 /    111,220 /
                                    117,019      116,623
full-load power                     85.8 mW      85.6 mW
idle power                          1.51%        1.42%
IR drop, worst sum                  1.70%        1.69%
=================================== ============ ============

Not run on this build: the release bars (``signoff run --release``), the
netlist runs with delays at seeds 2 and 3, at TT and from random starts,
and ``make checks-bad``.
