TAP reset release at every phase of tck
=======================================

The interface specification, section Resets, has the TAP follow TMS from
the first rising edge of ``tck`` after ``trst_n`` rises, as IEEE 1149.1
requires. Every TAP register used to be released by one stage on the
falling edge of ``tck``. A release while ``tck`` was low therefore reached
the TAP only after the next rising edge, which it ignored, and the TAP
stayed one state behind the host until the next pass through
Test-Logic-Reset.

The own bench ``tests/tap_reset_tb.sv`` (``make tap-reset``) holds
``trst_n`` for exactly the specification's minimum length (one ``tck`` and
four ``clk`` edges) from the middle of an ``IDCODE`` scan, releases it at 40
phases from 0.25 to 19.75 ns after a rising edge of ``tck``, drives TMS 0
on the first rising edge after, and then needs an instruction scan that
captures 4'b0101 and an ``IDCODE`` read of 32'h14E5_4001. It runs on the
engine's RTL without delays, in about a second.

Before and after
----------------

On the RTL of commit fe72cef, before the change::

  ERROR phase 10.25 ns (tck low): Capture-IR shifted out 0000, expected 0101 (29962.391 ns)
  ERROR phase 10.25 ns (tck low): IDCODE read 00000000, expected 14e54001 (30682.391 ns)
  tap reset: 20 of 40 release phases passed, 20 of 20 with tck high, 0 of 20 with tck low
  BENCH FAIL

After commit c58df37, whose TAP takes ``trst_n`` at the reset pins of its
rising-edge registers::

  tap reset: 40 of 40 release phases passed, 20 of 20 with tck high, 20 of 20 with tck low
  BENCH PASS

``make tap-reset-bad`` runs the bench on a copy of the new RTL whose TAP
takes its rising-edge reset from the falling-edge stage again, and it was
refused as it must be::

  tap reset: 20 of 40 release phases passed, 20 of 20 with tck high, 0 of 20 with tck low
  tap-reset-bad: 20 of 20 releases with tck low failed the instruction capture

=================================== ============== ================
Release phase after a rising edge   Before (RTL)   After (RTL)
=================================== ============== ================
0.25 to 9.75 ns, ``tck`` high       20 of 20 pass  20 of 20 pass
10.25 to 19.75 ns, ``tck`` low      0 of 20 pass   20 of 20 pass
=================================== ============== ================

What the bench does not cover
-----------------------------

The bench runs without delays, so the four phases within the last 2 ns
before an edge, which the specification now excludes as the recovery
time, pass there like the others and promise nothing. The recovery and
removal of ``trst_n`` at the TAP's registers are checked by the timing
sign-off in every mode (run release-6). The bench counts the four ``clk``
edges of the minimum length but does not check that they clear a pending
BIST start request. The locked bench's ``reset_tap`` run asserts
``trst_n`` in each core cycle after a BIST start's Update-DR instead.
