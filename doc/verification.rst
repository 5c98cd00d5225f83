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

All twelve runs together take about 26 s of processor time in the simulator
that sign-off uses, of which the ``macros`` run takes under 1 s. The
sign-off command's bench check, with the build, took 149 s and 309 s in two
runs at four threads.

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
macros          four BISTs with faulty macros, then one column on the zero
                tables that a BIST leaves. Checks the fail flags through the
                TAP, every macro's access count in a BIST and in a column, the
                stripe words that a column leaves, and that no lane, no
                reorder-buffer bank and no macro gets a clock edge while the
                engine waits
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
the RTL freeze.

The mutant check draws its mutants from the text of the RTL, which is
frozen, so every run tries the same ones. Without the ``macros`` run it
caught 28 of 30 mutants drawn over all modules and 15 of 20 in control logic
at the engine, and 29 of 30 and 17 of 20 at the lane (runs engine-signoff-7
and lane-signoff-6). With it the engine's check catches 29 of 30 and
17 of 20, and the lane's 30 of 30 and 19 of 20. Each of the eleven
survivors of those runs is now settled by a check of the ``macros`` run, by
a proof, or stays open:

=================================== ====== ==========================================
Mutant                              Level  Settled by
=================================== ====== ==========================================
reset value of a lane's step count  engine proof ``lane-step-reset``
lane clock tail count in ``seq``    engine ``macros``: no lane clock edge while the
                                           engine waits
BIST priority over a twiddle read   engine proof ``lane-bist-priority``
address in lane 3
held twiddle data recaptured every  engine open, see below
``rp_clk`` cycle
reorder buffer's BIST compare off   engine ``macros``: reorder-buffer fail flags
lane 3 writes back in round 0 too   engine ``macros``: access counts and stripe words
``armed_q`` of the BIST held at 1   engine proof ``mbist-armed``
bank of a pair's write-back         lane   ``macros``: stripe words
inverted (``write_parity``)
``cmd_valid_q`` without its reset   lane   proof ``lane-command-reset``
S1A's macro enable stuck on         lane   ``macros``: access counts
lane BIST check held clear          lane   ``macros``: lane fail flags
=================================== ====== ==========================================

The sign-off command still lists the four proved mutants as survivors,
because it judges them by the bench alone. With this bench, the mutant
check by itself took 806 s and 931 s at the engine and 323 s and 405 s at
the lane, in two runs of each at four threads.

Macro and clock gate models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench compiles its own model of ``fakeram_256x128`` and of the clock
gate cell that the RTL uses (``ICGx1_ASAP7_75t_R``), in place of the kit's.
The macro model writes the word as given, as the netlist runs' copy does,
and the gate model is the cell's latch and AND. Each model finds its own
number from its instance name and reports to the bench's package: the macro
its accesses, the words written and the time of its last access, the gate
the edges it passes. A macro's number is its MBSTAT flag (6l + k in lane l,
24 + b for reorder-buffer bank b). The bench gives a macro a fault with
``set_fault``: one bit stuck at 0 or 1, or inverted, in one row or in every
row, as reads see it. No run but ``macros`` sets a fault or reads the
counts.

The sign-off command's netlist runs take the same models, because they come
with the bench. Its flat netlists keep no standard-cell instances, so in the
engine's netlist runs the ``macros`` run prints a note and leaves out the
branch clock checks. A gate counts as modelled once it has passed an edge,
and the run fails if some branch gates are modelled and others are not. The
``macros`` run passed on the engine's flat final netlist from all ones and
from a random start, run by hand with the sign-off command's flattened
netlist. The sign-off command's own netlist check has not been run with
these models.

The ``macros`` run starts four BISTs: with the even macros stuck at 1 in one
bit of one row, with the odd ones stuck at 0, with one bit of lane 2's T1
inverted in every row, and with no fault. MBSTAT must show done, fail and
exactly the faulty macros' flags each time, and ``STATUS.bist_fail`` must
agree. It then encodes one column on the zero tables that the last BIST
leaves, with only the round-10 register written, and checks the counts
that follow from the plan's schedule:

