Lane sign-off, first whole run
==============================

The first whole run of the sign-off command on the routed lane (run
lane-route-3 of the flow, committed with the lane's clock tree and routing
stages), in every mode at the slow, typical and fast corners.

Every check met its own items. The run still ended in ``SIGNOFF FAIL``,
because the open-items list held rows of the form ``ntt_*:CHECK``, written
before any layout existed, and a row under which nothing fails is itself a
failure. Gate-level simulation and the record were the two real misses.

::

  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        14 of 14 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  slack        54 of 55 items passed
          fail pending/*: nothing fails under the pending row ntt_*:slack: remove the row
  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row ntt_*:ir: remove the row
  OPEN  gatesim      0 of 22 items passed
          fail synth/test=workload: fails from seed1, seed3, ones: %Error: ntt_sram.sv:37:
          Assertion failed in ntt_engine_tb.dut.u_rob.g_bank[0].u_sram: ntt_sram: read
          and write of one macro in the same cycle
  OPEN  record       0 of 1 items passed

================================ ==================
Figure                           Lane
================================ ==================
Setup slack, SS / TT / FF        +93.1 / +191.4 / +230.7 ps
Hold slack, FF / TT / SS         +12.5 / +22.5 / +36.4 ps
Clock latency at SS, skew        251.8 ps, 8.0 ps
Clock-pin slew, typical          28.4 ps
Power in the peak window         32.9 mW (13.2 mW of it the six macros)
Static IR drop                   0.58% (4.0 mV), limit 0.6%
Synthesized cells                23,073 (logic), 26,370 placed
Utilization                      53.8%
Router markers, DRC              0, 0 (20,461 stock markers not judged)
Mutants caught                   29 of 30, 17 of 20 in control
Lines and branches covered       100%, 100%
================================ ==================

The gate-level runs failed at time 0. The reorder buffer around the lane is
RTL in these runs, and from a random or all-ones start its bank enables
read and wrote one macro at the first clock edge, before any reset had
acted. We gated the reorder buffer's enables with the core reset and made
the testbench hold all three resets from the first instant. The open-items
list now names each level.

The IR figure is at the peak workload's power, and the lane's limit of 0.6%
is its share of 3% at 1.25 times that power. The macros' power is their
typical-only Liberty's, so power and drop are estimates. The deck ran on 51
of the die's 252 windows.
