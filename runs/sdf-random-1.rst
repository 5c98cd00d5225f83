Netlist runs with delays from random start states
=================================================

``make scan-shift-sdf bist-sdf-slow bist-sdf-fast SDFSIM_START=random:N
SDFSIM_RUNS=build/sdfsim/randomN`` for N = 1 and 2, at commit 120d567, on
run release-5b's build of release 2.0 (the final netlists, SPEF and SDF of
commit f8d8b59), two runs side by side at four threads each. The bench's
seed stayed 1, so only the start state differs from ``make signoff``'s
runs. Every run passed, with every SDF applied in full:

=============================== ========= ===================== ======== ===============
Run                             Start     Checks before the     After    Result
                                          first clock edge
=============================== ========= ===================== ======== ===============
scan shift, lane, FF            random:1  324 (by 0.09 ns)      0        SCAN PASS
scan shift, lane, SS            random:1  31 (by 0.10 ns)       0        SCAN PASS
scan shift, engine, FF          random:1  551 (by 0.23 ns)      0        SCAN PASS
scan shift, engine, SS          random:1  91 (by 0.40 ns)       0        SCAN PASS
BIST through the TAP, FF        random:1  19 (by 0.25 ns)       0        BIST PASS
BIST through the TAP, SS        random:1  0                     0        BIST PASS
scan shift, lane, FF            random:2  29                    0        SCAN PASS
scan shift, lane, SS            random:2  2                     0        SCAN PASS
scan shift, engine, FF          random:2  252                   0        SCAN PASS
scan shift, engine, SS          random:2  0                     0        SCAN PASS
BIST through the TAP, FF        random:2  127                   0        BIST PASS
BIST through the TAP, SS        random:2  27                    0        BIST PASS
=============================== ========= ===================== ======== ===============

The checks at time 0 are the drawn values settling through the delays
while the clock nets leave their unknown state, mostly setup and hold at
the macros (all 324 in the lane at FF), with a few at flops in the engine.
Every one came before 0.40 ns, and the benches' first clock edges come at
5 ns (scan shift) and 20.28 ns (BIST). The engine runs read ``STALLS`` as
32'h00000000 and ``ID`` as 32'h4e540101 after ``rst_n`` from both start
states::

  scan-shift-sdf engine fast: exit 0 after 513 s
  scan-shift-sdf engine fast: start random:1, timing-check violations 551 before the first clock edge at 5 ns, 0 after it
  bist-sdf fast: exit 0 after 47 s
  bist-sdf fast: start random:1, timing-check violations 19 before the first clock edge at 20.28 ns, 0 after it

``make sdfsim-start-bad`` judged the BIST at FF from random:1 from 0 ns
and was refused, as it must be::

  bist-sdf fast: start random:1, timing-check violations 0 before the first clock edge at 0 ns, 19 after it
  bist-sdf fast: violation: $setup at bist_tap_tb.dut.u_lane1.u_s0b.u_gate.u_icg at 0.15663 ns
  sdfsim-start-bad: the checks after the first edge were refused, as they must be

The bench's tests
-----------------

These ran by hand at FF with the same options as ``make
bist-sdf-bench-fast``, at four threads, before the make rules took
``SDFSIM_START``.

- ``+test=bist`` from random:1 passed its bench (4 columns started and 4
  delivered, ``BENCH PASS``, 1,077 s) with 174 checks. The bench starts
  ``clk`` at 0.28 ns, and its first edge reaches the registers at about
  0.56 ns while the drawn state is still settling, so 24 setup checks at
  ``u_out_if.queue_q`` and one multiplier register fall between 0.559 and
  0.563 ns, with every reset held. The make rules judge from 0.28 ns, so
  they would fail this run.
- ``+test=reset_all`` failed from an unknown start and from random:1
  alike, after 15.4 us::

    BENCH FAIL rp_ack high while rp_rst_n is asserted (test reset_all, 15355.431 ns, cycle 16379)

  A probe of the ports showed ``rp_rst_n`` falling at 15,355.430 ns and
  the bench judging ``rp_ack`` at the falling edge of ``rp_clk`` 1 ps
  later. The netlist gates ``rp_ack`` with the port's reset synchronizer,
  which takes longer than 1 ps, so the bench's check assumes zero delay.
  The run had also reported 27 checks at an unknown start, at the reorder
  buffer's bank 4 clock gate and at macros of the reorder buffer and the
  lanes, 0.2 to 0.3 ns after the resets asserted at 3,467.111 ns (all
  three, around a BIST start) and at 10,466.531 ns (``rst_n`` alone, in a
  running BIST), as a second probe of the resets showed. A reset asserts
  asynchronously, so its edge reaches the clock gates' enables and the
  macros at any time in a cycle. In both events what those could upset is
  lost anyway by the interface's rules: ``rst_n`` loses the column in flight, and a BIST
  clears ``tw_valid``, so the twiddle tables are written again after it.

Not run: the bench's other tests with delays, which make the same
zero-delay assumption, so no run with delays asserts ``rst_n`` in the
middle of a column and then checks that the twiddle entries survived, as
the interface says they do. Nor were the scan shift and BIST run at TT
from a random start, or from more start seeds.