=========================== ======================= =================================
Macro                       Accesses                From
=========================== ======================= =================================
S0A, S1A of each lane       3,072 a column          the load, the reads of the even
                                                    rounds and the writes of the odd
                                                    ones, 256 each
S0B, S1B of each lane       2,560 a column          the reads of the odd rounds and
                                                    the writes of rounds 10 to 2
T0, T1 of each lane         256 a column            each twiddle is read at the first
                                                    step of its block
reorder-buffer bank         512 a column            256 writes in round 0, 256 unload
                                                    reads
every macro                 2,560 a BIST            10 operations on each of 256 rows
=========================== ======================= =================================

After the column, pair B must hold round 2's results and pair A round 1's,
each element a in bank parity(a) at row a >> 1, as the bench's model
computes them. Right after reset and again after the column, 30 register
reads and writes with the engine idle must pass with no edge on a lane's or
the reorder buffer's branch and no macro access. The run prints how long
each lane's clock ran after the lane's last access to S0A (15 cycles on the
RTL), but does not judge it, because the plan gives the gate's tail only as
8 edges after the lane's last activity. It simulates 23 us and takes under
1 s of processor time. ``make macros-bad`` runs it with ``+extra_fault=21``,
which puts a fault that no check expects into lane 3's S1B for the last
BIST, and passes only when the run fails on that macro's flag.

Mutant proofs
~~~~~~~~~~~~~

``make mutant-proofs`` rebuilds each proved mutant as a patch (under
``formal/mutants/``) on a copy of one RTL file and proves it equal to the
original. Yosys sets the two copies side by side in one miter, with the
macros, the clock gate cells and the tower multiplier as boxes whose inputs
are compared in every cycle and whose outputs are inputs shared by both
copies, so a proof holds for any memory contents and any product. ABC's
``dprove`` (signal correspondence, then PDR) decides the miter. Both copies
start from all zeros, as in the sign-off command's own prover, and every
input is free except where a constraint filters it. The lane proofs drive
the lane through ``formal/lane_legal.sv``, whose constraints are what the
top does:

====================== ================================ =============================== =======
Proof                  Mutant                           Constraint                      Time
====================== ================================ =============================== =======
``lane-step-reset``    ``step_q`` resets to 16          none                            86 s
``lane-bist-priority`` a T1 read address wins over the  ``bist_en`` is low from a       83 s
                       BIST's                           round command until its round
                                                        has issued its last read
                                                        (256 cycles), because a BIST
                                                        starts only from idle and
                                                        ``seq`` issues no round during
                                                        one
``lane-command-reset`` ``cmd_valid_q`` is not reset     no command follows a cycle      19 s
                                                        with ``rst_n`` low, because
                                                        ``seq`` clears ``cmd_valid`` at
                                                        the first edge of the reset
                                                        that also resets the lanes
``mbist-armed``        ``armed_q`` held at 1            none                            1 s
====================== ================================ =============================== =======

The times are wall times with the four proofs side by side. Run without
their defines, ``lane-bist-priority`` and ``lane-command-reset`` end in a
difference in the third and second frame, so both constraints are needed.
``make mutant-proofs-bad`` runs the same flow on the lane's BIST check held
clear, which a faulty macro shows, and passes only when ``dprove`` finds the
copies different. The proofs say nothing of a start from a state other than
zeros.

The held twiddle word
~~~~~~~~~~~~~~~~~~~~~

The held twiddle data recaptured every ``rp_clk`` cycle
(``u_regs_port.launch`` stuck at 1 for ``hold_tw_data_q``) survives the
bench and the proofs above. The held word then follows ``TW_DATA*``
between requests, when the core does not sample it. The port starts no
request while one is in flight, so ``TW_DATA*`` can change under a request
only through a reset of the register port, which clears them at the next
``rp_clk`` edge; the copy takes the cleared word one edge later. At the
specified clocks the core commits a twiddle write about four of its cycles
after the launch, inside one ``rp_clk`` cycle, so the copy commits the
same word as the RTL, and the bench, which runs those clocks only, can't
tell them apart.

