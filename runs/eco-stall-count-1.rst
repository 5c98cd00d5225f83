Stall counter ECO on release 1.1's engine
=========================================

``make eco-final eco-checks THREADS=8`` on commit 8009ed8, on release
1.1's lane and engine as ``make`` rebuilt them in the working checkout, and
one whole sign-off of ``signoff/ntt_engine_stall_count.toml`` on the
result. The ECO's layout steps take about 8 minutes.

The patch
---------

The patched RTL synthesized to 14,200 logic cells (release 1.1: 14,155).
``scripts/eco_patch.py`` found 48 endpoints whose signature changed and 35
new registers::

  endpoints 6853 old, 6867 new, 48 changed, 35 new, 21 only in the old netlist
  term _14590_ replaced by stall_count_net_37, the new netlist's _14753_: 15 endpoints mended with 1 new gates
  patched signatures equal the new netlist's at all 6867 endpoints
  cells added 272, removed 71, registers added 35, pins moved 70

The one-gate term is the core-address decode of ``regs_port``, which
reaches all 147 ``hold_*`` enables; 15 of them showed a changed signature
and the rest follow from the same term. The 32 response bits and the
``ID`` bit took terms of 4 to 8 gates each. The 21 old-only endpoints are
the scan lockup latches, which the new netlist has not yet.

Three trials failed before this run:

- The counter as first written, a 32-bit increment with its saturation
  detect, ran through 16 gates and missed the period by 695 ps after
  placement, before repair. The RTL patch now keeps two halves with
  registered all-ones flags.
- Sign-off's equivalence failed on 8 registers (``rdata_q[12]`` and seven
  counter bits): the patch had taken existing nets whose signatures agreed
  by chance over other registers. A net is now taken only where it depends
  on the same registers, ports and macro pins, and half the simulated
  states draw buses as small numbers, full counts and carry runs. The
  check then passed on the patched, clocked and stitched database at
  step 5, and on the final one.
- The electrical check failed on ``rp_addr[3]``, where a new gate sat on
  the port's own net beside its buffer. Ports now keep their buffers as
  their only load.

Two layout trials mended the rest. Repair moved two start cells by 0.11
and 0.16 um while it legalized its buffers, so the start now stays locked
through every repair and the router's ECO step. A hold buffer that repair
put on ``out_ready``'s fanout at global route, where the start's routed
nets are timed on estimates, cost the worst setup path 28 ps (+42.0 ps);
hold is now repaired on extracted wires only.

Layout
------

The new cells landed at most 35 um from their targets; the counter's cells
sit in the spine's south row beside ``regs_core``. The 34 counter flops got
``clkbuf_stall_count_1`` (BUFx12f) beside ``clkbuf_leaf_24_clk``, fed from
its parent, and ``stall_q`` got ``clkbuf_stall_count_0`` on the output
branch, 1.5 um from ``out_ready``. The leaf driver of
``u_xbar.rob_wdata[522]`` went from BUFx4 to BUFx8 in place. Chain 9 took
the counter and chain 12 the stall flop. The router's ECO step routed the
changed nets with 16 edges over after its first pass and none after its
reroute; repair inserted 49 buffers and resized 70 of the ECO's cells, and
one hold buffer after extraction.

``make eco-final`` lists every cell that the ECO added, removed or resized
in ``build/eco/stall_count/eco_cells.txt``, with its origin: 272 cells of
the patch, 2 leaf buffers and 49 repair cells (47 buffers, BUFx2 to
BUFx5, and 2 inverters), 71 swept, and the one
resized leaf driver. That list was written after run release-3, from the
same databases.

.. image:: eco_stall_count_cells.png
   :width: 420
   :alt: the ECO's added cells, red, its leaf buffers, green, and the removed cells, blue

The picture was drawn by ``scripts/eco_picture.py`` from release 1.1's and
the ECO's final DEF files of run release-4, as of commit ``50aad39``; the
script left the tree with the ECO at release 2.0.

=============================== ================== ==================
Figure                          Release 1.1        Release 1.2 (ECO)
=============================== ================== ==================
flow setup SS / hold FF         +70.1 / +8.9 ps    +72.1 / +9.4 ps
sign-off slack                  passes             passes, 72 items
flat timing, ports SS           +60.9 / +40.9 ps   +62.2 / +41.4 ps
flat timing, registers FF hold  +8.9 ps            +9.4 ps
clock-path slew, SS, flat       59.99 ps           51.1 ps
instances of the top            19,094             19,346
design area                     110,960 um2        110,995 um2
idle power                      1.50%              1.58%
IR, 1.25 x peak, worst sum      1.83%              1.83%
global route overflow           none               none
router markers, antennas        0, 0               0, 0
=============================== ================== ==================

Sign-off
--------

The whole sign-off passed 31 checks, the ECO's own bounds among them, and
failed only the record check, because ``runs/signoff.csv`` had no row for
the ECO yet (the release run records them)::

  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 71 changes
          note: clock_tree: frozen.except allows 38 changes
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        72 of 72 items passed
  PASS  mutants      2 of 2 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for ntt_engine_stall_count
  figures: ... synth_cells=14257 ... setup_slack_ns=0.067922 hold_slack_ns=0.009371 ...

================= ======= ========
Figure            Bound   Measured
================= ======= ========
``cells_added``   342     323
``cells_removed`` 71      71
``cells_moved``   0       0
``nets_rerouted`` 1,500   1,168
``cells_resized``         1
setup, SS                 +67.9 ps (``out_ready`` to ``u_out_if.queue_q[1][23]``)
hold, FF                  +9.4 ps
IR at peak, VDD   1.8%    1.02%
================= ======= ========

The mutants' four survivors are release 1.1's (lane ``step_q``, lane 3's
BIST enable, ``regs_port``'s ``launch`` and the BIST's ``armed_q``); both
mutants drawn in the new logic were caught.

``make eco-checks`` passed the four-state check, latency, VT share, scan
shift and BIST on the netlist, both with delays, flat timing, power, IR,
port registers, clock-path slew, outline, the hand-off with its
view-against-layout comparison, and the pin order against release 1.1's
abstract.

Release 1.1's engine rebuilt in this checkout equals the one before it
byte for byte, and the release run's clean clone (run release-3) rebuilt
the same lane, engine and ECO'd engine byte for byte. The logs that were
kept as release-2's, which seemed to show an engine routed differently from
identical inputs, came from the clean clone of 05e0311, whose global-route
script had no reset buffers (run engine-repro-1). The ECO's steps find every object by query, and the only start
cells that its configuration names are the swept ones. The three repair
buffers among them have the same names and connections in release-2's
database; the ECO was not run on that database.
