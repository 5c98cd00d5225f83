Verification
============

The engine is verified at its ports by one self-checking testbench,
``ntt_engine_tb``, written from the interface specification and the plan.
It carries its own model of the tower field, the twiddles and the
transform, and compares every output beat with it. The lanes are tested
where they stand, inside the engine. The sign-off command runs the bench on
the RTL, on the synthesized and final netlists, for coverage and against
mutants.

Reference model
---------------

The Python model in ``model/`` is the reference. It checks the in-place
transform against direct evaluation of the polynomial in the novel basis,
at every point for sizes 4 to 64 and at random points of the full 2,048, and
the Karatsuba product against a schoolbook product at every leaf width.
``python3 -m model.selftest`` runs it, and ``--flip-twiddle`` shows it failing.
The model writes the fixed cases in ``tests/cases/`` (one coset domain, one
plain subspace), which tie the bench's own model to it in the ``vectors``
run.

Bench runs
----------

All runs together take about 22 s in the simulator that sign-off uses, with
the bench built in about three and a half minutes.

=============== ================================================================
Run             What it checks
=============== ================================================================
workload        columns back to back on random data in a random coset domain,
                with the output held off for about 1,800 cycles and then
                drained at full rate over the in-lane rounds. Prints the column
                interval (``FIGURE column_cycles``) and the peak and idle
                windows for power
back_to_back    full input rate, the interval exactly 3,934 cycles
stalls          random input gaps and output stalls in every cycle pattern
reset_core      ``rst_n`` alone in mid-column and in every cycle of a register
                transfer, at its minimum length, with an access in the first
                cycle after it
reset_port      the same for ``rp_rst_n``, including a write cut by the reset
reset_tap       the same for ``trst_n``, including a BIST request in flight
reset_all       all three together from a random start state, around a BIST
                start, and ``rst_n`` inside a running BIST
twiddles        a reload between columns, a ``TW_WRITE`` while busy (flagged,
                column unchanged), and ``CTRL.enable`` cleared while the fabric
                streams: the next column waits, new twiddles load, and it is
                encoded in the new domain
bist            BIST through the TAP with every flag clear, its length, the
                zero tables it leaves, a start refused in mid-column, and no
                column before the twiddles are valid again
tap             IDCODE, BYPASS and the instruction register's capture value
vectors         the engine and the bench model against both fixed cases
=============== ================================================================

Assertions in the RTL fail on two accesses to one macro in a cycle (the SRAM
wrapper and the reorder buffer), a lane or reorder-buffer access with its
branch clock stopped, lane commands that overlap, and round-0 results of
the lanes out of step. They fail only on a known false value, so the
unknown state before the first reset doesn't trip them. The gate-level runs
start from random and all-ones states as well, so the banks' enables are
held by the reset from its start, and the lane's command check waits for
its reset input.

``make xcheck`` runs a short four-state simulation in which no control
output (``in_ready``, ``out_valid``, ``rp_ack``, ``rp_err``, ``tdo``) may be
unknown once the resets have acted. ``make xcheck-bad`` shows it failing on a
copy of the RTL whose input port register leaves reset unknown.

Coverage and mutants
--------------------

Line and branch coverage passes the sign-off bar at both levels, 99.2% of
lines and 97.2% of branches at the engine and 100% of both at the lane (runs
engine-signoff-7 and lane-signoff-6), and the landing checks run it since
the RTL freeze. The mutant check caught 28 of 30 mutants drawn over all
modules and 15 of 20 in control logic at the engine, and 29 of 30 and 17 of
20 at the lane. The engine's seven survivors change nothing that a legal
test can see at the ports:

=================================== ===============================================
Mutant                              Why no port shows it
=================================== ===============================================
reset value of a lane's step count  every round command loads the counter before
                                    any read is enabled
lane clock tail count in ``seq``    the lane clocks stay open longer, which
                                    changes power only, since every lane command
                                    comes from a register on the free clock
BIST priority over a twiddle read   needs a twiddle read during a BIST, and a BIST
address in lane 3                   starts only from idle
held twiddle data recaptured every  the held value comes from ``TW_DATA*``, which
``rp_clk`` cycle                    cannot change before the core has taken it
reorder buffer's BIST compare off   shows only with a faulty macro, which no port
                                    can make