``make regs-crossing`` (``tests/regs_crossing_tb.sv``) runs the two halves
of the crossing alone with their reset synchronizers, as the engine wires
them, with ``rp_clk`` at 5 ns and ``clk`` at 0.9375, 1.5, 2.5, 3.7, 5.0,
6.3, 9.0, 13.0 and 20.0 ns, at four phases each. In each of 1,728 trials it
writes a new random twiddle word and index, sends ``TW_WRITE`` and asserts
``rp_rst_n`` 0 to 47 steps of 0.35 of a core cycle (0.35 ns at the
specified clock) after presenting the request. Every commit must carry the
trial's word and index, and a trial whose reset comes more than one
``rp_clk`` and eight core cycles after the request must commit. In run
regs-crossing-1, at each core clock 145 to 171 of the 192 trials committed, 21 to 24 of them after
the reset had asserted. The RTL passes at seeds 1 to 3. The copy commits a
cleared word in 63 trials at seed 1, from a core clock of 5 ns on, and
``make regs-crossing-bad`` passes only when that copy is refused. The
mutant is thus killed by an own test at core clocks of 5 ns and slower.

``make regs-crossing-proof`` proves it equal to the RTL at the specified
clocks, with SBY (``formal/regs_crossing``). Both copies of the two halves,
each with its reset synchronizers, run from zeros on one global clock of
0.15625 ns ticks. ``clk`` has a period of 6 ticks (0.9375 ns) at a free
phase, and each high and low phase of ``rp_clk`` lasts 16 ticks or more,
so every ``rp_clk`` period from 5 ns up, changing from cycle to cycle, and
every phase against ``clk`` are reached to the tick. The resets, the port
inputs and the core's engine inputs are free in every tick, with no host
protocol and no minimum reset length assumed. The port's outputs and the
core's acknowledge, read data, control and twiddle outputs of the two
copies must be equal in every tick, and the held word whenever
``tw_commit`` is high. k-induction at a depth of 30 ticks proves all 14
assertions in under a minute (run regs-crossing-2). The proof does not
cover another ``clk`` period, offsets finer than a tick, a metastable
synchronizer flop, or unreset registers starting at other values than
zero. ``make regs-crossing-proof-bad`` runs the same proof with ``clk`` at
32 ticks (5 ns) and passes only when it ends in a counterexample on the
held word. The sign-off command judges mutants by the locked bench alone
and still lists this one as a survivor.

The faulty-macro cases also run on the netlists, in ``make bist-netlist-bad``.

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

======================== =============================================================
Target                   What it checks
======================== =============================================================
``tap-reset``            ``trst_n`` of the specification's minimum length from mid-scan,
                         released at 40 phases over the ``tck`` period (0.25 to
                         19.75 ns after a rising edge, half of them with ``tck``
                         low), TMS 0 on the first rising edge after, then an
                         instruction scan that must capture 4'b0101 and an
                         ``IDCODE`` read, on the engine's RTL without delays,
                         where the four phases inside the 2 ns recovery time
                         pass like the others. The bad input gives
                         the TAP's rising-edge registers the falling-edge reset
                         stage, and every release with ``tck`` low must fail
``latency``              one lane through an in-lane round, cycles from the first
                         read of a stripe macro to the first write of the results
                         into the other pair (at most 8)
``vt-share``             SLVT instances of both final netlists, the lane counted
                         four times (at most 28%)
``scan-shift``           a random pattern through every chain of the final netlists
                         in shift mode, the lane alone (4 chains) and the engine with
                         its lanes (16 chains). Each chain's delay and polarity must
                         match the stitch listing's flops and lockup latches, with
                         no unknown at ``scan_out``
``bist-netlist``         the bench's ``bist`` and ``tap`` runs on the engine's final
                         netlist with the four lanes' final netlists. The bad input
                         is a macro model that can't hold an all-ones word, which
                         the BIST must flag in every macro
