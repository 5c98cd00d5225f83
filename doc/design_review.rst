Design review
=============

The plan was reviewed against the engine's requirements before design work,
by working concrete cases through it step by step and recomputing its
budgets. Findings R1 to R12 come from that review, and P1 to P3 from a second
review of the plan after the fixes. T1 to T7 come from a review of the
change to the lane's grid, the engine's clock structure, the column port
registers and the channel's repeater rows, made on its first layout (run
engine-route-6, first build). U1 to U7 come from a review of the plan's
changes for release 1.1 (the reorder-buffer bank pairs, the clock-edge
limit at every corner, the outline rule and the top's instance count). E1
to E4 come from a review of the release 1.2 stall counter and the way it is
added by ECO, made against the released RTL, constraints and run records.
S1 to S5 come from a review of the plan for the release 2.0 respin, made
against the released design by reading and arithmetic, and V1 to V10 from
a second review of that plan, made against its flow changes and trial
runs. W1 to W6 come from a review of the change that lets the TAP follow
TMS from the first rising edge after ``trst_n`` (release 2.1), made against
its RTL, constraints and crossing entries by reading and arithmetic. Each finding is shown by a failing case,
and each is fixed in the engine plan. A serious finding would give wrong
results or miss a limit, and a moderate one would cost power, area or test
coverage without being caught. The bench runs are named as in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A cross round passes ``xo``, the crossbar and ``xi`` both ways, so
       read to write is 12 cycles, or 13 with a fourth multiplier stage, not
       10. At 13, round 10's last writes land while round 9 reads row 0 of
       the same macros, and a lane's own result, ready six cycles before its
       partner's, meets the returned one in S0B.
     - Cross rounds take ``CROSS_PIPE`` = 12 cycles. Each lane delays its own
       operand and result to meet the partner's and writes row k of both
       banks in one cycle.
     - ``vectors`` and ``workload`` against the model, and the bank
       wrapper's assertion of one access per macro and cycle
   * - R2
     - serious
     - With phases started at their last read, lane 3's last load writes
       land while round 10 reads rows 0 to 3, and round 0's last writes meet
       the first unload reads.
     - ``seq`` starts a phase when the last write of the one before has
       landed, with the depths of ``ntt_pkg``. A column's phases sum to 3,940
       cycles, and columns follow every 3,934.
     - ``back_to_back`` and ``workload``, with the same assertion
   * - R3
     - moderate
     - In a plain subspace every first-block twiddle is zero, and with the
       drain at half rate about half the window's lane cycles multiply by
       zero, so the peak power is understated.
     - The workload uses a random coset offset and holds ``out_ready`` low
       for about 1,830 cycles, then high for 1,024 beats, so a full-rate
       drain overlaps rounds 7 to 4. That overlap is the power window.
     - ``workload`` prints the window, and the power and IR reports name it
   * - R4
     - serious
     - ``rst_n`` alone in round 5 clears ``seq``, whose reset closes the lane
       branch gates, so the lanes never see their reset and keep old
       pipeline state. A BIST or twiddle write from idle finds the lane
       clocks stopped as well.
     - The lane gates are open while ``rst_n`` is asserted and for eight
       edges after, and for twiddle writes and the BIST.
     - ``reset_core`` with the four-state check of control outputs and the
       next column against the model, ``twiddles``, ``bist``
   * - R5
     - serious
     - Each half of a crossing was cleared only by its own reset. ``rst_n``
       after the core applied a write, but before the register port saw the
       acknowledge, replays the write. ``rp_rst_n`` alone clears
       ``CTRL.enable`` on its side while the core keeps taking columns.
     - Either reset clears both halves of every crossing. Core registers
       live in the core domain, and core-bound requests get ``rp_err`` while
       the core is in reset. ``rst_n`` clears a BIST start on both sides.
     - ``reset_core``, ``reset_port`` and ``reset_all``, each reset at its
       minimum length in every cycle of a transfer, then an access in the
       first cycle after
   * - R6
     - moderate
     - A BIST started at unload beat 300 sends March data to the hash engine
       with ``out_valid`` high and leaves the twiddle banks at zero, so every
       later column is wrong with no status.
     - A BIST starts only from idle with the reorder buffer empty, else it is
       refused. It holds ``in_ready`` and ``out_valid`` low and clears
       ``tw_valid``.
     - ``bist``, with a start in mid-column and a column after a BIST
   * - R7
     - moderate
     - A twiddle write during a column steals a read cycle of a twiddle bank,
       hangs the register port behind back-pressure, or mixes two domains in
       one column.
     - ``CTRL.enable`` low stops at a column boundary and ``STATUS.idle``
       reports it. A write while not idle is acknowledged, dropped and
       flagged in ``ERROR.tw_busy``.
     - ``twiddles``, with the column's output against the model
   * - R8
     - moderate
     - The kit's macro model drives X on its read data while the enable is
       low, so a stall that holds a macro's output loses a beat. The same
       model ORs a write into the old word.
     - Every read is registered in the cycle after it, and the output skid
       buffer holds three beats. Our simulations use a corrected model.
     - ``stalls``, random ``out_ready`` in every cycle pattern
   * - R9
     - serious
     - 3,000 um2 for 22,000 lane cells is less than 14,000 XOR2 and 2,950
       scan flops need. At a likely 3,600 um2 the lane is 170 x 131 um and
       the engine no longer fits 350 x 350 um.
     - Lane cells are planned at 3,600 to 4,800 um2, and both outlines are
       derived from them, fixed at RTL freeze from the measured area and not
       rounded to the bump pitch.
     - Trial synthesis and placement of the lane, and the floorplan check of
       utilization
   * - R10
     - serious
     - With one source point a bump, M8 and M9 alone drop 1.4 to 1.9% at
       1.25 times peak against the engine's 1.75%, while a lane with stock
       straps drops about 0.2% against its 1.0%.
     - Each bump is a source point on every strap of its net inside a 16 um
       square. The split at peak is 1.8% for the engine and 0.6% for a lane.
     - Sign-off IR at both levels, and the IR report at 1.25 times peak
   * - R11
     - moderate
     - With the lane abstract only flipped north to south, lanes 1 and 3 put
       their exchange pins 70 to 170 um east of ``xbar``, over a reorder
       buffer pair whose M6 has about 1,075 free tracks for about 1,560
       wires.
     - Lane ports sit at the inner end of the edge, and the lanes are placed
       R0, MY, MX and R180 so that the four port groups meet at ``xbar``.
     - Global route congestion of the engine, and the floorplan check of pin
       sides and orientations
   * - R12
     - moderate
     - A 60 ps early macro clock tap built at SS is about 30 ps at FF. With
       37 ps clock-to-output, 55 + 8 ps hold and 7.5 ps OCV, hold fails by
       3.5 ps on about 4,400 macro inputs.
     - The tap is at least 45 ps at FF, about 90 ps at SS.
     - Hold at FF on every macro input, and the hold buffer count of each
       run
   * - P1
     - serious
     - Beats of the next column wait in the input skid buffer after the load
       closed, so ``idle`` stays low and every twiddle reload and BIST is
       refused. With ``idle`` formed from both domains, a twiddle write can
       also meet a first beat.
     - ``in_ready`` is low from the 1,024th beat until the next load opens.
       ``idle`` means no started column, an empty skid buffer, no open load
       and no BIST, formed from core registers and read through the register
       crossing. Twiddle writes and BIST starts are checked in the core.
     - ``twiddles`` (``CTRL.enable`` cleared while the fabric streams) and
       ``back_to_back``
   * - P2
     - serious
     - A reset of one domain clears flops asynchronously that feed running
       logic in the other, for example ``rst_n`` clearing the register
       port's half of a crossing in mid-request, and a running flop goes
       metastable.
     - A foreign reset enters each domain through a reset synchronizer
       there and is asserted and released synchronously. Only a domain's
       own reset asserts asynchronously.
     - ``reset_core``, ``reset_port``, ``reset_all``, and the sign-off
       clock-domain crossing check
   * - P3
     - serious
     - IR drop is analysed at one bump phase, VDD 25 um in from the
       south-west corner, while the engine is offered for any phase of the
       50 um grid. Another phase can put the worst spot between bumps of one
       net.
     - The engine is analysed at offsets over the whole 100 um period in x
       and y for both nets, and M8 and M9 are sized so that the worst offset
       meets 1.8%.
     - The engine's IR analysis at bump offsets over the 100 um period
   * - T1
     - serious
     - Fixing the port registers before placement reordered the scan
       stitch, and the flat timing check's typed-in list of cut lane scan
       inputs no longer matched: 11 untimed endpoints, 10 behind the list,
       so ``make signoff`` fails its own flat timing check.
     - The flat session finds the cut inputs itself, walking back from each
       lane scan input past repair buffers to its lockup latch and from the
       latch's clock pin to ``clk``.
     - ``make flat-timing`` on the rebuilt engine (12 of 12), and
       ``flat-timing-bad``
   * - T2
     - moderate
     - ``u_in_if.valid_q`` was 3.0 um from ``in_valid`` after global
       placement, 18.5 um after detailed placement and 24.6 um after the
       clock tree, over the plan's 20 um rule, which no check read on the
       final layout.
     - Port registers stay fixed on the site grid and untouched after
       stitching. ``port-registers`` is an own check of ``make signoff`` on
       the final engine and a CI step on the placed one.
     - ``make port-registers`` (worst 15.8 um) and ``port-registers-bad``
   * - T3
     - moderate
     - ``in_valid`` also reaches 20 ``seq`` registers about 165 um away,
       and ``in_ready`` and ``out_valid`` are ANDed with the reset
       synchronizer's output near the spine's centre, so not every column
       port path is registered at the edge as the plan said.
     - No change: all three meet their budgets with margin (+73.6, +124.2
       and +100.3 ps at SS on the first build, +92.0, +145.9 and +115.2 ps
       through the final slow view), and the plan and the integration notes now
       state them.
     - engine sign-off, port budgets
   * - T4
     - minor
     - The trees' roots of ``rp_clk`` and ``tck`` were legalized into the
       north band 3 um from their pins, and their wires ran down to the
       channel's mouth and back up, 178.5 ps to a root 3 um away.
     - The roots move to the channel's mouth before the wires are routed
       through the bands.
     - the engine's clock report (every clock pin within 60 ps at TT),
       which the final stage now enforces
   * - T5
     - minor
     - The plan's margins section cited sign-off as 5 ps worse than the
       flow on setup and 2 to 4 ps on hold, where the cited runs show
       sign-off 3.9 ps better on setup and 0.2 ps worse on hold, and it
       gave hold margins that the scripts do not use.
     - The section is restated from the scripts and the recorded runs.
     - runs engine-route-6 and engine-signoff-7
   * - T6
     - minor
     - The plan said the kit allows M5 straps of 0.024 or 0.12 um only,
       and left the lane's IR after the rebuild and its setup loss
       unreported.
     - Corrected, with the rebuilt lane's IR (run own-checks-2) and its
       setup at SS (run lane-signoff-5).
     - ``make ir``, run lane-signoff-5
   * - T7
     - minor
     - Two leaf buffers of the register tree, behind the first BUFx4 delay
       buffer after the split, saw 62 ps at TT and 71 ps at SS.
     - The first delay buffer is a BUFx12f.
     - the engine's clock report
   * - U1
     - serious
     - A 5 um row beside a bank holds about 223 tracks on M2 and M4, yet
       the row north of bank 4 carries the far pair's read data and bank
       1's write data (384 wires), and about 1,320 wires cross bank 0,
       80% of the 1,649 horizontal tracks there with the rows full. The
       new pairs move load between the north and south rows but do not
       lower the total.
     - No RTL change, since the RTL is frozen: a 2:1 read multiplexer at
       each pair's mouth would halve the read wires. The measured routes
       fit. Global route ends without overflow on both passes and
       detailed routing leaves no marker (runs engine-congestion-1 and
       engine-route-7), with M6 over the banks about 37% used overall.
       The rows stay the layout's tightest place, and the README lists it.
     - the flow's overflow gate at global route, router markers, sign-off
       routing
   * - U2
     - minor
     - The plan's spine arithmetic used the 362 um estimate, where the
       outline is 366.552 um with the lanes flush with it, and the
       remainder for ``in_if``, the middle and ``out_if`` did not add up.
     - The plan gives the measured outline (206 um of pairs, 160 um left).
     - engine floorplan report
   * - U3
     - moderate
     - The plan no longer said what fails when a clock pin is over
       60 ps, where the specification asks ``make signoff`` to fail.
     - Stated: ``make signoff`` runs ``make clock-slew``, which fails on
       any pin over the limit at any corner and mode.
     - ``make clock-slew`` and ``clock-slew-bad``
   * - U4
     - moderate
     - A supply strap that ends exactly on the edge can meet an abutting
       block's shape of the other net at 0 nm against the layer's spacing.
     - No change to the layout: the standard cells' rails and the lanes
       reach the edge too, as in any block of the kit, so the integration
       notes ask the chip for its usual spacing around the outline on every
       layer rather than a bare abutment.
     - integration notes, Outline and pins
   * - U5
     - minor
     - The far pairs' clock gates moved 84 um south and the lane's gates
       gained a pair buffer, so the bank and macro taps quoted from
       release 1.0 no longer held, and an uncompensated buffer would cut
       the lane's macro hold margin.
     - The lane's tap loop and the engine's bank-tap loop set the taps on
       the new trees. The measured taps are in the plan (run
       engine-route-7).
     - the clock reports of both final stages, hold at FF in sign-off
   * - U6
     - minor
     - The plan converted a tap at FF to SS at a ratio of 2.0, where the
       measured trunk gives 1.56.
     - The taps are given as measured at each corner.
     - the clock reports
   * - U7
     - minor
     - The release 1.1 column of the instance table was not filled in,
       and the count of repairs that answered a limit did not add up.
     - Filled in from run engine-route-7, with the repair counts from the
       log.
     - ``scripts/instance_classes.py``
   * - E1
     - serious
     - The nearest leaf with room beside ``regs_core`` is an ``xbar``
       leaf on the gated ``xbar_clk``, which is shut through the in-lane
       rounds and while the engine waits. The stall window over rounds 7
       to 4 would add nothing, a clear after the last column would never
       reach the counter, and equivalence would fail on the registers'
       clock.
     - The counter's flops sit on the ungated ``clk`` register tree on a
       leaf buffer of their own. The ECO's clock step traces each new
       flop's clock to its first clock gate or port and stops where it
       differs from the new netlist's.
     - sign-off ``equiv`` (clocks item) of the ECO; the bench's
       ``stall_count`` run on the ECO's netlist
   * - E2
     - serious
     - The leaf at ``u_xbar.rob_wdata[522]`` read 59.99 ps at SS only
       because its route moved beside buffers added last, and any ECO
       reroutes neighbouring wires.
     - Its driver is one size larger (BUFx4 to BUFx8) before the ECO's
       routes, and every clock pin at 60 ps or less at SS, FF and TT in
       each mode is one of the ECO's targets.
     - ``make eco-check-clock-slew`` and sign-off ``electrical`` of the ECO
   * - E3
     - medium
     - ``regs_port`` refuses 0x0B on its own side, so with only
       ``regs_core`` patched every ``STALLS`` access returns an error.
       Copying whole fan-in cones would rebuild the 147 ``hold_*``
       enables.
     - ``regs_port`` is in the patch for the decode and ``ID``. The
       patch is made at the decode term, one gate, and equivalence proves
       the result.
     - sign-off ``equiv`` of the ECO against the resynthesized netlist;
       the bench's reads and clears of ``STALLS`` and of an unlisted
       address
   * - E4
     - moderate
     - A sink added to an existing leaf clocks every register on it later,
       so hold into them and setup out of them move on nets that the ECO
       never touched.
     - New flops get their own leaves. The whole ECO'd database is timed
       at every corner and repaired where slack moved, with the start's
       cells kept in size and place.
     - sign-off ``slack`` of the ECO and ``make eco-check-flat-timing``
   * - S1
     - serious
     - A target of 114,400 instances as placed leaves 7,856 cells of growth
       over the 106,544 synthesized. The lanes alone grow by about 1,800
       each at placement, most of it for slew and capacitance, so the top
       would keep 616 for its port buffers and planned repeaters.
     - Release 1.2 is counted again by class at placement and routing. The
       top's routed instances are held to 16,800, every repair cell must
       answer a limit in its log, and the engine's total is reported
       against 104,000.
     - ``make instance-classes`` and ``make instance-goals``
   * - S2
     - serious
     - A +40 ps setup floor sits far above what the flow repairs to (0, 10
       and 5 ps), and the lane's hold, padded to 8 ps and read 3.1 ps worse
       by the sign-off, would end below a +5 ps floor. The 54 ps tree
       target bound the sink pins only.
     - Floors of +20 ps setup and +5 ps hold as the sign-off reads them,
       each stage's margin derived from the measured offsets, and the
       final layouts held to 54 ps at SS.
     - sign-off ``goals`` (slack floors) at both levels, ``make
       flat-timing``, ``make clock-slew``
   * - S3
     - serious
     - Spare flops with no clock stop the constraint check at global
       placement, and the scan swap would chain them, so the shift would
       stop at a spare. The kit has no multiplexer cell.
     - Spares are inserted after the swap under the prefix ``spare_``,
       which the swap, the stitch, the constraint check and the floorplan
       check pass over with a reason. Flop clocks are tied low, and the
       multiplexer is an AO22 with an inverter.
     - CI's ``ci-floorplan`` and ``ci-spares``, ``make spares``, ``make
       unclocked-bad``, ``make scan-shift``, the sign-off of both levels
   * - S4
     - moderate
     - Taking the ECO out of the build removes the only proof of
       ``STALLS`` saturation and the refusal checks of the scan-shift
       ``STALLS`` read.
     - The proof, its wrapping copy and both failing copies move to the
       main line and run on its RTL.
     - ``make stall-saturation``, ``stall-saturation-bad``,
       ``scan-stalls-bad``, the scan shift at three seeds
   * - S5
     - moderate
     - A GDS carries date stamps, so no two clones match byte for byte,
       and two matching clones prove little against a divergence of one
       clone in three.
     - The GDS is compared record by record without dates, and the cause
       is looked for by repeating stages from one checkpoint.
     - run engine-repro-1; two clean clones of the release commit
   * - V1
     - serious
     - The plan blamed placement's wire estimate on the platform's
       resistance, but release 1.2's placement estimated from the
       extraction rules, and the new ``set_wire_rc`` takes placement off
       them.
     - The cause is restated from the trials: with the rules, the top's
       placement inserted 2,345 buffers for slew, and 1,672 at the routed
       mix of 0.020 per um, which later stages then time on global routes.
     - trials A and B of run engine-area-1; ``make instance-classes``
   * - V2
     - serious
     - The column input gate moved one level up only when the buffer above
       lay within 80 um, and did nothing otherwise. When it moved, the 256
       input bits still took two delay cells each, and its wire read 62 ps
       at SS on the tree stage's estimates.
     - The move is dropped.
     - trial L of run engine-area-1 (512 input hold cells with and
       without it)
   * - V3
     - moderate
     - The top synthesizes to 14,257 cells, which leaves about 2,500 for
       the tree and all repair under 16,800, where release 1.2 used 5,300.
     - The target stands and is reported as measured; its miss is listed
       with its cause.
     - ``make instance-goals``; the plan's area section
   * - V4
     - moderate
     - Several targets named checks that do not test them: the sign-off
       and flat timing fail only below 0 ps, ``make power`` judges only the
       idle share, and no check bounds the instance count.
     - Sign-off goals on setup and hold slack at both levels, floors in
       ``make flat-timing``, a full-load bound in ``make power`` and
       ``make instance-goals``, each with a refused bad input.
     - ``flat-timing-bad``, ``power-bad``, ``instance-goals-bad``
   * - V5
     - moderate
     - ``runs/signoff.csv`` holds release 1.2's slack, which release 2.0's
       margins leave by more than the record's 2% of the period, so the
       release run cannot pass.
     - The record is taken from release 2.0's clean build, and the release
       run follows on it.
     - run release-5
   * - V6
     - moderate
     - The chains are stitched again, so their lengths and order change,
       and the integration notes' scan tables no longer hold.
     - The notes' chain tables are written again from release 2.0's chain
       files, and the change is stated.
     - ``make scan-shift`` on the 2.0 netlists
   * - V7
     - minor
     - The offsets quoted were release 1.1's engine. The ECO'd top read
       4.2 ps worse in setup and 0.0 ps in hold, and the tree stage's own
       slack fell below its margin after hold repair and legalization.
     - The margins are derived from release 1.2's offsets (25 ps covers
       20 + 4.2), and the plan no longer claims that the tree stage keeps
       its margin.
     - sign-off ``goals`` of the top
   * - V8
     - minor
     - A leaf net with many sinks cannot meet a length of 1.5 times its
       bounding box, so "each within 1.5 times" overstates the bound.
     - The bound is described as a routing priority.
     - ``make clock-slew`` (54 ps at SS)
   * - V9
     - minor
     - The spare check passed a build that stopped early, since it skipped
       a stage whose DEF was missing.
     - A missing stage fails; CI names the one stage that it builds.
     - ``make spares``
   * - V10
     - minor
     - The lane's utilization rise from spares was quoted as 0.2 points
       where their area gives 0.12.
     - The plan quotes the floorplan check's own figures.
     - ``ci-floorplan``
   * - W1
     - minor
     - The reset-scheme crossing entry still named ``trst_n`` with no
       target and claimed a synchronizer in every clock, while ``trst_n``
       reaches the TAP's state register directly.
     - That entry names ``rst_n`` and ``rp_rst_n``, and ``trst_n`` has a
       reset entry for the core's synchronizer alone.
     - sign-off ``crossings`` (run release-6)
   * - W2
     - minor
     - The hold exception from ``trst_n`` covered every ``clk`` register,
       so a later direct path from ``trst_n`` into a core register would
       lose its removal check unseen.
     - The bound and the hold exception name the 15 synchronizer and
       crossing cells that ``trst_n`` reaches.
     - sign-off ``constrained`` and ``exceptions``
   * - W3
     - minor
     - "Timed like ``tms``" is untrue: ``tms`` counts from the registers'
       mean clock arrival, ``trst_n`` from the edge at the pin. A host
       budgeted like ``tms`` would spend the tree's 160 to 227 ps of the
       2 ns.
     - The documents say that ``trst_n`` is timed against the ``tck`` edge
       at the pin.
     - sign-off ``slack`` (recovery and removal)
   * - W4
     - minor
     - With TMS high at the first edge the TAP stays in Test-Logic-Reset,
       so "leaves Test-Logic-Reset on the first rising edge" misstates it.
     - The interface says that the TAP follows TMS from that edge.
     - ``make tap-reset``
   * - W5
     - minor
     - In Run-Test/Idle the instruction register and the start request hold
       their values rather than load them, the falling stage has a whole
       ``tck`` period before those registers take it, not half, and the
       reset synchronizer's comment on its falling option no longer fitted.
     - The comments, the plan and the crossing entry say "load or keep" and
       a whole period.
     - ``make tap-reset``
   * - W6
     - minor
     - The 18 ns and 2 ns figures stood twice in the plan, and the
       interface no longer said how ``trst_n`` reaches ``clk``.
     - The plan's port budget table alone gives them, and the interface
       names the two-flop synchronizer in ``clk``.
     - --
