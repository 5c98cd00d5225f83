Proof of the held twiddle word at the specified clocks
======================================================

The mutant that retakes the register port's held twiddle word at every
``rp_clk`` edge survives the locked bench, and the own bench of run
regs-crossing-1 kills it only at core clocks of 5 ns and slower. ``make
regs-crossing-proof`` (``formal/regs_crossing``) proves it equal to the
RTL at the specified clocks. The model runs both halves of the crossing
with their reset synchronizers twice, as the RTL and as the mutant, on one
global clock of 0.15625 ns ticks: ``clk`` at 6 ticks, each phase of
``rp_clk`` 16 ticks or longer, every phase relation reached, and the
resets, port inputs and core inputs free in every tick. Run at commit
ecaf732 with the proof files of the next commit, on this machine.

======================== ========================= ======== =====================================
Target                   Engines                   Time     Result
======================== ========================= ======== =====================================
regs-crossing-proof      k-induction (Yices) and   52 s     PASS, 14 assertions, induction at a
                         abc pdr side by side                depth of 30 ticks
regs-crossing-proof-bad  the same, ``clk`` at      700 s    counterexample on
                         32 ticks (5 ns)                     ``same_twiddle_word``, as required
======================== ========================= ======== =====================================

::

  regs-crossing-proof: PASS, unbounded proof by k-induction (smtbmc yices, depth 30 ticks) of 14 assertions at clk 6 ticks (0.9375 ns) and rp_clk phases of 16 ticks or more, after 52 s
  regs-crossing-proof: FAIL, counterexample on commit_window at tick 195, same_twiddle_word at tick 259 at clk 32 ticks (5 ns), after 700 s; traces in build/formal/regs_crossing/slow/crossing_slow/engine_1
  regs-crossing-proof-bad: the held word at a 5 ns clk fails same_twiddle_word, as it must

A scratch run of pdr alone on the same model proved all 14 assertions in
481 s, and a reachability run at the specified clock reached a commit of a
non-zero word while ``rp_rst_n`` was asserted and a commit one ``rp_clk``
edge after the request flag had cleared, so the proof is not vacuous.
Neither is a make target. The counterexample at 5 ns uses resets of one to
three ticks, shorter than the interface's minimum, which the proof does
not assume; the simulation bench of run regs-crossing-1 kills the mutant
at 5 ns with resets of full length.

Not covered: other ``clk`` periods, offsets finer than a tick, metastable
synchronizer flops and unreset registers starting at values other than
zero (both copies start from zeros). The sign-off command still lists the
mutant as a survivor of the locked bench.