``flat-timing``          both final netlists and SPEF files in one session for each
                         corner and mode. Register to register paths across the
                         lane boundary and inside either level, and the port paths,
                         must keep +20 ps of setup at SS and +5 ps of hold at SS and
                         FF, and the untimed endpoints must be exactly those behind
                         the cut lane scan inputs. A hold floor of 40 ps must fail
``power``                standard-cell power in the workload's peak and idle windows:
                         idle at most 15% of full load, and full load at most
                         release 1.2's 86.5 mW (a 10 mW bound must fail)
``ir``                   static IR drop at 1.25 times the peak window's power over
                         the 16 bump offsets, at both levels
``port-registers``       every column port's register within 20 um of its pin on the
                         final engine. The bad input moves one data register 30 um
                         in
``clock-slew``           the slew at every pin of every clock network of both final
                         layouts, the engine flat with its lanes, at SS, FF and TT in
                         func, shift and mbist, against the constraints' clock-path
                         transition limit (60 ps), and at SS against release 2.0's
                         54 ps. The bad inputs are the lane's ``clk`` net with a
                         thousand times its capacitance, a copy of the constraints with the
                         limit at 40 ps, and a 20 ps target at SS
``outline``              every wire, via, pin and instance of both final DEF files
                         and every pin and obstruction of both hand-off abstracts
                         inside the die. The bad input moves the lane's ``clk`` pin
                         past the north edge in both
``scan-shift-sdf``       ``scan-shift`` with the delays of the routed layouts at SS
                         and at FF. The bad input gives one flop's clock pin 300 ps
                         at FF, which must leave chain 0 one flop short
``bist-sdf``             the BIST through the TAP at SS and FF and the bench's
                         ``bist`` run at FF, with routed delays. The bad input makes
                         lane 0's clock gate 400 ps late at SS
``column-sdf``           whole columns of both fixed cases through the ports at SS
                         and FF with routed delays, back-pressure and overlapping
                         columns, every output word compared. The bad inputs flip
                         one expected bit and cut the long ``out_ready`` stretch
                         short of round 0
``mutant-proofs``        four surviving mutants proved equal to the RTL under their
                         stated constraints (section Mutants). The bad input is a
                         mutant that differs, which must be found different
``pin-order``            both hand-off abstracts against the pin lists taken from
                         release 1.2's: names, order, direction, use, layers and
                         shapes. The bad input swaps ``in_valid`` and ``in_ready``
                         and moves the ``clk`` shape 1 um
``instance-classes``     each level's instances by class at every stage, each stage's
                         added repair cells tied to the counts and causes in its log.
                         The bad inputs raise one hold count in a log and rename a
                         hold buffer to a name that no class knows
``instance-goals``       the top's routed instances, taps, end caps, fill and spares
                         aside, against release 2.0's goal of 16,800
``spares``               every spare cell of both levels on its listed master and
                         site at every stage. The bad input moves one spare by a site
                         and resizes another, and ``unclocked-bad`` shows the
                         constraint check naming a functional flop taken off its
                         clock
``stall-saturation``     the ``STALLS`` proof below; the bad input wraps the count
``regs-crossing``        the register crossing under a register port reset, with
                         ``clk`` from 0.9375 to 20 ns against ``rp_clk``'s 5 ns
                         (section The held twiddle word). The bad input takes the
                         held twiddle word again at every ``rp_clk`` edge
``regs-crossing-proof``  the proof of section The held twiddle word. The bad input
                         runs it with ``clk`` at 5 ns
======================== =============================================================

Both levels' sign-off configurations hold ``setup_slack_ns`` to at least
0.020 and ``hold_slack_ns`` to at least 0.005 as goals, the floors of
release 2.0.

``ci-outline`` runs the outline check on the lane and engine that CI places
and on the lane abstract that CI writes. After global placement the
standard cells are not legal yet and can overhang an edge by a few nm, so
only the fixed instances are judged there. The layout's own stages also
refuse a global route that ends with overflow (``make route-overflow-bad``
shows the gate refusing the last route of release 1.0), and ``make
macros-bad`` shows the bench's ``macros`` run refusing a fault that it does
not expect.

