Engine sign-off, second and third whole runs
============================================

Both runs used ``--record`` on engines rebuilt after the first run's faults
were mended: the GDS merge, the kept reset bypass, the lanes' scan inputs
held in the equivalence checks, and the lanes rerouted with their bank
enables held in reset (run lane-route-4, signed off as lane-signoff-3).

Second run
----------

::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        72 of 72 items passed
  FAIL  crossings    11 of 12 items passed
          fail reset/rst_n: trst_n to u_tap_rst.stages_q: stage 1 of 2
          (u_tap_rst.stages_q) must feed one flip-flop of its own clock ...
  FAIL  constrained  24 of 26 items passed
          fail crossings/func: rp_clk to clk: no bound on the paths to
          u_lane1/scan_in[0], u_lane2/scan_in[0] and 3 more
  FAIL  gatesim      0 of 22 items passed
          fail synth/test=workload: fails from seed1, ones: ... Assertion
          failed in ntt_engine_tb.dut.u_u_lane1.u_s1b: ntt_sram: read and
          write of one macro in the same cycle
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.1889 % (at most 1.8), 22.3 mV at u_lane3
  SIGNOFF FAIL ntt_engine (not signed off): 25 passed; failed: gatesim,
  crossings, ir, constrained, levels

The merged GDS now holds the four lanes at their places, so LVS traced the
connections and passed, and the front-end DRC markers of the first run
were gone from the windows that the deck had finished when the third run
was stopped.

- The TAP's reset is released by a single stage on the falling edge of
  ``tck``, by design, where the reset scheme asks for two. It now has a
  crossing entry of its own with that reason (a crossings-only run then
  passed 13 of 13).
- The cut of the lanes' scan input paths in func and mbist also took the
  crossing bound off the two ``rp_clk`` lockup latches. The cut now starts
  from ``clk`` alone.
- The lanes' bank enables were held by their ``rst_n`` pin, but that pin
  comes from a register in the top that is cleared only by the first clock
  edge. The top now ANDs it with the synchronized reset.
- With a lane run in its own folder, each lane now draws its own power at
  the top, and the top's drop rose from 0.85% to 3.19%. The bump sources
  were one point on each strap under a pad. Points every 1.6 um along the
  overlap, where the pad lands, read 2.49% (a run of the IR check alone).
  M8 and M9 then went from a 10.8 um to a 5.4 um pitch. Taking M7 to
  5.4 um over the whole die as well cost 136 ps of setup at global route on
  the output interface, so M7 stayed at 10.8 um there.

Third run
---------

On the engine with those changes (setup repaired after routing to a 10 ps
margin, +10.5 ps in the flow)::

  PASS  crossings    13 of 13 items passed
  PASS  constrained  26 of 26 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  slack        71 of 72 items passed
          fail setup/shift/SS: -0.073121 ns (at least 0), rst_n to
          u_regs_port.hold_tw_data_q[9]$_DFFE_PP_/D; 33 of 10397 endpoints
          miss, by 1.472 ns in all
  FAIL  gatesim      0 of 22 items passed
          fail synth/test=workload: fails from ones: ... Assertion failed in
          ntt_engine_tb.dut.u_u_lane0: ntt_lane: round command while a round
          is in flight

The run was stopped during DRC and mutants, once the two faults were
known.

- In shift the reset synchronizers are bypassed, so the raw ``rst_n`` runs
  through the register port's clear logic, which took 979 ps against the
  937.5 ps bound that the constraints gave resets in every mode. The
  tester holds the resets while it shifts, so the bound is now one period
  of the mode's ``clk`` (10 ns in shift).
- The lane's round command assertion was guarded by ``reset_n_q``, itself
  random until the first clock edge. It now also waits for the lane's
  ``rst_n`` pin. The lane's netlist and layout are unchanged by this.
- Over the lanes the top's M7 now also runs at 5.4 um, from a grid of each
  lane pair, which feeds every lane M6 strap twice as often.