lane 3 writes back in round 0 too   round 10 of the next column rewrites the whole
                                    of pair B before it is read
``armed_q`` of the BIST held at 1   the start synchronizer is cleared by the same
                                    reset, so no start arrives before ``armed_q``
                                    is set
=================================== ===============================================

The lane's four survivors, seen through the engine's bench, are of the
same kinds:

=================================== ===============================================
Mutant                              Why no port shows it
=================================== ===============================================
bank of a pair's write-back         the ten write-back rounds swap the pair's two
inverted (``write_parity``)         banks an even number of times before round 0
                                    reads, and no twiddle depends on the lowest
                                    bit of the element index
``cmd_valid_q`` without its reset   the sequencer clears ``cmd_valid`` on the
                                    first edge of the same reset
S1A's macro enable stuck on         the lane reads S1A's data only in cycles that
                                    issued a read, so only power changes
lane BIST check held clear          shows only with a faulty macro, which no port
                                    can make
=================================== ===============================================

The survivors were tried again in their mutant benches (runs 91 on ``bist``
and 24 on ``back_to_back`` pass), and no formal proof of their equivalence
was run. The faulty-macro cases are covered only on the netlists, by
``make bist-netlist-bad``.

Equivalence
-----------

The landing checks prove the lane's netlist after global placement, with
its scan chains stitched, equal to the RTL (``scan_en`` held low, the scan
outputs taken off both sides). ``make ci-equiv-bad`` shows the proof failing
on a netlist with one gate changed. The sign-off command proves the final
netlist of each level against its synthesized netlist and against the RTL.

Targets that the sign-off command doesn't measure
-------------------------------------------------

Each of these is a make target, and each has a ``-bad`` target that runs it
on a broken input and passes only when the check refuses it.

==================== =============================================================
Target               What it checks
==================== =============================================================
``latency``          one lane through an in-lane round, cycles from the first
                     read of a stripe macro to the first write of the results
                     into the other pair (at most 8)
``vt-share``         SLVT instances of both final netlists, the lane counted
                     four times (at most 28%)
``scan-shift``       a random pattern through every chain of the final netlists
                     in shift mode, the lane alone (4 chains) and the engine with
                     its lanes (16 chains). Each chain's delay and polarity must
                     match the stitch listing's flops and lockup latches, with
                     no unknown at ``scan_out``
``bist-netlist``     the bench's ``bist`` and ``tap`` runs on the engine's final
                     netlist with the four lanes' final netlists. The bad input
                     is a macro model that can't hold an all-ones word, which
                     the BIST must flag in every macro
``flat-timing``      both final netlists and SPEF files in one session for each
                     corner and mode. Register to register paths across the
                     lane boundary and inside either level, and the port paths,
                     must meet setup at SS and hold at SS and FF, and the
                     untimed endpoints must be exactly those behind the cut
                     lane scan inputs
``power``            standard-cell power in the workload's peak and idle windows
``ir``               static IR drop at 1.25 times the peak window's power over
                     the 16 bump offsets, at both levels
``port-registers``   every column port's register within 20 um of its pin on the
                     final engine. The bad input moves one data register 30 um
                     in
==================== =============================================================

The netlist simulations use a copy of the kit's macro model that writes the
word as given (the kit's model ORs it into the old word) and copies of the
RVT cell models renamed for LVT and SLVT. They run without delays, with
``clk`` and ``rp_clk`` in phase, so the lockup latches are not tested against
clock skew there.

In a flat session the constraints' mean clock arrival would take in the
lanes' registers as well as the top's, so ``flat-timing`` counts the port
budgets from the top's registers alone, as the engine's own layout and
sign-off do. The paths from
the top's lockup latches into the lanes' scan inputs are cut in func and
mbist, because a lane takes ``scan_in`` only with ``scan_en`` high. The
landing checks prove this: the lane's netlist with its chains stitched
equals the RTL, which has no scan, with ``scan_en`` held low and ``scan_in``
free.