``clock-slew`` runs one timer session for each level, corner and mode, with
the final netlists, SPEF files and that mode's constraints. The limit is
read back from the constraints as the timer holds them, so a clock without
a clock-path limit fails. The pins read are those to which the timer
propagates a clock: the clock ports, both sides of the tree's buffers,
inverters, clock gates and muxes (the ``rp_clk`` and ``tck`` repeaters
included), and every register, latch and macro clock pin, each of which
must be on a clock network. The worse of the rising and falling slew is
compared with the limit. On its own the lane is driven at ``clk`` by the
constraints' BUFx4, which is weaker than the engine's tree.

The netlist simulations use a copy of the kit's macro model that writes the
word as given (the kit's model ORs it into the old word) and copies of the
RVT cell models renamed for LVT and SLVT. ``scan-shift`` and
``bist-netlist`` run without delays, with ``clk`` and ``rp_clk`` in phase,
and their runs with delays are described below.

In a flat session the constraints' mean clock arrival would take in the
lanes' registers as well as the top's, so ``flat-timing`` counts the port
budgets from the top's registers alone, as the engine's own layout and
sign-off do. The paths from
the top's lockup latches into the lanes' scan inputs are cut in func and
mbist, because a lane takes ``scan_in`` only with ``scan_en`` high. The
landing checks prove this: the lane's netlist with its chains stitched
equals the RTL, which has no scan, with ``scan_en`` held low and ``scan_in``
free.

Netlist simulations with delays
-------------------------------

``scan-shift-sdf`` and ``bist-sdf`` run the scan shift and the memory BIST
on the final netlists with the delays of the routed layouts, so the lockup
latches, the scan paths between the lanes and the top, and the BIST's paths
into the macros run against real clock skew. Setup is judged on the largest
delays of SS and hold on the smallest of FF.

OpenSTA writes the SDF of each level from its final netlist and SPEF, with
the kit's Liberty of the corner and the macro's typical view. The engine is
read with the lane's timing view, so its SDF holds the top's cells, and the
lane's SDF is annotated into each of ``u_lane0`` to ``u_lane3``. The
simulator applies no wire that ends on a module instance's port, so each
top wire into a lane pin is joined to the lane's own wire from that port.
One SDF serves every mode, since files written in shift and in mbist were
identical. The runs use a precision of 10 fs, because a wire that ends on
a port of the engine takes the netlist's precision, and at 1 ps the
0.29 ps wire into ``in_ready`` rounded to nothing and the simulator counted
it as not applied.

The kit's cell models give path delays for every cell. The flops and
latches also carry setup and hold, pulse width, and recovery and removal on
the flop with asynchronous set and reset. A violation is reported and
drives the flop's output unknown. The macro model's checks are reported
only. Two kinds of check are taken out of the SDF. The first is the
unconditional setup and hold of a scan flop pin that also has conditional
checks, because the model applies it where the pin is ignored (D with
``SE`` high in shift). The second is the checks on the asynchronous input
of each synchronizer's first stage, which the constraints leave untimed.

The BIST through the TAP (``tests/bist_tap_tb.sv``) resets, reads IDCODE,
starts the BIST by Update-DR of MBIST and polls MBSTAT until ``done``,
which must read exactly 36'h1. The bench's own ``bist`` run is not run at
SS, because the bench reads the column outputs at the falling edge of
``clk``, which at SS comes before they settle. Its mid-column refusal,
columns and register reads therefore run with delays at FF only.

A run fails on a non-zero exit, a missing pass line, an unknown at
``scan_out`` or ``tdo``, any timing-check violation, an SDF that is not
applied in full, or after 90 minutes. A lane clock later than the half
shift cycle that a lockup latch covers can't be tried, because the
simulator drops a clock pulse shorter than its delay. Where delayed signals
are shared between checks with negative limits, the simulator takes about
10,000 checks per level looser than their own limit, so hold margins of a
few ps are left to ``flat-timing``. ``make signoff`` runs SS and FF at the
bench's seed 1. ``SDFSIM_SEED`` runs another seed and
``SDFSIM_CORNERS=typical`` runs TT, with the SDF's late or early delays
(``SDFSIM_TYPICAL_EDGE``), each into a folder of its own: on release 2.0's
build, seeds 2 and 3 passed at SS and FF at both levels (run sdf-seeds-1),
and the scan shift and the BIST through the TAP passed at TT with either
(run sdf-typical-1).

The runs start with every flop and latch unknown. ``SDFSIM_START=random:N``
starts them from values drawn from seed N instead. The drawn values then
settle through the delays at time 0 while the clock nets leave their
unknown state, and the cell models report setup and hold checks there,
mostly at the macros (up to 551 in the engine's scan shift at FF, all
before 0.4 ns). No clock port has had an edge by then, so these runs judge
the checks only from each bench's first clock edge on (5 ns in the scan
shift, 20.28 ns in the BIST through the TAP, 0.28 ns in the bench), and
any check after it fails the run as before. ``make sdfsim-start-bad``
judges the BIST at FF from 0 ns and passes only when those checks fail it.
The bench's own ``bist`` run fails that rule. It starts ``clk`` at
0.28 ns, and the first edge reaches the registers at 0.56 ns while the
drawn state is still settling, so 24 of its 174 checks come after the
edge, all by 0.563 ns with the resets held. The run itself passed
(run sdf-random-1).

