Power report
============

The engine's power is that of its final netlists running the bench's
workload: the standard cells from their switching activity at the typical
corner and 0.7 V, and each SRAM macro at 3 mW in every cycle that accesses
it. Full load is the busiest stretch of the workload, when all four lanes
run in-lane rounds while the reorder buffer drains the previous column at
full rate. Idle is the engine waiting with its clock running. The
figures below are from run release-2, on the layouts of runs
lane-route-6 and engine-route-8 at commit 3efd860, and they are estimates
because the macros have only an abstract, typical-only model.

Workload and windows
--------------------

The bench's ``workload`` run streams five columns back to back on random
elements in a random coset domain. With the coset offset at zero every
first-block twiddle would be zero, and lane 0 would multiply by zero for
half of round 7 and a quarter of round 6. The run holds ``out_ready`` low
for 1,800 cycles after a column could start to unload and then takes all
1,024 beats at full rate, so the drain of column 2 overlaps the in-lane
rounds 7 to 4 of column 3. That overlap is the peak window, and the run
prints its first and last time. The idle window follows the last column.
``CTRL.enable`` is cleared, the output port is held quiet, and the register
port makes 60 rounds of reads and writes at its own clock while the core
waits.

The RTL run finds the windows. The final netlists of both levels then run
the same workload with the dump open, and both runs must print the same
figures (column interval and window times), or ``make power`` stops.

.. table:: Windows of the workload run (run release-2)

   ====== ======== ======== =================
   Window From, ns To, ns   Cycles of ``clk``
   ====== ======== ======== =================
   peak   86,119.0 87,078.1 1,024
   idle   94,619.3 97,925.8 3,526
   ====== ======== ======== =================

Standard cells
--------------

From the dump we take, for every net in each window, its toggles per cycle
of ``clk`` and the share of the time it is high, and set them on the pin
that drives it (or the input port). Every load follows its driver. The timer
then reports each cell's internal, switching and leakage power with the
typical libraries, the engine's SPEF and each lane's own SPEF under its
instance, and the clocks propagated through the trees. Any loaded driver
without parasitics stops the session, because it would switch no wire.

Each cell is counted in one class:

============ ===============================================================
Class        Cells
============ ===============================================================
clock tree   clock gates, and buffers and inverters whose output carries a
             clock
registers    flops and latches, their clock pins included
logic        every other cell, data buffers included
macros       the 32 ``fakeram_256x128`` instances
============ ===============================================================

Macros
------

A macro draws 3 mW in a cycle that accesses it and nothing otherwise. Each
macro's wrapper gates its clock to the cycles that access it, so the share
of cycles in which the gated clock pulses is its access share. In the peak
window each lane reads one stripe pair and writes the other, so its four
stripe banks are busy in almost every cycle. A twiddle is read once a block,
and in rounds 7 to 4 the blocks are long, so the twiddle banks are nearly
idle. The unload reads two of the eight reorder-buffer banks a cycle, a
quarter of the cycles for each. The engine plan counted a twiddle read in
every cycle, 22 macros and 66 mW in all, and the workload measures 17.6
macros' worth, 52.8 mW.

.. table:: Macros at full load, 3 mW each times the share of cycles that access it (run release-2)

   ================================== ========= ================ =================
   Macro                              Instances Share of cycles  mW, all instances
   ================================== ========= ================ =================
   ``u_lane*/u_s0a.u_macro``          4         96.88%           11.63
   ``u_lane*/u_s0b.u_macro``          4         96.88%           11.63
   ``u_lane*/u_s1a.u_macro``          4         96.88%           11.63
   ``u_lane*/u_s1b.u_macro``          4         96.88%           11.63
   ``u_rob.g_bank[*].u_sram.u_macro`` 8         24.61% to 25.00% 5.98
   ``u_lane*/u_t0.u_macro``           4         2.73%            0.33
   ``u_lane*/u_t1.u_macro``           4         0.00%            0.00
   ================================== ========= ================ =================

No macro is accessed in the idle window. The macros' Liberty carries power
figures of its own, which we do not use: about 60 mW at peak, of which
4.1 mW is leakage that it gives in the idle window too.

Results
-------

