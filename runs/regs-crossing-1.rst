Register crossing under a port reset, first runs
================================================

``make regs-crossing`` and ``make regs-crossing-bad`` at commit 17adbb4,
on the RTL alone (no layout input), in the working checkout. The bench is
``tests/regs_crossing_tb.sv``; each run builds it by Verilator and runs
seeds 1, 2 and 3, which change the twiddle words and indices, not the
timing of the trials.

RTL, seed 1 (seeds 2 and 3 give the same counts)::

  REGS CROSSING clk 0.9375 ns against rp_clk 5.0 ns: 145 of 192 trials committed, 21 of them after the port reset asserted
  REGS CROSSING clk 1.5000 ns against rp_clk 5.0 ns: 154 of 192 trials committed, 23 of them after the port reset asserted
  REGS CROSSING clk 2.5000 ns against rp_clk 5.0 ns: 163 of 192 trials committed, 23 of them after the port reset asserted
  REGS CROSSING clk 3.7000 ns against rp_clk 5.0 ns: 165 of 192 trials committed, 23 of them after the port reset asserted
  REGS CROSSING clk 5.0000 ns against rp_clk 5.0 ns: 168 of 192 trials committed, 23 of them after the port reset asserted
  REGS CROSSING clk 6.3000 ns against rp_clk 5.0 ns: 168 of 192 trials committed, 23 of them after the port reset asserted
  REGS CROSSING clk 9.0000 ns against rp_clk 5.0 ns: 168 of 192 trials committed, 23 of them after the port reset asserted
  REGS CROSSING clk 13.0000 ns against rp_clk 5.0 ns: 171 of 192 trials committed, 24 of them after the port reset asserted
  REGS CROSSING clk 20.0000 ns against rp_clk 5.0 ns: 171 of 192 trials committed, 23 of them after the port reset asserted
  REGS CROSSING PASS 1728 trials, seed 1

The copy whose held twiddle word is taken at every ``rp_clk`` edge failed
63 of 1,728 trials at each seed, the first at a core clock of 5 ns::

  REGS CROSSING FAIL clk 5.0000 ns: twiddle word 00000000000000000000000000000000 committed, the trial wrote 19d245274e333961ba25aef93c39a94e (175377.513 ns)
  REGS CROSSING FAIL 63 failures in 1728 trials, seed 1
  regs-crossing-bad: the held word taken at every rp_clk edge was refused, as it must be

Each run took under 15 s. Not run: the bench on a netlist, and core clocks
between the ones listed.
