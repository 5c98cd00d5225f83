Lane route with port buffers, and the first whole sign-off
==========================================================

What was run
------------

``make lane-final lane-views`` again after two changes to the stages that
follow placement, then ``signoff run signoff/ntt_lane.toml`` on the result.

- The clock tree stage now puts a BUFx2 behind every input that reaches
  logic other than registers and buffers. That was seven inputs
  (``bist_clear``, ``bist_en``, ``bist_re``, ``bist_we``, ``cmd_valid``,
  ``ld_valid``, ``tw_we``), which sign-off's electrical check had named in
  ``lane-route-1``.
- With those buffers, hold at the fast corner fell from +10.1 ps on the
  global routes to +0.5 ps once the detailed routes were extracted. The
  worst end was the first flop of chain 0, whose SI is fed from
  ``scan_in[0]`` through two hold buffers. The detailed route stage now
  repairs hold again on the extracted wires, to a margin of 8 ps, which
  took 160 more hold buffers and one more pass of the router.

Results
-------

============================== ============== ============== ==============
Figure                         lane-route-1   No routed      This run
                                              repair
============================== ============== ============== ==============
Setup slack, slow (flow)       +82.6 ps       +82.6 ps       +82.6 ps
Hold slack, fast (flow)        +5.4 ps        +0.5 ps        +12.5 ps
Setup slack, sign-off, SS      +93.5 ps                      +90.8 ps
Hold slack, sign-off, FF       +8.0 ps                       +12.4 ps
Hold buffers                   1,342                         1,472
Router markers                 0              0              0
Cells (no taps, fill, macros)  26,239                        26,541
Design area                    12,627 um2                    12,648 um2
============================== ============== ============== ==============

The clock figures of the final database (``build/lane/6_final.clock.txt``,
extracted wires) are::

  slow     registers 4367, insertion mean 252.4 ps, skew 8.1 ps
  slow     macro u_s0a.u_macro/clk      latest 141.9 ps, tap 110.5 ps ahead of the register mean
  fast     registers 4367, insertion mean 144.3 ps, skew 8.2 ps
  fast     macro u_s0a.u_macro/clk      latest 78.2 ps, tap 66.0 ps ahead of the register mean
  typical  clock pins 4495, worst slew 54.4 ps at clk_macro_buf/A, 0 over 60 ps

The least macro tap is 110.5 ps at the slow corner and 66.0 ps at the fast
one, and no macro input needed a hold buffer. Global routing ended with 107
edges over the 25% reserve and none over their capacity.

Sign-off
--------

Every layout and timing check passed its own items: placement, macros,
grid, routing, DRC (no marker outside the rules that stock blocks break),
LVS, parasitics, corners, slack, clocks, sdc, constrained, exceptions,
structure, equivalence, rtl and crossings. Each of them still fails on a
row of the pending list that no longer covers a failure. The other
failures were:

- ``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: scan_out[1]``. The last flop of chain 1 drives the port and its
  functional loads at once. The clock tree stage now also gives every
  output that is not driven by a buffer or an inverter a BUFx2.
- ``bench``, ``mutants``, ``power`` and ``ir``: every bench test stops on
  the RTL as well (``BENCH FAIL register 00 acknowledged after 3
  cycles``), so the workload that power and IR drop need never ran.
- ``gatesim``: the synthesized engine trips the bank wrapper's assertion
  of a read and a write in one cycle in the reorder buffer
  (``u_rob.g_bank[0].u_sram``), which is outside the lane.

Not checked
-----------

The layout with the output buffer has not had a whole sign-off yet.
IR drop and power are unmeasured because the workload fails. The lane's
timing views have not been tried at the engine.
