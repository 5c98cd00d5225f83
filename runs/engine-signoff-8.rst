Sign-off of the engine on commit 05e0311, failed on electrical
==============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` from an
empty clone of commit 05e0311. It rebuilt both levels (runs lane-route-6
and engine-route-7, the same figures), ran the own checks (run
own-checks-3), signed off the lane (run lane-signoff-7) and failed the
engine on one check of 31::

  FAIL  electrical   15 of 19 items passed
          fail slew/func/SS: 23 pins over; worst u_core_rst_tap.u_bypass/A1
          0.3415 ns (at most 0.32), u_core_rst_port.u_bypass/A1 0.3415 ns
          fail port_buffers: 1 ports meet logic with no buffer or pad
          between: rst_n
  SIGNOFF FAIL ntt_engine (not signed off): 29 passed; failed: electrical

Both faults came from turning off the layout tool's noise cures, whose
buffers on nets into the lanes and on reset nets had hidden them in
release 1.0. ``test_mode`` is held by case analysis in every mode, so the
flow's repair passes over its tree, while sign-off reads the slew of every
net; its BUFx3 drove 23 pins, the reset bypasses among them, at 342 ps at
SS. ``rst_n`` reached the reset pins of the TAP's core reset synchronizer
directly beside a repair buffer, and the port buffer rule of the clock
tree stage treats reset pins as register pins. A partial sign-off of the
same layout, made before this run, had already shown both faults.

Fix: inside the first incremental route session each reset that reaches
more than a single buffer gets a buffer at its pin, and repair runs with
the case analysis on ``scan_en`` and ``test_mode`` lifted. Placed in the
clock tree stage the reset buffer had moved cells enough that the first
global route overflowed by 17 edges. The rebuilt engine (commit 3efd860)
passed electrical and slack in a partial sign-off before the release run.

================================ ================ ================
Figure                           engine-signoff-7 engine-signoff-8
================================ ================ ================
Setup slack, SS                  +52.4 ps         +69.0 ps
Hold slack, FF                   +8.6 ps          +8.1 ps
Static IR drop at peak, VDD/VSS  1.02% / 0.96%    1.02% / 0.90%
Power at peak, with the lanes    146.3 mW         146.3 mW
Standard-cell area of the top    3,164.1 um2      2,873.4 um2
Wire length of the top           614,473 um       615,711 um
Coverage, lines / branches       99.2% / 97.2%    99.2% / 97.2%
Mutants caught, all / control    28 of 30 /       29 of 30 /
                                 15 of 20         17 of 20
Electrical                       pass             fail, as above
================================ ================ ================

This run's figures are the record in ``runs/signoff.csv``, which the
release bars of run release-2 hold the final build to.
