Clean-checkout sign-off of both levels
======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in an empty clone of
commit 86ffc39. It rebuilt both levels from synthesis to GDS (the same DEF
and netlists, byte for byte, as runs lane-route-5 and engine-route-6), ran
every own check (run own-checks-2) and a whole sign-off of each level,
lane first, and took 90 minutes. ``runs/signoff.csv`` is this run's record.

::

  SIGNOFF PASS ntt_lane: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  PASS  slack        72 of 72 items passed
          setup/func/SS 0.052442 ns, out_ready to u_out_if.queue_q[2][209]/D
          hold/func/FF 0.008558 ns, u_mbist.clear_q/QN to u_xbar.rob_wdata[448]/SI
  PASS  ir           2 of 2 items passed
          drop/VDD 1.0233 % (at most 1.8), 7.16 mV at u_lane0 (88.641, 300.153)
          drop/VSS 0.958 % (at most 1.8), 6.71 mV at load_slew14733 (366.255, 164.16)
  PASS  drc          3 of 3 items passed
  PASS  goals        2 of 2 items passed
          die_area_um2 1.345e+05 (at most 1.345e+05)
  SIGNOFF PASS ntt_engine: 30 passed; not applicable: frozen, antenna,
  faults, record
  make signoff: both levels signed off, every own check passed

The lane's run is lane-signoff-6, with the figures of run lane-signoff-5,
and the engine's is this one.

================================ ================ ================
Figure                           engine-signoff-5 engine-signoff-7
================================ ================ ================
Setup slack, SS                  +15.5 ps         +52.4 ps
Hold slack, FF                   +12.6 ps         +8.6 ps
Hold slack, SS                   not kept         +29.3 ps
Static IR drop at peak, VDD/VSS  1.02% / 0.83%    1.02% / 0.96%
Power at peak, with the lanes    147.0 mW         146.3 mW
Standard-cell area of the top    3,864.1 um2      3,164.1 um2
Wire length of the top           638,625 um       614,473 um
Coverage, lines / branches       99.2% / 97.2%    99.2% / 97.2%
Mutants caught, all / control    28 of 30 /       28 of 30 /
                                 15 of 20         15 of 20
================================ ================ ================

Setup at SS gained 37 ps: the output queue and its ``out_ready`` fanout
now sit beside the east pins, where they had been 180 um away beside the
crossbar. Hold at FF lost 4 ps of its margin, on a scan path into the
crossbar, because hold repair no longer pads ends that meet its 10 ps
margin; it stays non-negative at both levels. The top's standard-cell area
fell by 700 um2 with the hold buffers. The DRC deck ran on 274 of the
die's 1,369 windows, as the command does at this size, and LVS traced the
metal to the cells' pins, since the kit has no LVS deck. Power and IR rest
on the macros' typical-only model and are estimates.
