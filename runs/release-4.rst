Release run of release 1.2 under the release bars
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in an empty clone of
commit abc527c. Its RTL, constraints, flow, ECO steps and sign-off
configurations are those of run release-3 (commit 8009ed8). What changed
since is the ECO's scan-shift bench, which now reads ``STALLS`` after
``rst_n``, the landing checks and the documents. The run rebuilt release
1.1's lane and engine and took the engine through the stall counter's ECO.
Every DEF, netlist, SPEF, Liberty view, abstract and the bump map came out
byte for byte as in the working checkout, which run release-3's clone had
matched. Each GDS matched record for record, apart from the library and
structure dates that the GDS writer stamps. The run then ran every own
check on both engines and signed off all three configurations under the
release bars. Those bars hold each main figure to ``runs/signoff.csv`` as
run release-3 recorded it. This run recorded nothing. The excerpts below
give each level's lines with the worst items from its own report.

The lane::

  PASS  electrical   19 of 19 items passed, 562 s
  PASS  slack        54 of 54 items passed, 566 s
          setup/func/SS 0.069603 ns, rst_n to u_t0.u_gate.u_icg/ENA
          hold/func/FF 0.005314 ns, xi_data[50] to xi_q[50]$_DFF_P_/D
  PASS  ir           2 of 2 items passed, 1776 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Release 1.1's engine::

  PASS  slack        72 of 72 items passed, 657 s
          setup/func/SS 0.066561 ns, out_ready to u_out_if.queue_q[1][23]$_DFFE_PP_/D
  PASS  ir           2 of 2 items passed, 1403 s
          drop/VDD 1.0239 % (at most 1.8), 7.17 mV at u_lane0 (88.641, 300.153)
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna, faults

The ECO'd engine::

  PASS  frozen       7 of 7 items passed, 285 s
  PASS  slack        72 of 72 items passed, 373 s
          setup/func/SS 0.067922 ns, out_ready to u_out_if.queue_q[1][23]$_DFFE_PP_/D
          hold/func/FF 0.009371 ns, u_out_if.queue_q[0][166]$_DFFE_PP_/QN to u_out_if.queue_q[0][167]$_DFFE_PP_/SI
  PASS  drc          3 of 3 items passed, 2815 s
  PASS  goals        6 of 6 items passed, 0 s
          cells_added 323 (at most 342), cells_removed 71 (at most 71)
          cells_moved 0 (at most 0), nets_rerouted 1168 (at most 1500)
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ntt_engine_stall_count: 32 passed; not applicable: antenna, faults
  make signoff: every level signed off, the ECO included, every own check passed

All sixteen own checks of release 1.1 and all fifteen on the ECO'd engine
passed, with the figures of run release-3: idle power 1.58% of full load,
IR worst sum 1.83% at 1.25 x peak, SLVT 0% of 124,198 instances and the
clock-path slew within 60 ps at every corner and mode. The ECO'd engine's
scan-shift runs, without delays and at SS and FF with them, each printed::

  SCAN STALLS after the shift: 16 of 32 count bits at 1, 0 unknown, stall flop 0
  SCAN STALLS reads 32'h00000000 and ID 32'h4e540101 after rst_n
  SCAN PASS

The whole run took 138 minutes, against 111 for run release-3. The routing
usage maps of run engine-usage-1 (4 threads) ran beside its first half.

Before it, a whole sign-off of the lane under the release bars ran on the
working checkout's build, whose files equal this run's, and passed in 29
minutes (record 19 of 19).

================================ ================ ================ ================
Figure                           ntt_lane         ntt_engine (1.1) ECO'd engine
================================ ================ ================ ================
Setup slack, SS                  +69.6 ps         +66.6 ps         +67.9 ps
Hold slack, FF                   +5.3 ps          +8.3 ps          +9.4 ps
Static IR drop at peak, VDD/VSS  0.36% / 0.28%    1.02% / 0.90%    1.02% / 0.90%
Record check                     19 of 19         20 of 20         20 of 20
================================ ================ ================ ================

CI failed on the commit before this release run: its two ECO steps, which
started in the same second, each ran make on the patched copy of the
sources and broke each other's. From commit 503e88c one step writes the
copy and both wait for it. A clean-checkout CI run of 503e88c, alone on the
machine, then passed all fourteen steps in 804 s, and one of commit 48672bb
(whose files differ from the final release commit's only in documents)
in 1,014 s::

  ci-function-engine   pass    626 s        8    1 s
  ci-flow-lane         pass     28 s        4    3 s
  ci-flow-engine       pass     75 s        4   31 s
  ci-early-engine      pass    206 s        4  106 s
  ci-early-lane        pass    233 s        4  313 s
  ci-equiv             pass     16 s        2  547 s
  ci-floorplan         pass      4 s        1  549 s
  ci-port-registers    pass      2 s        1  550 s
  ci-outline           pass     11 s        1  554 s
  ci-xcheck            pass      2 s        1  555 s
  ci-function-lane     pass    142 s        4  565 s
  ci-eco-src           pass      1 s        1  628 s
  ci-function-eco      pass    385 s        4  629 s
  ci-early-eco         pass    192 s        2  631 s
  14 passed, 0 failed, 1014 s in all

Not run here: ``make checks-bad``. The new ``eco-scan-stalls-bad`` was run
alone and refused the bench without ``rst_n`` on the ``STALLS`` read
(32'h8075A7C1).
