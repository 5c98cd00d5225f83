Engine plan
===========

.. The sections below on the lane's ports and the exchange are fixed; the
   rest of the specification is written around them.

Lane ports
----------

``ntt_lane`` is clocked by its branch of ``clk`` alone. Every input is
registered at the lane's edge and every output leaves from a register, so
the top's wires to a lane have a whole cycle. All four lanes get the same
commands in the same cycle.

================ ===== ====== ===================================================
Port             Dir   Width  Meaning
================ ===== ====== ===================================================
``clk``          in    1      lane branch of the core clock, gated in the top
``rst_n``        in    1      synchronous reset, active low, registered in the top
``lane_id``      in    2      lane number l, tied in the top
``cmd_valid``    in    1      start a round in this cycle
``cmd_round``    in    4      the round, 10 down to 0
``ld_valid``     in    1      load the beat on ``xi_data`` into stripe pair A
``ld_row``       in    8      row k of that beat (in-lane elements 2k and 2k+1)
``tw_we``        in    1      write ``xi_data[127:0]`` into a twiddle entry
``tw_addr``      in    10     entry 0 to 511, or 512 for the round-10 register
``xi_data``      in    256    exchange input: load beat, twiddle, partner's words
``xo_valid``     out   1      ``xo_data`` holds round-0 results for the reorder buffer
``xo_row``       out   8      row k of those results
``xo_data``      out   256    exchange output: own words, or round-0 results
``bist_en``      in    1      the BIST drives all six macros
``bist_we``      in    1      write ``bist_data`` to every bit at ``bist_addr``
``bist_re``      in    1      read at ``bist_addr`` and compare with ``bist_data``
``bist_addr``    in    8      macro row
``bist_data``    in    1      data background, written or expected
``bist_clear``   in    1      clear the fail flags
``bist_fail``    out   6      sticky fail flag of S0A, S1A, S0B, S1B, T0, T1
``scan_en``      in    1      scan shift enable
``test_mode``    in    1      test mode
``scan_in``      in    4      scan chain inputs
``scan_out``     out   4      scan chain outputs, driven low in the RTL
================ ===== ====== ===================================================

A load beat with row k carries in-lane elements 2k (bits 127:0) and 2k+1
(bits 255:128), which sit in different banks. In round 0 the lane sends
elements 2k and 2k+1 of its stripe, after the last butterfly, as
``xo_data`` with ``xo_row`` k, and they go to reorder-buffer banks 2l and
2l+1 at row k.

Cross-round exchange
--------------------

In round 10 lane l works with lane l XOR 2, and in round 9 with lane l XOR 1.
The lane whose partner bit is 0 is the lower one. Both walk rows k = 0 to
255 in the same cycles. The lower lane does the butterfly of in-lane
address 2k, the upper one that of 2k+1.

Each cycle a lane sends one operand in ``xo_data[127:0]``: the lower lane
its element 2k+1, the upper lane its element 2k. Later it sends one result
in ``xo_data[255:128]``: the lower lane v' of address 2k, which belongs to
the upper lane, and the upper lane u' of address 2k+1, which belongs to the
lower one. The crossbar puts the partner's ``xo_data`` on ``xi_data`` one
cycle later. An operand or result passes the sender's ``xo`` register, the
crossbar register and the receiver's ``xi`` register, so each way takes
three cycles. The lane delays its own operand and result by the same three
cycles, and writes row k of both banks in one cycle, 12 cycles after the
read (``CROSS_PIPE`` in ``ntt_pkg``).

Twiddles for round 10 come from the lane's round-10 register, those for
round 9 from entry 511, and those for round r = 8 to 0 and local block j
from entry 2^(8-r) - 1 + j.
