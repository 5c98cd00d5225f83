Sign-off of the lane, release 1.1
=================================

The lane's whole sign-off in ``make signoff THREADS=8 SIGNOFF_ARGS=--record
SIGNOFF_CORES=12`` from an empty clone of commit 05e0311, on the layout of
run lane-route-6, which that build reproduced with the same figures::

  PASS  slack        54 of 54 items passed
          setup/func/SS 0.069603 ns, rst_n to u_t0.u_gate.u_icg/ENA
          hold/func/FF 0.005314 ns, xi_data[50] to xi_q[50]$_DFF_P_/D
  PASS  clocks       15 of 15 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 0.35843 % (at most 0.6), 2.51 mV at rebuffer544 (132.462, 85.59)
          drop/VSS 0.27757 % (at most 0.6), 1.94 mV at rebuffer288 (148.581, 86.4)
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS ntt_lane: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

================================ ================ ================
Figure                           lane-signoff-6   lane-signoff-7
================================ ================ ================
Setup slack, SS                  +64.2 ps         +69.6 ps
Hold slack, FF                   +9.5 ps          +5.3 ps
Hold slack, SS                   not kept         +28.3 ps
Static IR drop at peak, VDD/VSS  0.31% / 0.23%    0.36% / 0.28%
Power at peak                    not kept         32.9 mW
Standard-cell area               not kept         4,091.8 um2
Coverage, lines / branches       100% / 100%      100% / 100%
Mutants caught, all / control    29 of 30 /       30 of 30 /
                                 17 of 20         19 of 20
================================ ================ ================

Hold at FF lost 4 ps, on the exchange input ``xi_data[50]`` into its
register at the lane's edge, which the lane times against the constraints'
zero minimum input delay; it stays non-negative, and flat timing reads
the paths from the top into the lanes at +70.8 ps at FF (run
own-checks-3). The one surviving control mutant (94, ``reset_n_q`` held at
1 in ``cmd_valid_q``'s reset) is proved equal to the RTL under the stated
constraint by ``make mutant-proofs``. The lane's IR drop rose at the
repair buffers north of the banks, inside its 0.6% share at peak.
