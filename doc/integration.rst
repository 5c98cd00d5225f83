Integration notes
=================

The engine is one hardened macro of 362 x 364 um with four lanes inside it,
and the chip carries eight. It needs three clocks, three resets, a bump grid
over its footprint and its neighbours on the west and east edges. The ports
and registers are specified in the interface specification, and the figures
below are derived in the engine plan.

Clocks
------

``clk`` is the 1,066.7 MHz CK of the chip's LPDDR5X-8533 channels, the clock
of the memory fabric and the hash engine as well. The port budgets (420 ps
input delay on ``in_*``, 470 ps output delay on ``out_*``) are taken from
``clk`` at the engine's pin, so the chip tree must deliver ``clk`` to the
engine and to the register of each neighbour at the same time, counting the
engine's insertion delay from its Liberty view. ``rp_clk`` (200 MHz) and
``tck`` (50 MHz) are asynchronous to ``clk`` and to each other, and may have
any phase and any relation. In scan shift ``clk`` and ``rp_clk`` run at
100 MHz from the tester.

Resets
------

``rst_n``, ``rp_rst_n`` and ``trst_n`` are asserted asynchronously, may be
released at any time and in any order, and have the minimum lengths of the
interface specification, section Resets, counted in edges of clocks that
must be running. ``rst_n`` therefore needs ``clk``, ``rp_clk`` and ``tck`` to
run during it. With ``test_mode`` high the reset synchronizers are bypassed,
and the resets act straight from the pins.

Power and bumps
---------------

VDD and VSS bumps sit on the chip's 50 um grid in a checkerboard over the
whole footprint, and the engine takes any phase of that grid. Its M8 and M9
carry power only, and every 16 um square holds a strap of each net on each
layer, so a bump of either net lands on its own straps wherever the engine
is placed. The chip must not route signals over the engine on M8 and M9, and
needs no grid of its own inside the outline. The static drop budget at peak
is 1.8% for the engine from the bumps to the lane pins and 0.6% inside a
lane, which keeps the total within 3% at 1.25 times peak. The IR report
gives the worst offset of the grid. A BIST draws more macro current in the
spine than the peak workload does, and the chip's own drop should be checked
with both.

Edges and abutment
------------------

============ ======================================= ===============================
Edge         Neighbour                               Pins
============ ======================================= ===============================
west         memory fabric router, abutting          ``clk``, ``rst_n``, ``in_*``
east         hash engine, across a channel           ``out_*``
north        chip wiring to the register port,       ``rp_*``, TAP, scan
             the TAP and the scan ports
south        none                                    none
============ ======================================= ===============================

The west and east pins sit on the spine, the middle 94 um of those edges,
on M4 and M6. The north pins sit 175 to 187 um from the west edge, on M5 and
M7, above the engine's channel between lanes 0 and 1.

The engine's two 12 um channels run between its west and east lanes. They
belong to the engine and carry its own wiring and grid, so the chip routes
nothing through them. The chip's area budget for eight engines rests on
these channels staying 12 um.

Scan
----

The engine has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
each a top segment and one lane chain, about 960 flops long (estimate). They
shift at 100 MHz with ``scan_en`` and ``test_mode`` high, and capture with
``scan_en`` low at the same clocks. Chains invert at every flop, because
ASAP7's scan flop has only QN, and the build writes the chain order found in
placement. ``scan_en`` and ``test_mode`` are held low in functional use and
in the BIST.

Memory BIST
-----------

The BIST reaches all 32 macros through the TAP, with the instructions of the
interface specification, section TAP. A test goes as follows:

1. Clear ``CTRL.enable`` and wait for ``STATUS.idle``.
2. Load ``MBIST`` and shift a 1 through Update-DR.
3. Wait about 2,600 core cycles (about 2.4 us, 122 ``tck`` cycles).
4. Load ``MBSTAT``, capture and shift out 36 bits until ``done`` is 1, and
   check that ``fail`` and ``refused`` are 0. The flags name a failing
   macro.
5. Reload the twiddles and set ``CTRL.tw_valid`` before the next column.

Hand-off views
--------------

The build makes these views from a clean checkout, for ``ntt_engine`` and for
``ntt_lane``. Macro timing in the Liberty view rests on the abstract,
typical-only SRAM model and is an estimate.

================ ===================================================================
View             Contents
================ ===================================================================
GDS              merged layout of cells and routing, the kit has no layout of
                 the SRAM macros
LEF              abstract with pins, obstructions and the M8 and M9 supply straps
Liberty          timing model at SS, 0.63 V, 100 C and at FF, per mode
netlist          Verilog of the routed design, scan stitched
SPEF             parasitics of the routed design
SDC              constraints for func, shift and mbist
bump map         sites and nets of the bumps for a given grid offset, with the IR
                 source points
IR report        static drop per net at 1.25 times peak, worst grid offset
================ ===================================================================
