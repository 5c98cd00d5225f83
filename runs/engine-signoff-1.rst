Engine sign-off, first whole run
================================

The first whole run of the sign-off command on the routed engine (run
engine-route-4, reproduced byte for byte by ``make`` from the final commit),
in every mode at the slow, typical and fast corners, with the lanes taken
from their routed views. Every check ran, and the run ended ``SIGNOFF FAIL``
with 19 checks passed.

::

  PASS  placement    4 of 4 items passed
  PASS  slack        72 of 72 items passed
  PASS  clocks       33 of 33 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  crossings    8 of 11 items passed
          fail unlisted/func: 5 crossings with no [[crossing]] entry:
          scan_lockup_10_lane (rp_clk) to u_lane2.scan_in[2] (clk), ...
          fail reset/rst_n: rp_rst_n to u_regs_port.ack_q: stage 1 of 2
          (u_regs_port.ack_q) must feed one flip-flop of its own clock ...
  OPEN  gatesim      0 of 22 items passed
          fail synth/test=workload: ... Assertion failed in
          ntt_engine_tb.dut.u_u_lane1.u_s1b: ntt_sram: read and write of one
          macro in the same cycle
  OPEN  lvs          1 of 3 items passed
          fail gds/cells: 6 cells differ between the GDS and the database:
          u_lane0 (ntt_lane) is not at its place in the GDS, ...
  OPEN  drc          2 of 51 items passed
          fail rule/LIG.LISD.S.9A: 252328 of 'Min. vertical spacing between LIG
          and GATE (not cut using GCUT) : 14nm' ...; stock blocks have none
  OPEN  equiv        5 of 6 items passed
          fail macros: 16 of 2328 macro inputs differ from the synthesised
          netlist: u_lane3/scan_in[0], ...

================================ ==================================
Figure                           Engine
================================ ==================================
Setup slack, SS                  +7.4 ps
Hold slack, FF                   +12.4 ps
Static IR drop, VDD / VSS        0.85% / 0.71%, limit 1.8%, bumps at
                                 the 25 um phase only
Top's own power, peak window     15.5 mW (lanes by their own runs)
================================ ==================================

Four faults stand open, each now a row in ``signoff/pending``.

- The scan chains pass from top segments on ``rp_clk`` through lockup
  latches into the lanes' ``scan_in`` pins, which the check sees as
  crossings in the functional modes. They only shift with ``scan_en`` high
  and want an entry with that reason. In the same check, synthesis merged
  the ``test_mode`` bypass of the register port's reset into the registers'
  reset logic, so ``rp_rst_n`` reaches them past the synchronizer in the
  netlist's structure.
- The lanes are RTL in the engine's gate-level runs, and the SRAM wrapper's
  assertion sees random enables before the lanes' synchronous reset has
  acted. The reorder buffer had the same fault and now gates its enables
  with the reset; the lane needs the same, which moves its layout.
- The GDS merge places three of the four mirrored lanes away from their
  places in the database, so LVS could not trace the engine and DRC found
  their front-end layers overlapping the spine's cells in 45 rules.
- The stitched chains drive 16 lane ``scan_in`` pins that the RTL ties, and
  the configuration does not yet list them as inserted.

The IR figure covers one bump phase. The other fifteen offsets of the
checkerboard's period are written by ``make engine-bump-sweep`` and were not
analysed.

After the run, the scan hop got a ``[[crossing]]`` entry with its reason, and
a crossings-only rerun gave ``11 of 12 items passed``, the register port's
reset path being the one left.
