rst_n in mid-column with routed delays
======================================

``make reset-twiddle-sdf SDFSIM_RUNS=build/sdfsim/reset_twiddle`` and
``make reset-twiddle-sdf-bad`` on run release-5b's build of release 2.0
(the final netlists and SDF of commit f8d8b59), at 4 and 2 threads, with
the bench and rules of the commit of this record. The bench
(``tests/reset_twiddle_tb.sv``) loads all 2,049 twiddle entries through
the register port, runs one whole column (last output 4,967 cycles after
the first beat), then asserts ``rst_n`` at a random cycle and phase in
each of eight columns and compares every word of the eight twiddle macros
and the four round-10 registers before and after.

=========== ============================ ====================== ========
Corner      Bench                        Timing checks          Time
=========== ============================ ====================== ========
SS          RESET TWIDDLE PASS, 8 trials 28 on 24 instances     1,836 s
FF          RESET TWIDDLE PASS, 8 trials 3 on 3 instances       1,780 s
=========== ============================ ====================== ========

Both runs fail on their timing checks. Every one comes at the first clock
edge after the reset edge (times from the fall of ``rst_n``)::

  SS trial 2  $hold  u_lane3.u_s0a.u_macro        clock +0.526 data +0.546 short 29.8 ps
  SS trial 5  $setup u_lane3.u_s1b.u_gate.u_icg   clock +0.572 data +0.522 short 26.1 ps
  SS trial 6  $hold  u_lane2.u_t0.u_macro         clock +0.461 data +0.481 short 29.7 ps
  SS trial 6  $hold  u_lane1.u_t0.u_macro         clock +0.460 data +0.504 short 6.4 ps
  SS trial 8  $hold  u_rob.g_bank[4].u_sram.u_macro clock +0.420 data +0.442 short 27.2 ps
  FF trial 4  $hold  u_seq.pair_low_q             clock +0.161 data +0.165 short 0.1 ps
  FF trial 7  $hold  u_regs_core.tw_valid_q       clock +0.212 data +0.214 short 0.8 ps

At SS they are 22 checks at stripe macros and clock gates of the lanes,
two at T0 macros, two at reorder-buffer banks and two at
``armed_q`` flops; at FF three at flops that reset synchronously. The lane
gates its macros' read and write enables with its ``rst_n`` input, so that
the banks go idle at once, and the engine's reset asserts asynchronously,
so the gate's output can change at any point of a cycle. The macro model
only reports its checks, so the clean compare does not show that a real
T0 survives. By the RTL it does: T0 and T1 are written only by
``TW_WRITE``, which is dropped during a column, and by the BIST, so their
write enable stays 0 and a missed check at their enable or clock gate can
only start or cut short a read.

``make reset-twiddle-sdf-bad`` inverted bit 93 of lane 2's T1 word 77
after the first copy and was refused at both corners::

  RESET TWIDDLE FAIL trial 1: lane 2 T1 word 77 changed across rst_n, 1 word in all (138890.791 ns)
  reset-twiddle-sdf-bad slow: the flipped bit in lane 2 T1 word 77 was refused, as it must be
  reset-twiddle-sdf-bad fast: the flipped bit in lane 2 T1 word 77 was refused, as it must be

The trials fall at the same cycles at both corners up to trial 2 only,
because a beat taken in the cycle after the reset edge draws one more
random number. The bench checks delivered beats for unknowns, not their
values. Not run: TT, other seeds, and ``rst_n`` during a twiddle write.
The target is not part of ``make signoff``.
