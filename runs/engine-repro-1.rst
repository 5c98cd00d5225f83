Repeats of the engine's global route, release 1.1
=================================================

Release 1.1's engine rebuilt byte for byte in the working checkout and in
the clean clones of runs release-3 and release-4, while the stage logs kept
as release-2's show a different repair from the global-route stage on. We
repeated that stage from release 1.2's clock-tree database to find out why.
The logs turned out to belong to another build, made with the
global-route script of commit 05e0311, and no repeat of the present flow
differed.

What was run
------------

Each run copied release 1.2's ``4_1_cts.odb``, the lane's abstract, its
slow, fast and typical Liberty views and its clock report into a new
folder, pointed the build link of a clone of abc527c at it, and ran::

  make THREADS=8 -o build/engine/4_1_cts.odb -o build/lane/ntt_lane.lef \
    -o build/lane/ntt_lane.slow.lib -o build/lane/ntt_lane.fast.lib \
    -o build/lane/ntt_lane.typical.lib -o build/lane/6_final.clock.txt \
    build/engine/5_1_grt.odb

The ``-o`` options keep make from rebuilding the inputs, so it writes the
stage's stamp and runs the layout tool with the flow's own command line.
The stamp came out equal to release 1.2's, which shows that the script,
constraints, database and views were the same. One run at a time was
started, and each took 17 to 45 s. One run went on to ``6_final``.

The kept logs
-------------

The kept logs agree with release 1.2's line for line through the clock
tree stage, apart from paths and run times. The grid stage printed one more
run-time line, for a command that took 0.10 s. The clock-tree stage wrote
its path, hold, limit and area reports with the same digests. The first
global route of the next stage is the same in both (682,284 um of wire,
21,150 nets, 198,311 vias, no overflow), and so are the slacks after it
(-9.19 ps setup, -5.62 ps hold). The first line that differs is the first
row of the repair that follows::

  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
          0 |     +0.0% |       0 |       0 |             0 |     21150   kept logs
          0 |     +0.0% |       0 |       0 |             0 |     21151   release 1.2
  [INFO RSZ-0034] Found 335 slew violations.                              kept logs
  [INFO RSZ-0034] Found 347 slew violations.                              release 1.2

The design had one net fewer when the repair started. Between the route
and the repair, the script buffers each reset at its pin and lifts the case
analysis on ``scan_en`` and ``test_mode``, and neither step prints
anything. In release 1.2's database the extra net is ``input_net9298``,
behind the buffer ``input_buffer9437`` at ``rst_n``.

Cause
-----

Both steps came in with commit 3efd860, the commit of run release-2. With
the global-route script of the commit before it (dc161d4, whose layout
scripts are those of 05e0311), the stage reproduced the kept log line for
line, run times aside. Taken on to ``6_final``, it also reproduced the
kept detailed-route and final logs, with all 24 report digests that the
three stages print. Without the reset buffers alone the repair still found
347 violations, so the other 12 are on the ``test_mode`` and ``scan_en``
trees, which repair passes over while they are held by case analysis.

================================== ====== ============ ========= ==========
Global-route script                Runs   DEF and ODB  Remaining Slew
                                          vs rel. 1.2  at start  violations
================================== ====== ============ ========= ==========
abc527c (same as 3efd860)          50     equal        21,151    347
dc161d4 (as 05e0311)               4      differ       21,150    335
abc527c without the reset buffers  1      differ       21,150    347
================================== ====== ============ ========= ==========

The sign-off logs kept beside the stage logs are not run release-2's
either. They come from a run that recorded its figures, where release-2
ran under the release bars. They fail the engine's electrical check on
``rst_n`` with no port buffer and 0.3415 ns of slew at the reset bypasses,
and they give +69.0 ps of setup slack and 2,873.4 um2 of top cell area.
These are the figures of run engine-signoff-8, on the clean clone of
05e0311. The layout of the old script ends at 110,959 um2 and 19,083
instances, as in run engine-route-7, and run release-2 recorded 110,960 um2
and 19,094, as in run engine-route-8. The logs name their clone's folder
but not its commit, so we could not tell directly which clone wrote them.
Still, the kept logs fit run engine-route-7's layout and release-2's record
fits engine-route-8's, so nothing left shows that release-2's clone routed
differently from the other builds.

Repeats of the present flow
---------------------------

Every run of the present script gave a DEF and a database equal to
release 1.2's, with 347 slew violations and ``input_buffer9437`` at
``rst_n``:

================================================== ====
Setting                                            Runs
================================================== ====
clone at ``/work/reproA``                          7
clone at ``/work/reproB-with-a-longer-name``       6
build a real folder in the clone, as in a clean    3
clone
build link to a path 62 characters longer          3
``HOME`` an empty folder (3), unset (3)            6
``LANG`` and ``LC_ALL`` unset (2), ``C`` (2), a    6
locale that is not installed (2)
``TMPDIR`` ``/tmp`` (2), a 56-character folder     6
(2), a folder that does not exist (2)
8 (3) or 15 (3) busy processes beside it, on 15    6
cores
inputs with new dates (2), every file of the       4
clone dated a year ahead (2)
under ``make -j4`` and its job server              3
================================================== ====

The run taken on to ``6_final`` wrote the DEF, netlist, SPEF and database
of release 1.2 byte for byte. Its flow slacks were +70.1 ps setup at SS
and +8.9 ps hold at FF, against +70.0 and +8.9 ps with the old script.

If a clean build diverged once in three, all 50 runs would agree by chance
about once in 600 million. At 95% confidence, the chance of a divergence
per run under these settings is below 6%. Six runs alone would all have
agreed about 9% of the time even at one in three. The repeats ran the
global-route stage from one database on this machine, and the
detailed-route and final stages once. The earlier stages were not repeated, and their logs already agreed.

What the release build should do
--------------------------------

No setting needs pinning. A layout log gives neither the commit nor the
digest of the script it ran, but each stage's stamp holds the digest of
its script, constraints and input databases. Any folder of logs that is
kept from a clone should therefore hold its stamps and the commit of the
clone (``git rev-parse HEAD``), and be named after its run. Before two
builds are called different, their stamps should be compared first. A
differing stamp points to an input, while equal stamps with different
outputs point to the layout tool. Release 2.0 should be built in two clean
clones of its commit, and the stamps compared before the DEF, netlist,
SPEF, views and GDS records.

Not checked are the commit at which the clone that wrote the kept logs
stood, and release-2's own stage logs, which we did not find. No whole
build was repeated.