The bench's other tests are not run with delays. They assume zero delay
from the resets to the ports: the first of ``reset_all``'s port resets, for
one, falls 1 ps before a falling edge of ``rp_clk`` at which the bench
requires ``rp_ack`` low, and the netlist's gate from the port's reset
synchronizer to ``rp_ack`` takes longer (run sdf-random-1).

``make reset-twiddle-sdf`` (``tests/reset_twiddle_tb.sv``) asserts
``rst_n`` in the middle of a column on the final netlists with the routed
delays at SS and FF, and judges each run as the runs above. The bench
writes all 2,049 twiddle entries with random words through the register
port, checks each at its row of T0 or T1 and the round-10 register in all
four lanes, and runs one whole column to find the span from its first beat
to its last output (4,967 cycles). In each of eight trials it starts a
column, copies every word of the eight twiddle macros and the four
round-10 registers at a random core cycle in one eighth of that span,
asserts ``rst_n`` at a random phase of that cycle and holds it for 16
``clk``, 4 ``rp_clk`` and 4 ``tck`` edges and 1 to 5 ns more. Once
``STATUS`` reads idle, every bit must equal the copy, ``STATUS.tw_valid``
and ``CTRL`` must read 0, and ``in_ready`` and ``out_valid`` must have
stayed low from one core cycle after the reset edge. ``make
reset-twiddle-sdf-bad`` inverts one bit of lane 2's T1 word 77 after the
first copy and passes only when the run fails on that word.

Both corners fail it (run reset-twiddle-1). Every twiddle word survived
every trial, but setup and hold checks fire at the first clock edge after
the reset edge, 0.16 to 0.6 ns after it: at the macros' clock gates and
inputs (T0 among them), at reorder-buffer banks and at a few flops that
reset synchronously. The lane gates its macros' read and write enables
with its ``rst_n`` input, so that the banks go idle at once, and a reset
that asserts asynchronously reaches those gates at any time in a cycle.
The macro model only reports its checks, so the run does not show that a
real T0 survives them. By the RTL it does: T0 and T1 are written only by
``TW_WRITE``, which is dropped during a column, and by the BIST, so their
write enable is 0 through a column and a missed check at their enable or
clock gate can only start or cut short a read. The target is not part of
``make signoff``, since its two corners take about 30 minutes each.

Columns with delays
-------------------

