Column bench with delays at another seed and at TT
==================================================

Run column-sdf-1 ran ``make column-sdf`` at the bench's seed 1 at SS and
FF only. This run took seed 2 at both corners, and seed 1 at TT with the
late (``SDFSIM_TYPICAL_EDGE=max``) and the early (``min``) delays of the
typical SDF, on release 2.0's final netlists and SDF files (run
release-5b's build) at commit 6ab80a9, each into a folder of its own.
Seed 2 ran both corners side by side and the TT runs one after the other.

================ ======== ========= ============ =========================
Run              Result   Time      Stretch      Next column's first
                                    from beat    ``out_valid``, next load
================ ======== ========= ============ =========================
seed 2, SS       pass     1,106 s   112          271 and 261 cycles
seed 2, FF       pass     1,002 s   316          271 and 261 cycles
seed 1, TT max   pass     1,056 s   325          271 and 261 cycles
seed 1, TT min   pass     1,155 s   325          271 and 261 cycles
================ ======== ========= ============ =========================

Every run read ``0 violation(s) on 0 instance(s)`` from its timing checks,
applied all five SDF files in full, and matched every output word of its
four columns. The two spans in the last column count from beat 1,019 of
the stalled column, against the specification's 256 cycles of round 0
reads, and came out the same in every run, since they follow from the
sequencer's cycle counts and not from the delays. From seed 2 at SS::

  STRETCH subspace: out_ready low from cycle 165476 to 169475 (4000 cycles from beat 112), subspace, column 3 in from cycle 165327 to 166661, so its round 0 could start from about cycle 169315; STATUS read 84 times in the stretch with loading 0, COLUMNS 1
  ROUND0 subspace, column 3: out_ready back at cycle 169476, subspace's beat 1019 out at 170670 and its last at 170675; subspace, column 3's first out_valid at 170941 (271 cycles after beat 1019) and subspace, column 4's first beat in at 170931 (261 cycles after), against round 0's 256 reads

Not run: seeds beyond 2, and TT at seed 2.
