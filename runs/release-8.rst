Release run of release 2.2
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in an empty clone of
commit 5db71ef built both levels of release 2.2 from synthesis to GDS, ran
every own check and signed off the lane and the engine, recording their
main figures in ``runs/signoff.csv``, in 52 minutes. It ended with::

  make signoff: both levels signed off, every own check passed

The lane equals release 2.1's byte for byte. The engine's final DEF, SPEF
and netlist equal those of the trial build on which the view margins were
measured (run release-7, with the routed stage's ``out_ready`` repair, its
route at 4 threads), and its abstract equals release 2.1's.

The lane::

  PASS  slack        54 of 54 items passed, 223 s
          setup/func/SS 0.079609 ns, rst_n to u_s0a.u_gate.u_icg/ENA
          hold/func/FF 0.008744 ns, ld_row[4] to ld_row_q[4]$_DFF_P_/D
  SIGNOFF PASS ntt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine::

  PASS  crossings    15 of 15 items passed, 61 s
          note: listed with a reason, and not verified: other/trst_n, other/trst_n#2, other/scan_lockup_*_lane
  PASS  slack        72 of 72 items passed, 498 s
          setup/func/SS 0.041949 ns, out_ready to u_out_if.queue_q[0][0]$_DFFE_PP_/D
          hold/func/FF 0.005751 ns, out_ready to u_out_if.sent_count_q[3]$_SDFFE_PP0P_/D
          recovery/func/SS 0.43026 ns, trst_n to u_tap_rst.stages_q$_DFF_NN0_/RESETN
          removal/func/FF 0.036008 ns, trst_n to u_tap.state_q[0]$_DFF_PN0_/RESETN
  PASS  electrical   19 of 19 items passed, 497 s
          slew/func/SS 0 pins over; worst _22884_/A1 0.2714 ns (at most 0.32)
  PASS  clocks       33 of 33 items passed, 759 s
          port_skew/func/SS/clk 0.012098 ns (at most 0.046875), 0 of 1085 port registers over
  PASS  ir           2 of 2 items passed, 773 s
          drop/VDD 1.0147 % (at most 1.8), 7.1 mV at u_lane0 (88.641, 300.153)
  PASS  mutants      2 of 2 items passed, 1568 s
  PASS  drc          3 of 3 items passed, 1639 s
  PASS  goals        4 of 4 items passed, 0 s
          setup_slack_ns 0.041949 (at least 0.02), hold_slack_ns 0.005751 (at least 0.005)
  SIGNOFF PASS ntt_engine: 30 passed; not applicable: frozen, antenna, faults, record

Own checks
----------

Every own check passed, ``instance-goals`` among them::

  instance goals: ntt_engine routed 16779 against 16800, met
  flat timing: pass  (SS registers +63.6 / +24.3 ps, ports +37.5 / +15.1 ps;
                      FF hold registers +7.1, ports +6.6 ps)
  clock slew: pass   (worst 47.57 ps, engine, SS; lane 47.65 ps)
  idle / full load: 1.49%, limit 15%: pass
  full load: 85.65 mW, bound 86.5 mW: pass
  worst top 1.32% (limit 2.25%), worst lane 0.47% (limit 0.75%), worst sum 1.77% (limit 3%): pass
  PASS  SLVT share 0.0% of 117475 instances, limit 28.0%
  ntt_engine func fast: 1256 port paths, none more than 1.0 ps better through the view
  handoff: every view of both levels written and read back

The top counts, spares aside (``make instance-classes``)::

  Class                                      3_2_place 4_1_cts 5_1_grt 5_2_route 6_final
  clock tree                                         0     270     270       270     270
  setup repair                                     571     571     571       571     571
  slew/capacitance/fanout/wire repair            1,010   1,024   1,080     1,080   1,080
  hold repair                                        0     614     625       644     644
  instances without taps, end caps, fill ...    15,786  16,693  16,760    16,779  16,779

The routed stage's repair of ``out_ready``'s paths added one hold cell,
and cost the engine's worst setup 3.0 ps at SS against run release-7
(+41.9 against +45.0 ps). The engine comes to 110,866 instances as placed
(4 x 23,770 + 15,786) and 116,119 as routed (4 x 24,835 + 16,779).

Not run here: ``signoff run --release``, a second empty clone and ``make
checks-bad`` on this build (run release-8b).