.. table:: Full load, the peak window, power in mW (run release-2)

   ========================== ========== ========= ====== ====== ====== =======
   Level                      Clock tree Registers Logic  Macros Cells  Total
   ========================== ========== ========= ====== ====== ====== =======
   ``ntt_engine`` top         1.742      2.777     2.462  5.977  6.980  12.957
   ``u_lane0`` (``ntt_lane``) 2.325      8.277     9.236  11.707 19.838 31.545
   ``u_lane1`` (``ntt_lane``) 2.325      8.283     9.266  11.707 19.874 31.582
   ``u_lane2`` (``ntt_lane``) 2.325      8.281     9.229  11.707 19.835 31.542
   ``u_lane3`` (``ntt_lane``) 2.325      8.278     9.251  11.707 19.854 31.562
   engine                     11.043     35.895    39.443 52.807 86.381 139.188
   ========================== ========== ========= ====== ====== ====== =======

.. table:: Idle, the idle window, power in mW (run release-2)

   ========================== ========== ========= ===== ====== ===== =====
   Level                      Clock tree Registers Logic Macros Cells Total
   ========================== ========== ========= ===== ====== ===== =====
   ``ntt_engine`` top         0.810      0.430     0.024 0.000  1.264 1.264
   ``u_lane0`` (``ntt_lane``) 0.001      0.002     0.005 0.000  0.008 0.008
   ``u_lane1`` (``ntt_lane``) 0.001      0.002     0.005 0.000  0.008 0.008
   ``u_lane2`` (``ntt_lane``) 0.001      0.002     0.005 0.000  0.008 0.008
   ``u_lane3`` (``ntt_lane``) 0.001      0.002     0.005 0.000  0.008 0.008
   engine                     0.813      0.439     0.044 0.000  1.295 1.295
   ========================== ========== ========= ===== ====== ===== =====

The specification limits idle power to 15% of the full-load standard-cell
power. Cells count alone on both sides, since the idle macros draw nothing
by the 3 mW rule.

.. table:: Idle standard-cell power against full load (run release-2)

   ========= ======== ========== ===== =======
   Full load Idle     Idle share Limit Verdict
   ========= ======== ========== ===== =======
   86.381 mW 1.295 mW 1.50%      15%   pass
   ========= ======== ========== ===== =======

At full load the lanes take about nine tenths of the standard-cell power,
in about equal parts logic and registers, and about two fifths of their
register power is in the multipliers' pipelines. While the engine waits the
lanes' branch gates are closed, and more than half of what is left is the
top's clock trunk up to the gates. Most of the rest is in registers that
keep their clock: the core and port registers, the BIST controller and the
sequencer.

The tables are written by ``make power-tables REPORT_RUN=NAME`` into the
power build folder (``power.rst``), titled with the run, and replace the
ones above whole.

Release 1.2
-----------

The ECO'd engine of release 1.2 runs the same workload with the same
windows (``make eco-check-power`` at commit ``abc527c``, run release-3). Its 35 new flops sit on
the ungated register tree, so they clock while the engine waits.

========= ======== ========== ===== =======
Full load Idle     Idle share Limit Verdict
========= ======== ========== ===== =======
86.459 mW 1.368 mW 1.58%      15%   pass
========= ======== ========== ===== =======

Release 2.0
-----------

Release 2.0's layouts run the same workload with the same windows (``make
power`` in run release-5, commit ``f8d8b59``). The clock tree, register
and logic figures are those of its own netlists, with spare cells that
never switch.

========= ========== ========= ========= ======== ========== ===== =======
Window    Clock tree Registers Logic     Total    Idle share Limit Verdict
========= ========== ========= ========= ======== ========== ===== =======
peak      11.486 mW  36.510 mW 37.808 mW 85.799 mW
idle      0.765 mW   0.485 mW  0.046 mW  1.296 mW 1.51%      15%   pass
========= ========== ========= ========= ======== ========== ===== =======

Full load is 0.7 mW below release 1.2's 86.5 mW, the bound that ``make
power`` holds it to.

What the figures leave out
--------------------------

- Glitches. The netlists run without delays, so every net toggles at most
  once an edge.
- The macros' own behaviour. Their figures rest on the 3 mW rule and their
  timing on the abstract, typical-only model, so the macro power and every
  total are estimates.
- Other corners. Power is taken at the typical corner alone.
- The memory BIST, which accesses all 32 macros in every cycle (96 mW by the
  3 mW rule) and is not a window of this report. The IR report analyses the
  peak window only.
