Lane placement, first run
=========================

What was run
------------

``make lane-place`` on the first complete lane RTL: synthesis at the slow
corner with LVT and RVT cells, the floorplan, the grid, the scan swap,
timing-driven global placement with the four chains stitched after the
first pass, then repair and detailed placement. Timing is the functional
mode of the lane's constraints at 937.5 ps, with the 28 ps setup
uncertainty, 5% derates (10% on the macros) and ideal clocks, on estimated
wires.

Floorplan
---------

The script sized the outline from the netlist's area, with every flop at
its scan twin's size and 10% added for the clock tree and repair::

  die 178.416 x 137.160 um, ratio 1.301
  core 176.256 x 135.000 um, 500 rows of 3264 sites
  cells 3904.4 um2 with 4043 flops at scan size, grown by 1.10 for placement
  macros 8426.9 um2, taps 103.4 um2 (3545)
  pin channels 17.982 um, east strip 21.990 um

After placement the core holds 53.1% (cells, taps and macros), so the
allowance was a little generous for now. The clock tree and hold buffers
come on top of this figure.

Results
-------

========================= ============= ================
Figure                    Synthesis     Placed
========================= ============= ================
Cells (no taps, macros)   24,859        26,127
Registers                 4,043         4,043 scan flops
Worst setup slack         +3 ps (est.)  +73.3 ps
Total negative slack      0             0
Worst hold slack                        -7.2 ps
Global placement overflow               0.100
========================= ============= ================

The worst paths start at the multiplier's operand registers (``v_q``) and
end at the first product registers of the Karatsuba leaves::

  v_q[51]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)        92.28   92.28
  ...
  _34781_/SN (FAx1_ASAP7_75t_R)                   137.08  689.07
  u_mul...g_leaf.u_leaf.product[7]$_DFF_P_/D               800.31
  slack (MET)                                              73.34

The macro read paths have more room. The worst starts at a macro's clock
and ends at a BIST fail flag with 116 ps to spare.

Not checked
-----------

Hold is read with ideal clocks and is not repaired before the clock tree,
so the -7.2 ps (input ports and scan inputs) says little yet. No SLVT cell
is used. The scan chains are listed in ``build/lane/scan_chains.txt`` and
have not been shifted in simulation.
