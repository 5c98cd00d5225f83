Release run of release 2.0
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in an empty clone of
commit f8d8b59 built both levels of release 2.0 from synthesis to GDS and
every hand-off view, ran every own check and signed off the lane and the
engine, recording their main figures in ``runs/signoff.csv``. The flow is
trial Q of run engine-area-1, and the clone rebuilt that trial's lane and
top byte for byte. A second empty clone, of commit 0de31a9, whose layout
inputs equal f8d8b59's (the commits between change the clock-slew check and
documents only), ran ``make all THREADS=8``: every DEF, netlist, SPEF,
Liberty view, abstract and bump file of both levels came out byte for byte
as in the first, and each GDS record for record apart from the writer's
library and structure dates (6,531,602 records in the lane, 14,840,739 in
the engine). A clean-checkout CI run of f8d8b59 passed all 12 steps in 10.9 minutes on
the otherwise idle machine. The release bars then ran on the first clone's
build, with the figures it had recorded, one level after the other::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna, faults

The lane::

  PASS  lvs          7 of 7 items passed, 333 s
  PASS  electrical   19 of 19 items passed, 391 s
  PASS  slack        54 of 54 items passed, 392 s
          setup/func/SS 0.079609 ns, rst_n to u_s0a.u_gate.u_icg/ENA
          hold/func/FF 0.008744 ns, ld_row[4] to ld_row_q[4]$_DFF_P_/D
  PASS  drc          3 of 3 items passed, 1236 s
  PASS  ir           2 of 2 items passed, 1360 s
          drop/VSS 0.28629 % (at most 0.6), 2 mV at load_slew13491 (142.722, 86.4)
  PASS  goals        3 of 3 items passed, 0 s
          setup_slack_ns 0.079609 (at least 0.02), hold_slack_ns 0.008744 (at least 0.005)
  SIGNOFF PASS ntt_lane: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The engine::

  PASS  electrical   19 of 19 items passed, 551 s
  PASS  slack        72 of 72 items passed
          setup/func/SS 0.052183 ns, out_ready to u_out_if.queue_q[1][64]$_DFFE_PP_/D
          hold/func/FF 0.006592 ns, u_xbar.rob_wdata[772]$_DFF_P_/QN to u_rob.all_ones_q[0]$_DFF_P_/SI
  PASS  clocks       33 of 33 items passed, 833 s
  PASS  ir           2 of 2 items passed, 1057 s
          drop/VDD 1.0147 % (at most 1.8), 7.1 mV at u_lane0 (88.641, 300.153)
  PASS  mutants      2 of 2 items passed, 1866 s
  PASS  drc          3 of 3 items passed, 2271 s
  PASS  goals        4 of 4 items passed, 0 s
          setup_slack_ns 0.052183 (at least 0.02), hold_slack_ns 0.006592 (at least 0.005)
  SIGNOFF PASS ntt_engine: 30 passed; not applicable: frozen, antenna, faults, record

A first clean clone, of commit 0de31a9, had reached the lane's sign-off
when its clock-slew check failed::

  Error: clock_slew.tcl, 206 24 register and macro clock pins carry no clock in
  shift, among them spare_0_flop/CLK spare_10_flop/CLK spare_11_flop/CLK ...

The spare flops' clock pins are tied low by design, so the check now
passes over them (commit f8d8b59), and that run was stopped. On its build
the fixed check passed (worst 48.04 ps at SS), and the power, IR,
pin-order, outline and netlist checks with delays were run before this
run started. Its ``bist-sdf`` bench run and part of its hand-off failed
there only because they were run side by side in one make, where two jobs
wrote the same files; this run, which keeps them apart, passed both.

Own checks
----------

Nineteen of the twenty own checks passed, with the hand-off, beside the
sign-offs::

  flat timing: pass            (SS registers +109.2 / +25.4 ps, ports +50.7 / +16.7 ps;
                                FF hold registers +7.1, ports +7.5 ps)
  clock slew: pass, every pin within the limits and within 54 ps at SS
                               (worst 48.04 ps, clkbuf_leaf_0_rp_clk/A, engine flat, SS)
  idle / full load: 1.51%, limit 15%: pass
  full load: 85.80 mW, bound 86.5 mW: pass
  worst top 1.27% (limit 2.25%), worst lane 0.47% (limit 0.75%), worst sum 1.70% (limit 3%): pass
  PASS  SLVT share 0.0% of 118375 instances, limit 28.0%
  pin-order: both abstracts keep the listed pins, order and shapes
  instance classes: every stage's added cells agree with its log
  instance goals: ntt_engine routed 17679 against 16800, missed

The spare check held all 288 spare cells of the lane and 204 of the top
to their listed sites at every stage, and the scan shift, the BIST and
both with delays at SS and FF passed on the final netlists.

The engine's scan shift without delays ran at the bench seeds 1, 2 and 3.
Each left the counter with 12, 11 and 15 of its 32 bits at 1 and the
stall flop at 1, none unknown, and each read ``STALLS`` as 0 and ``ID`` as
32'h4E54_0101 after ``rst_n``::

  SCAN STALLS after the shift: 12 of 32 count bits at 1, 0 unknown, stall flop 1
  SCAN STALLS reads 32'h00000000 and ID 32'h4e540101 after rst_n
  SCAN PASS

Every ``-bad`` target of ``make checks-bad`` then ran on this build, one
at a time rather than through ``make checks-bad`` itself, and each refused
its broken input. Two needed a change first: ``clock-slew-bad`` ten
times the lane's ``clk`` port net, now 0.15 fF behind a pin buffer, which
changed the worst edge by 0.02 ps (a thousand times puts the pin buffer at
358 ps, commit cf5434a), and ``scan-shift-sdf-bad`` named release 1.2's
chain length of 1,341 (it now reads the chain's own length, commit
f8542f0).

Figures against release 1.2
---------------------------

=============================== ================== ==================
Figure                          Release 1.2        Release 2.0
=============================== ================== ==================
Lane setup / hold (sign-off)    +69.6 / +5.3 ps    +79.6 / +8.7 ps
Top setup / hold (sign-off)     +67.9 / +9.4 ps    +52.2 / +6.6 ps
Flat registers, SS setup / FF   +104.8 / +9.4 ps   +109.2 / +7.1 ps
hold
Clock-path edge, worst, SS      51.1 ps            48.0 ps
Top instances, routed           19,346             17,679
Lane instances, routed          26,213             24,835
Engine instances, routed        124,198            117,019
Spare cells                     none               288 a lane, 204 top
Full-load / idle power          86.5 mW / 1.58%    85.8 mW / 1.51%
IR, worst sum at 1.25 x peak    1.83%              1.70%
=============================== ================== ==================

What did not pass: ``make instance-goals``, on the top's 17,679
instances against its goal of 16,800, which ``signoff/pending`` lists, so
``make signoff`` ended failed on that check alone. The run took 72 minutes from the empty clone, the engine's sign-off 40 of them.
