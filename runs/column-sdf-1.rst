Whole columns with routed delays
================================

Until this run the engine's function had been simulated with routed delays
only at FF, through the bench's ``bist`` run, since that bench reads the
column outputs at the falling edge of ``clk``, before they settle at SS. A
new own bench, ``tests/column_sdf_tb.sv`` (``make column-sdf``), reads the
ports 0.15 ns after each rising edge instead and runs whole columns of
both fixed cases at SS and FF, four columns in all, the last three
subspace columns overlapping, with random input gaps and back-pressure.
One 4,000-cycle stretch of ``out_ready`` low holds the unload of the first
subspace column past the point where the next column could start round 0,
so that round 0 has to wait. The verification document's section Columns
with delays gives the checks.

It ran on release 2.0's final netlists and SDF files (run release-5b's
build, byte-identical to release-5's), at the bench's seed 1, with the
bench and rules that commit them.

=========== ========= ======== ============================================
Corner      Result    Time     Timing checks
=========== ========= ======== ============================================
SS          pass      1,058 s  0 violations, 5 SDF files applied in full
FF          pass      1,117 s  0 violations, 5 SDF files applied in full
=========== ========= ======== ============================================

From the SS log::

  CASE coset: 1024 beats in and out, 6275 cycles from first input to last output, out_ready low in 2035 of them (953 stalled, 600 in a stretch of 600 from beat 589), STALLS 953
  CASE subspace: 1024 beats in and out, 9634 cycles from first input to last output, out_ready low in 5384 of them (4316 stalled, 4000 in a stretch of 4000 from beat 166), STALLS 7161
  CASE subspace, column 3: 1024 beats in and out, 7558 cycles from first input to last output, out_ready low in 5290 of them (920 stalled, 600 in a stretch of 600 from beat 487), STALLS 7161
  CASE subspace, column 4: 1024 beats in and out, 6289 cycles from first input to last output, out_ready low in 2494 of them (972 stalled, 600 in a stretch of 600 from beat 556), STALLS 7161
  STRETCH subspace: out_ready low from cycle 165653 to 169652 (4000 cycles from beat 166), subspace, column 3 in from cycle 165434 to 166772, so its round 0 could start from about cycle 169426; STATUS read 86 times in the stretch with loading 0, COLUMNS 1
  ROUND0 subspace, column 3: out_ready back at cycle 169653, subspace's beat 1019 out at 170778 and its last at 170783; subspace, column 3's first out_valid at 171049 (271 cycles after beat 1019) and subspace, column 4's first beat in at 171039 (261 cycles after), against round 0's 256 reads

At FF the stretch started at beat 325, ended 438 cycles after the next
column could have reached round 0, and the same two spans came to 271 and
261 cycles. ``STALLS`` is counted from reset, so each line after the first
idle point gives the total of all four columns.

``make column-sdf-bad`` ran both of its bad inputs at FF, and both runs
failed as they must::

  COLUMN SDF FAIL coset beat 300 low half (element 600): expected bf696dc5d8d89ae8b702c504e83f189c, read bf696dc5d8d8bae8b702c504e83f189c (77661.369 ns)
  COLUMN SDF FAIL round 0 of subspace, column 3 was not held back: the stretch in subspace ended at cycle 167881, before subspace, column 3 could reach round 0 at about cycle 169443 (165039.918 ns)

Before the runs with delays, a copy of the bench that reads just before
each edge ran on the RTL (17 s) and on the final netlists without delays
(972 s) with the same lines. Not run: other seeds, TT, and a bad input for
the 256-cycle bound on round 0, which the design met by 5 cycles at the
next load and would take a faulty design to fail. The target joins ``make
signoff`` after ``bist-sdf``, and passed there in run release-5d.