``make column-sdf`` (``tests/column_sdf_tb.sv``) runs whole columns of both
fixed cases through the engine's ports on the final netlists with the
routed delays at SS and FF, and each run is judged as the runs above. The
bench reads the ports 0.15 ns after each rising edge of ``clk``, before that
edge reaches the registers, so unlike the bench's own ``bist`` run it can
check the column outputs at SS. After one reset it loads the coset case's
twiddles through the register port and streams the 1,024 input beats with
random idle cycles. Every output beat is compared with the case's values
while ``out_ready`` is low on a quarter of the cycles and for one stretch
of 600 cycles in each column. The bench then clears ``CTRL``, waits for
``STATUS.idle``, reloads the twiddles and runs the subspace case three times
without clearing ``CTRL`` in between. The first beat of the second and
third subspace columns is offered as soon as the column before is in, so
each of these loads runs beside the unload of the column before.

In the first subspace column the ``out_ready`` stretch lasts 4,000 cycles
from a random beat between 100 and 399. That is longer than the column
interval, and it ends after the next column could reach round 0 (2,654
cycles after its last beat), so round 0 must wait for the unload. While
the stretch lasts with the next column in, ``STATUS`` must read ``loading``
and ``idle`` as 0 and ``COLUMNS`` as 1. A reorder buffer that has been read
out leaves at most four beats in the output skid buffer, so the next
column's first ``out_valid`` and the load of the column after it must come
at least 256 cycles (round 0's reads) after beat 1,019 of the stalled
column has left. Each time the engine is idle again, ``COLUMNS`` must equal
the columns delivered and ``STALLS`` the stalled cycles seen at the port.

``make column-sdf-bad`` runs twice at FF. It passes only when a run with
one bit of the coset case's expected beat 300 inverted fails on that beat,
and a run with the long stretch cut to 2,000 cycles fails because round 0
was not held back. Both corners passed at the bench's seed 1, in about 18
minutes each (run column-sdf-1). At SS the stretch ended 226 cycles after
the next column could have reached round 0, and that column's first
``out_valid`` came 271 cycles after beat 1,019 of the stalled column had
left, and the load of the column after it opened 261 cycles after. By
hand, seed 2 at SS and FF and seed 1 at TT with either edge of its SDF
passed with the same two spans (run column-sdf-2). The bound of 256
cycles, met there by 5 cycles,
has no bad input of its own, since that would take a faulty design.

STALLS
------

Release 1.2 added ``STALLS`` to the engine by ECO, with a patch of the RTL
and of the bench. From release 2.0 both patches are the sources, and the
bench is the one that verified release 1.2: it checks the new ``ID``
(32'h4E54_0101), sends the unlisted-address case to 0x0C and has the
``stall_count`` test. The sign-off command allows twelve bench runs, so the
``stalls`` run goes on to ``stall_count`` after its own checks, and
``+test=stall_count`` runs it alone.

The bench keeps its own count of stalled cycles. Just before each rising
edge of ``clk`` it notes whether ``out_valid`` is high and ``out_ready`` low,
and it keeps the running total for the last 1,024 core cycles. We see the
register crossing only from the port, so each ``STALLS`` access is placed in
core cycles by its ``rp_clk`` edges. By the plan's handshake the core takes
a request on its third edge after the ``rp_clk`` edge that samples it. When
no core-bound request was acknowledged in the 8 ``rp_clk`` cycles before,
and no core edge lies within 2 ps of that ``rp_clk`` edge, the bench takes
that cycle as exact. A read taken in cycle m must then return exactly the
stalls seen at the port from the last clear up to cycle m - 2, and a clear
taken in cycle m also drops the stall of cycle m - 1, which is counted in
the same edge. Otherwise the read must lie between the counts at the
earliest and the latest cycle in which the core can have taken it, the
latest being the last core edge before the acknowledge's synchronizer.

=================================== ===============================================
Case                                What the run does
=================================== ===============================================
random stall patterns               patterns of four seeds, two columns each, with
                                    the input at full rate, so that each column
                                    drains under the next one's in-lane rounds.
                                    Stalls last 1 cycle (40%), 2 to 8, 10 to 69
                                    or 100 to 399 cycles, with reads and clears
                                    at random, most of them exact
clear or read in a counted cycle    reads and clears in a stall of hundreds of
                                    cycles, so that a cycle is counted in the
                                    edge that takes them
clear while idle                    a clear, then reads right after it and 500
                                    cycles later, which must be 0
``rp_rst_n`` alone in mid-count     at its minimum length in a long stall, then a
                                    read in the first cycle after it, which must
                                    hold every stalled cycle
``trst_n`` alone in mid-count       the same, with an IDCODE read started in the
                                    first ``tck`` cycle as well
``rst_n`` alone in mid-count        at its minimum length in a long stall, then a
                                    read in the first cycle after it, repeated
                                    while it gets ``rp_err``, which must be 0, and
                                    a column whose stalls are counted from there
carry into the upper half           a clear and then 65,600 stalled cycles, read
                                    exactly
BIST with ``STALLS`` non-zero       reads before, during and after the BIST must
                                    agree
=================================== ===============================================

The run fails unless it has seen single and long stalls, stalls in in-lane
rounds, accesses in in-lane rounds, at least one read and one clear in a
counted cycle, and 20 exact reads. In the ``stalls`` run (seed 1) it saw
1,849 single stalls, 239 of 100 cycles or more and 9,878 stalled cycles in
in-lane rounds, and checked 993 reads and 298 clears exactly (685 and 216 of
them in a counted cycle) and 148 reads by bounds. ``make stall-count-bad``
builds the bench by Verilator on a copy whose stall skips its port register,
so that a read gains a cycle, and passes only when the run fails on a
``STALLS`` read.

The count is kept as two 16-bit halves, each with a flag that is set while
the half is all ones. ``make stall-saturation`` proves seven properties by
SBY (``smtbmc`` on z3, k-induction) in a copy of ``ntt_regs_core``:

=============== =====================================================================
Property        Holds in every cycle after the first
=============== =====================================================================
``held_at_top`` a stall at 32'hFFFF_FFFF with ``rst_n`` high and no write leaves it
                at 32'hFFFF_FFFF
``no_wrap``     a count that is not 0 stays non-zero unless written or reset
``counts_one``  a stall below 32'hFFFF_FFFF adds exactly one
``holds``       a cycle without a stall, write or reset changes nothing
``clears``      a write or ``rst_n`` leaves 0
``low_flag``,   each half's flag is set exactly while the half is all ones
``high_flag``
=============== =====================================================================

Every input of the module is free. The proof starts from any state in which
the flags agree with the count, which includes every state that ``rst_n``
leads to, and it takes about 3 s. The bench can't reach the top of the
count, which takes 2^32 stalled cycles, nor the single cycle in which the
low half carries, which only the proof covers (a copy whose low flag is set
one count late passes the bench and fails ``low_flag``).
``make stall-saturation-bad`` runs the same proof on a copy whose count
steps on past 32'hFFFF_FFFF, and passes only when ``no_wrap`` fails.

In release 1.2, on the ECO's patched RTL, the ``design``, ``bench``,
``coverage`` and ``mutants`` checks passed: 99.2% of lines and 97.2% of
branches with no line of the new logic missed, and 29 of 30 and 17 of 20
mutants caught. Both mutants drawn in the new logic were caught by the
``stalls`` run (run eco-stall-count-1). On the main line these checks run
on the engine's own RTL in CI and in ``make signoff``.

Scan shift is the one row of the meeting table that only the netlist can
show, since the chains exist only in the layout. In the engine's scan-shift
runs, without delays and at SS and FF with them, the bench goes on after
the chains have been judged. It reports the counter's flops as the shift
left them (release 1.2, seed 1: 16 of the 32 count bits at 1, none unknown)
and fails if they are all 0 or unknown, since ``rst_n`` would then have
nothing to clear. It then stops the clocks, leaves test mode, holds all
three resets for 32 core cycles and reads ``ID`` and ``STALLS`` through the
register port, which must return 32'h4E54_0101 and 0. The run without
delays takes the bench seeds 1, 2 and 3 (``SCAN_SEEDS``), so the shifted
contents differ from run to run; the runs with delays take seed 1. ``make
scan-stalls-bad`` runs the same bench with ``rst_n`` left out of the resets
and passes only when the run fails on the ``STALLS`` read (release 1.2's
ECO'd engine read 32'h8075_A7C1).
