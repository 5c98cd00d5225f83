Engine plan
===========

The engine Reed-Solomon encodes the prover's columns. A column of 2,048
elements of GF(2^128) arrives two elements a beat on a 256-bit input, goes
through an additive NTT of 11 rounds of radix-2 butterflies, and leaves two
elements a beat, in natural order, on a 256-bit output to the Merkle hash
engine. The chip carries eight engines, and this document covers one.

Four identical butterfly lanes (``ntt_lane``, hardened, instances
``u_lane0`` to ``u_lane3``) do the arithmetic, each on a 512-element stripe
of the column. The top (``ntt_engine``) holds the crossbar for the two rounds
whose butterfly partners sit in different lanes, an output reorder buffer,
the sequencer, the register port, the TAP and the memory BIST. There are 32
``fakeram_256x128`` macros, six in each lane and eight in the reorder buffer.
The core clock is 937.5 ps in ASAP7.

The ports and registers are specified in the interface specification. Figures
marked *estimate* come from the plan's arithmetic, or from the abstract,
typical-only SRAM model, and are replaced by measured figures as the named
runs are made. Measured figures name the run that made them.

Algorithm
---------

Field
~~~~~

Elements live in the binary tower. T(0) is GF(2), and
T(k+1) = T(k)[X(k)] / (X(k)^2 + X(k-1)·X(k) + 1) with X(-1) = 1, up to
T(7) = GF(2^128). An element a0 + a1·X(k) of T(k+1) keeps a0 in the low half
of its bits. Addition is XOR, so nothing in the engine is ever reduced.

Transform
~~~~~~~~~

We evaluate in the novel polynomial basis of Lin, Chung and Han, with the
basis beta_i = 1 << i for i = 0 to 10 (the element whose bit i alone is set).
V_i is the span of beta_0 to beta_(i-1), W_i(x) is the product of (x + u)
over every u in V_i, and What_i(x) = W_i(x) / W_i(beta_i). Every What_i is
linear over GF(2) and What_i(beta_i) = 1. The domain is the coset
w(j) = s + j, where j is read as a field element and s is the coset offset
(s = 0 gives the plain subspace).

The input elements c(0) to c(2047) are the coefficients of
f(x) = sum of c(i)·X_i(x), where X_i is the product of What_k(x) over the set
bits k of i. The output element n is f(w(n)).

Element index n has bits b10 to b0. Round r, from r = 10 down to r = 0,
pairs every n whose bit r is 0 (u, at n) with n + 2^r (v), and computes::

    u' = u + t(r, j)·v
    v' = v + u'
    t(r, j) = What_r(w(j·2^(r+1))),   j = n >> (r + 1)

Round r has 2^(10-r) twiddles, so the transform has 2,047. The butterflies
work in place and the result is already in natural order, because
What_r takes the value t at the lower half of block j and t + 1 at the upper
half.

As an example, What_0(x) = x, so round 0's twiddles are t(0, j) = s + 2j.
With s = 0 every first-block twiddle What_r(0) is zero, which matters for the
power workload below.

Multiplier
~~~~~~~~~~

The product t·v is a Karatsuba decomposition down the tower, as in "Towards
FPGA Acceleration of CKKS in Microsoft SEAL", section 3.2, without the
Barrett reduction that follows it there. A product at level k+1 takes three
level-k products, m0 = a0·b0, m1 = a1·b1 and m2 = (a0 + a1)·(b0 + b1), and
gives lo = m0 + m1 and hi = m2 + m0 + m1 + m1·X(k-1). The multiply by
X(k-1) is a fixed network of width/2 - 1 XORs. The recursion stops at
``LEAF_WIDTH`` bits, where a direct product is used.

``LEAF_WIDTH`` is planned at 8 and accepted from 4 to 16. It is set after
trial synthesis of the lane, by area and by the depth of the multiplier
stages. Throughput does not depend on it. The gate counts below are counted
from the tower's product table without any sharing, so they are upper bounds
(*estimate*, to be replaced by the lane's trial synthesis).

============ ====== ====== ============== ======================
LEAF_WIDTH   Leaves AND2   XOR2 in leaves XOR2 in recombination
============ ====== ====== ============== ======================
4            243    3,888  5,346          4,943
8            81     5,184  10,935         3,080
16           27     6,912  21,303         1,811
============ ====== ====== ============== ======================

Data order and banks
--------------------

Lane l holds the stripe of elements with b10 b9 = l, and its in-lane address
is a = b8 to b0. Rounds 10 and 9 pair elements of different lanes (lane l
with lane l XOR 2, then with lane l XOR 1) and run first, through the
crossbar. Rounds 8 to 0 stay inside a lane.

A lane has two stripe pairs, A (S0A, S1A) and B (S0B, S1B), used ping-pong,
and two twiddle banks T0 and T1. The load fills pair A. Each round reads one
pair and writes the other, so rounds 10, 8, 6, 4 and 2 read A, the odd rounds
read B, and round 0 reads A and sends its results to the reorder buffer.

============== =============================== ==================
Memory         Bank                            Row
============== =============================== ==================
stripe pair    parity(a), the XOR of a's bits  a >> 1
twiddles       T0 for entries 0 to 255,        entry mod 256
               T1 for 256 to 511
reorder buffer {b10, b9, b0}, banks 0 to 7     b8 to b1
============== =============================== ==================

The stripe mapping is free of conflicts in every round. Butterfly partners
differ in exactly one address bit, so their parities differ and they sit in
different banks of a pair. A lane reads one butterfly a cycle from one pair
and writes one butterfly a cycle into the other, so each single-port macro
sees at most one access a cycle. In the cross rounds a lane reads and writes
row k of both banks, that is elements 2k and 2k+1, which differ in bit 0.
The two elements of a load beat are 2k and 2k+1 as well. Reads and writes of
one round never share a pair, and a round starts only when the last write of
the round before has landed, so they never meet across rounds either.

For example, in round 3 lane 0's step 37 is the butterfly at a = 69 and 77.
69 has three set bits and sits in S1 at row 34, 77 has four and sits in S0 at
row 38.

In round 0 lane l sends elements 2k and 2k+1 to reorder-buffer banks 2l and
2l+1 at row k, so the eight writes of a cycle go to eight banks. The unload
reads elements 2m and 2m+1 for output beat m, which sit in banks
{m >> 8, 0} and {m >> 8, 1} at row m mod 256.

Twiddle table
~~~~~~~~~~~~~

Each lane holds the twiddles of its own stripe in heap order. Round r,
local block j, is entry 2^(8-r) - 1 + j and holds t(r, l·2^(8-r) + j). The
round-9 twiddle sits in entry 511 and the round-10 twiddle, which is the same
for every lane, in a 128-bit register (``tw_addr`` 512).

===== ================== =============== ==========================
Round Entries            Per lane        Value
===== ================== =============== ==========================
10    register           1               t(10, 0), in all lanes
9     511                1               t(9, l >> 1)
8     0                  1               t(8, l)
7     1 to 2             2
6     3 to 6             4
5     7 to 14            8
4     15 to 30           16
3     31 to 62           32
2     63 to 126          64
1     127 to 254         128
0     255 to 510         256             entry 255 in T0, the rest in T1
===== ================== =============== ==========================

For example, lane 1's entry 258 is round 0, local block 3, so it holds
t(0, 259) = What_0(w(518)) = s + 518. The host writes 4 x 512 entries and
the round-10 register, 2,049 writes a domain, while the engine is idle.

Butterfly lane
--------------

A lane does one butterfly a cycle. In an in-lane round, step q (0 to 255)
is the butterfly whose lower address is q with a 0 inserted at bit r, and its
twiddle is entry 2^(8-r) - 1 + (q >> r). The two stripe banks and one
twiddle bank are read in the same cycle, and the read data is registered in
the cycle it leaves the macro. A bank swap puts the lower address on u
whichever bank holds it, and the same swap, delayed, steers the results back.

============= ========== ================================================
In-lane cycle Cross      Work
============= ========== ================================================
0             0          read addresses and enables registered at the macros
1             1          macro clock-to-output, bank swap and pair mux into
                         the read registers u, v and t
–             2 to 4     operand through own ``xo``, the crossbar and the
                         partner's ``xi``, own operand delayed alongside
2 to 4        5 to 7     Karatsuba product p = t·v in three stages, u and v
                         delayed alongside
5             8          u' = u + p and v' = v + u' into the write registers
–             9 to 11    result through ``xo``, the crossbar and ``xi``, own
                         result delayed alongside
6             12         both results written into the other pair
============= ========== ================================================

Read to write is 6 cycles in a lane (``LANE_PIPE``), against the
specification's limit of 8, and 12 in a cross round (``CROSS_PIPE``). A
fourth multiplier stage (``MUL_STAGES`` = 4), if trial placement needs it,
makes them 7 and 13. The multiplier's stages split its XOR depth roughly
evenly: operand sums and leaf products, the lower recombination levels, and
the upper ones.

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
``rst_n``        in    1      synchronous reset, active low, registered in the top,
                               which also holds the bank enables low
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

Engine top
----------

========== ===================================================================
Unit       Job
========== ===================================================================
``in_if``  input port registers, skid buffer and beat counter, ``in_ready``,
           steers each beat to the lane being loaded
``xbar``   registers between the lanes and the rest: load beats and twiddle
           writes to a lane's ``xi``, the partner's ``xo`` to ``xi`` in rounds
           10 and 9, round-0 results to the reorder buffer
``rob``    reorder buffer, eight banks, written 8 elements a cycle in round 0
           and read 2 a cycle by the unload
``out_if`` natural-order unload, read registers, three-beat output skid buffer
           and port registers
``seq``    column schedule, round commands to all four lanes in lockstep,
           load open, ``idle``, clock-gate enables
``regs``   register port on ``rp_clk``, the core registers, and the crossing
           between them
``tap``    IEEE 1149.1 TAP on ``tck``
``mbist``  March C- controller for all 32 macros, with the compares and fail
           flags of the reorder buffer
``rst``    reset synchronizers, one for each reset in each domain it clears
========== ===================================================================

The kit's macro model drives X on its read data in every cycle where the
enable is low, so every macro read is registered in the cycle after it, and
the unload stalls through the three-beat output skid buffer rather than by
holding a macro's output. Our own simulations use a corrected macro model,
because the kit's model also ORs a write into the old word.

Column schedule
---------------

``seq`` starts each phase when the last write of the phase before it has
landed, not when its last read was sent. The pipeline depths are the
parameters of ``ntt_pkg``, which ``seq`` and the lanes both use. A round
counts from its first read to the cycle after its last write.

=================== ====== ===================================================
Phase               Cycles Derivation
=================== ====== ===================================================
load                1,026  1,024 beats, round 10 starts 3 cycles after the
                           last beat is taken, once its write has landed
round 10            269    ``CROSS_ROUND`` = 256 + 12 + 1
round 9             269    ``CROSS_ROUND``
rounds 8 to 1       2,112  8 x ``LANE_ROUND``, ``LANE_ROUND`` = 256 + 6 + 2
round 0             264    ``LANE_ROUND``, ending with its last write into
                           the reorder buffer
total               3,940  against the specification's limit of 4,400
=================== ====== ===================================================

The sum, 3,940 cycles, is a column's latency from its first beat to its last
write into the reorder buffer. The next column's load writes only pair A,
which round 0 reads but never writes, so the load opens as soon as the lanes
have sent round 0's last read, 258 cycles after round 0 starts, and round
0's last 6 cycles overlap the next load. With ``in_valid`` and ``out_ready``
held high the engine therefore takes a column every 1,026 + 538 + 8 x 264 +
258 = 3,934 cycles, and the workload run measures the figure. The margin to
the specification's limit of 4,400 is 466 cycles (11%). A fourth multiplier
stage adds 2 + 8 = 10 cycles to the interval.

The unload of a column starts in the cycle after its last write into the
reorder buffer, 7 cycles after the next load has opened, and its first beat
is delivered 3 cycles later. It runs during the load and transform of the
next column. Round 0 of the next column starts 1,026 + 538 + 8 x 264 = 3,676
cycles after its load opened and waits until that unload has finished, so
the reorder buffer is never written and read at once. Back-pressure
therefore costs nothing until the hash engine takes fewer than 1,024 beats
in about 3,660 cycles.

Start and idle
~~~~~~~~~~~~~~

- A load opens when ``CTRL.enable`` and ``CTRL.tw_valid`` are 1, no BIST is
  running, and the lanes have sent the previous column's last round-0
  read.
- A column is started when its first beat is taken, and a started column
  always completes. Clearing ``CTRL.enable`` while a load is open and no beat
  has been taken closes the load.
- ``in_ready`` is a register. The beat counter clears it with the 1,024th
  beat, and it stays low until the next load opens, so the skid buffer never
  holds a beat of a column that has not started.
- ``idle`` means no started column that has not fully left, an empty skid
  buffer, no open load and no BIST. ``seq`` forms it from core registers
  only, and the register port reads it through the same crossing as every
  core register. This settles P1 of the design review.
- A ``TW_WRITE`` is stored and a BIST start is taken only while ``idle`` is 1.
  Both are checked in the core, in the cycle the core would act on them, and
  an open load counts as busy, so neither can meet a first beat.

Peak workload
~~~~~~~~~~~~~

The peak workload is all four lanes in in-lane rounds on random elements
while the previous column drains at full rate. Rounds 7 to 4 of the new
column run from cycle 1,828 to cycle 2,884 after its load opens, and the
previous column's unload could start 7 cycles after that opening. The
workload run therefore holds ``out_ready`` low for about 1,800 cycles after
the unload could start and then high for 1,024 beats, and it uses a random coset offset,
because with s = 0 every first-block twiddle is zero, and lane 0 would then
multiply by zero for half of round 7 and a quarter of round 6. The power
window is the overlap of the drain with rounds 7 to 4, and the run prints its
first and last cycle.

In that window each lane accesses five macros a cycle (two stripe reads, two
stripe writes and a twiddle read) and the unload reads two, so 22 macros draw
66 mW by the 3 mW rule (*estimate*). The cell power comes from the workload
run's activity.

Clocks and crossings
--------------------

========== ========= ====================================================
Clock      Period    Domain
========== ========= ====================================================
``clk``    937.5 ps  lanes, ``in_if``, ``xbar``, ``rob``, ``out_if``, ``seq``,
                     ``mbist`` and the core registers
``rp_clk`` 5 ns      the register port
``tck``    20 ns     the TAP
========== ========= ====================================================

``clk`` is the CK of the chip's LPDDR5X-8533 channels, which also clocks the
memory fabric. The three clocks are asynchronous to each other, and the
uncertainty is 28 ps for setup and 8 ps for hold on each. Lanes have only
``clk`` and are registered at every port, so no crossing touches a lane.

====================== =============== ================== =========================
Crossing               Direction       Synchronized       Held stable
====================== =============== ================== =========================
register request       rp_clk to clk   request flag       ``rp_we``, ``rp_addr``,
                                                          ``rp_wdata``, ``TW_INDEX``,
                                                          ``TW_DATA*``
register response      clk to rp_clk   acknowledge flag   read data, error, stored
core reset             ``rst_n`` to    reset synchronizer none
                       rp_clk
BIST start             tck to clk      request flag       none
BIST start response    clk to tck      acknowledge flag   none
BIST status            clk to tck      done, busy,        the 32 macro flags
                                       refused
====================== =============== ================== =========================

The register crossing is a four-phase handshake. The register port samples a
core-bound request, holds its fields in a register and raises the request
flag. The core sees the flag after two flops, applies the write or reads the
register, loads the response and raises the acknowledge, which the register
port sees after two flops. It then drives ``rp_ack`` for one cycle and drops
the request, and the next core-bound request waits until the acknowledge has
dropped as well. The interface specification, section Register port, gives
the latency and rate that result. A field bus never
passes a synchronizer. It is held for the whole handshake and sampled only
after the flag has arrived. The response to ``TW_WRITE`` carries a stored bit,
and the register port advances ``TW_INDEX`` only when it is set.

The register port brings ``rst_n`` into ``rp_clk`` through a reset
synchronizer of its own. While that is asserted, core-bound requests are
answered with ``rp_err`` and the register port's half of the crossing is
held clear.

The BIST start crosses as a request flag, set on Update-DR, with an
acknowledge coming back. The TAP synchronizes ``done``, ``busy`` and
``refused`` and forms ``fail`` from the flags. The 32
macro flags do not, because ``mbist`` takes them only when its last compare
has finished and holds them from ``done`` until the next start, so the TAP
reads them only once its synchronized ``done`` is set.

No clock group is declared asynchronous as a whole. Every path between
domains ends at the first flop of a synchronizer or at a register that is
loaded only after a synchronized flag, and each gets a maximum delay of one
``clk`` period without clock skew, because the handshake gives it at least
that long.

Resets
------

The resets, their minimum lengths and what each does alone are given in the
interface specification, section Resets. Each reset is asserted
asynchronously at the synchronizer of its own domain and released through it.
ASAP7's scan flop has no asynchronous reset, so the synchronizer's output is
applied synchronously everywhere else. In every other domain that it must
clear, a reset enters through a two-flop reset synchronizer of that domain and
is both asserted and released there, so the reset of one domain never clears
a running domain's flops asynchronously. This settles P2 of the design
review.

``trst_n`` is the exception in its own domain. IEEE 1149.1 has the TAP
follow TMS from the first rising edge of ``tck`` after the release, which a
synchronizer would miss, so the TAP's state machine, instruction shift
register and data registers take ``trst_n`` at their reset pins. The pin is
then timed against the ``tck`` edge at the pin, as the port budgets below
give, and hold buffers cover removal for a release right after an edge. The
TAP's falling-edge registers (the instruction register, ``tdo`` and the BIST
start request) are released by one stage on the falling edge. At the
falling edges around a release the TAP is in Test-Logic-Reset or
Run-Test/Idle, where they load or keep their reset values anyway, so
releasing them one falling edge late changes nothing. The core's half of
the BIST crossing takes ``trst_n`` through a two-flop synchronizer in
``clk``.

Both halves of every crossing are cleared by the reset of either side, so a
one-sided reset can neither replay nor lose a transfer. Registers that the
core uses live in the core domain. Control flops that start an action are
reset, and the valid pipelines behind them are flushed with zeros, so a reset
must last as long as the longest of them. Lanes get ``rst_n`` as a
synchronous reset registered in the top and again at the lane's edge. The
top's register is ANDed with the synchronized reset, because after power-up
it is cleared only by the first clock edge, and the lane gates its bank
enables with its ``rst_n`` pin, so that no bank is accessed from the start
of a reset. The lane branch gates are held open while ``rst_n`` is asserted
and for ``GATE_TAIL`` (8) edges after the core's release.

============ ======== ===== ===============================================
Reset        Clock    Edges Derivation
============ ======== ===== ===============================================
``rst_n``    clk      16    2 for the top's reset and gate-enable registers,
                            since the first edge may come too close to the
                            assertion, 1 for the lane's input register on the
                            now running branch, 1 to clear the lane's control,
                            and 12 to flush the longest valid pipeline
                            (``CROSS_PIPE``)
``rst_n``    rp_clk   4     1 that may be missed, 2 through the synchronizer,
                            1 to clear the register port's half of the crossing
``rst_n``    tck      4     the same, for the TAP's half of the BIST crossing
``rp_rst_n`` rp_clk   4     3 clear the register port (1 that may be missed,
                            the reset register, the clear), and the fourth
                            matches the foreign domains
``rp_rst_n`` clk      4     1 + 2 + 1 for the core's half of the crossing
``trst_n``   tck      1     the TAP is off the scan chains and resets
                            asynchronously, and one ``tck`` period covers the
                            minimum reset pulse of its flops
``trst_n``   clk      4     1 + 2 + 1 for the core's half of the BIST start
============ ======== ===== ===============================================

A ``TW_WRITE`` that is crossing when ``rst_n`` is asserted is acknowledged
with ``rp_err``. Its entry may or may not have been written, which does no
harm, because ``rst_n`` clears ``tw_valid`` and the host reloads the tables.

Modes and test
--------------

======== ========= ========== ======= ============= =========== ==============================
Mode     ``clk``   ``rp_clk`` ``tck`` ``test_mode`` ``scan_en`` Use
======== ========= ========== ======= ============= =========== ==============================
func     937.5 ps  5 ns       20 ns   0             0           columns, register port, TAP
shift    10 ns     10 ns      20 ns   1             1           scan shift at 100 MHz
mbist    937.5 ps  5 ns       20 ns   0             0           memory BIST at core speed
======== ========= ========== ======= ============= =========== ==============================

Scan capture uses the shift clocks with ``scan_en`` low, and no at-speed
capture is planned. In func the BIST select of the macro wrappers is 0 and in
mbist it is 1, so each mode times its own path into the macros.

Scan
~~~~

Every flop on ``clk`` and ``rp_clk`` is on a scan chain, except the reset
synchronizers. The TAP is not. ASAP7's scan flop has only QN, so a chain
inverts at every flop and the patterns count the inversions. It also has no
asynchronous reset, so no functional flop has one, and the synchronizers,
whose flops do, are bypassed on ``test_mode`` so that the resets come
straight from the ports in test. The bypass is an AO21 cell in the
synchronizer's wrapper (last stage OR ``test_mode`` AND the pin), which
synthesis keeps, so that with ``test_mode`` low the raw reset reaches only
the synchronizer's flops. Merged into the logic behind the reset, the mux had
let the register port's raw reset reach its data registers. ``test_mode`` also holds every clock gate
open. The macros are not on chains, and their read registers are masked in
capture, since the BIST covers the macros.

Each lane has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, of
1,091 or 1,092 flops. Top chain 4l + c is a top segment followed by chain c
of lane l, with a lockup latch where the chain enters the lane and wherever
it changes between ``clk`` and ``rp_clk``. The chain ends at ``scan_out``
right after the lane, so no latch is needed where it leaves. The top adds
about 250 flops to each chain, so a chain is 1,339 to 1,342 stages long and a
load takes about 13.4 us at 100 MHz (``make scan-shift`` on the final
netlists). The chains are stitched after placement, in placement order,
and ``scan_out`` is driven low in the RTL until then.

Memory BIST
~~~~~~~~~~~

``mbist`` runs March C- on all 32 macros in lockstep: write 0 in any order,
then read 0 and write 1 going up, read 1 and write 0 going up, read 0 and
write 1 going down, read 1 and write 0 going down, and read 0 in any order.
That is 10 operations a row, 2,560 cycles for 256 rows, with solid data
backgrounds, and ``done`` follows ``MBIST_DRAIN`` (8) cycles after the last
read, about 2,570 cycles in all. The controller drives the
lanes' ``bist_*`` ports, which all four lanes take in the same cycle, and the
reorder buffer's wrappers directly. Each lane compares its six macros and
keeps their sticky fail flags.

A start request from the TAP is taken only while ``idle`` is 1, which implies
an empty reorder buffer. Otherwise it is refused and flagged. A running BIST
holds ``in_ready`` and ``out_valid`` low, opens every branch gate, and clears
``tw_valid`` when it starts, so no column starts until the twiddles are
loaded again.

Clock gating and idle power
---------------------------

Idle power is mostly the clock tree's, so we gate at the roots of the
branches. Each gate is an integrated clock gate in the top whose enable is a
register in ``seq``, raised one cycle before the branch's first edge.
``test_mode`` forces every gate open.

============== ===================== =============================================
Gate           Branch                Open for
============== ===================== =============================================
lane 0 to 3    the lane              load beats to that lane, rounds, twiddle
                                     writes, BIST, ``rst_n`` and 8 edges after
``rob``        reorder buffer        round 0, unload, BIST, reset
``xbar``       crossbar registers    load, rounds 10, 9 and 0, twiddle writes,
                                     reset
``in_if``      input side            an open load, reset
``out_if``     output side           unload, reset
``mbist``      BIST controller       BIST, reset
macro          each macro's wrapper  cycles in which that macro is accessed
============== ===================== =============================================

While the engine waits, only ``seq``, the core registers, the synchronizers
and the trunk up to the gates keep their clock. That is about 400 of the
engine's 15,300 flops (*estimate*), so the idle figure is the trunk, those
flops and leakage. The specification's limit is 15% of the full-load
standard-cell power, and the idle run's activity gives the figure.

Floorplan
---------

Lane
~~~~

A lane holds six macros of 16.72 x 84.0 um, 8,427 um2 (from the abstract),
and 3,600 to 4,800 um2 of cells after placement, scan and the clock tree
(*estimate*). At 54% utilization that is a core of 22,270 to 24,490 um2,
which at 1.3:1 is 170 x 131 um to 178 x 137 um. We plan on 173 x 133 um,
which holds about 4,000 um2 of cells. The outline is fixed at RTL freeze from
the measured area and is not rounded to the bump pitch.

As placed for lane 2 (R0), the ports sit at the east end of the north edge
and the macros stand along the south edge in three facing pairs, from west to
east S0A S1A, T0 T1 and S0B S1B. A macro has all its pins on one long edge, so
in each pair the west macro is MY and the east one R0. Their pin edges then
face across a pin channel of 15 to 20 um. The clock, address and enable pins,
the upper 10 um of the edge in the abstract, sit at the north end of the
channel next to the datapath and the clock, and the read data pins, the lower
37 um, at the south end. We tried the pairs flipped north to south (R180 and
MX), which brings the read data north but takes each macro's clock pin 84 um
away from its gate: placed setup slack fell from +80.7 to +57.7 ps, and four
delay buffers ahead of the register tree gave the macros only 52 ps of the
105 ps early tap at the slow corner (run lane-orientation). The read cycle
keeps its margin with the read data at the far end (+199 ps placed, run
lane-place-3). Along the 173 um edge, 100.3 um of macros and 45 to
60 um of channels leave 13 to 28 um for the gaps between pairs and the
halos.

The datapath fills the band, about 47 um deep, between the macros and the
north edge. The multiplier sits in front of T0 T1, and the u and v read
registers sit there too, about 55 um from the mouths of the stripe pairs'
channels. The 579 ports take about 45 um of the north edge on M3 and M5
(*estimate*).

Engine
~~~~~~

Lanes 0 and 1 sit in the north row and lanes 2 and 3 in the south row, with
the 12 um channel between west and east lanes and a spine between the rows.
The spine is 94 um tall because it holds the reorder buffer's macros, 84 um,
with a 5 um halo above and below. The lanes stand flush with the outline,
so with the measured lane of 177.288 x 136.35 um the engine is 2 x 177.288
+ 11.976 = 366.552 um wide and 2 x 136.35 + 94.23 = 366.93 um tall, fixed
at RTL freeze (the plan's first estimate was 362 x 364 um).

==== ======= =========== ==========================================
Lane Place   Orientation Port group
==== ======= =========== ==========================================
0    north   MX          south edge, east end
     west
1    north   R180        south edge, west end
     east
2    south   R0          north edge, east end
     west
3    south   MY          north edge, west end
     east
==== ======= =========== ==========================================

All four port groups therefore meet in the middle of the spine, and ``xbar``
sits there between them, with ``seq``, ``regs``, ``tap`` and ``mbist`` beside
it. From west to east the spine holds ``in_if``, reorder-buffer pairs (5, 1)
and (4, 0), the middle with ``xbar``, pairs (2, 6) and (3, 7), and ``out_if``.
A pair faces across an 18 um pin channel, so the four take about 206 um and
leave about 160 um for ``in_if``, the middle and ``out_if``.

Lane l writes banks 2l and 2l+1 in round 0, and each pair holds one bank of
a north lane and one of a south lane. Every lane therefore writes one near
pair and one far pair, and the results bound for a far pair pass the near
one half in the rows above it and half in the rows below. A macro's read
data pins take the lower 37 um of its pin edge, so the near pairs stand
upright and the far pairs flipped north to south (R180 and MX): the near
pairs' read data leave their channels by the south mouths and the far pairs'
by the north mouths on their way to the unload multiplexer in the middle.
Over a bank the top has only M5 to M7, so the 5 um rows above and below each
bank are the only M2 and M4 past it. They carry a soft blockage, so the
placer leaves them to these wires. With pairs by lane, every bank upright
and those rows open to the placer, global route overflowed below the two
near banks (run engine-congestion-1).

No 256-bit port crosses a channel. The lane port groups open onto the spine
at ``xbar``, the input enters the spine at the west end and the output leaves
it at the east end. The only channels are the two 12 um ones between west and
east lanes, and the north one carries just the 117 register port, TAP and
scan wires down to the spine, beneath the M8 and M9 via stacks. Over a macro
the top has only M5 to M7, so the two 256-bit buses that cross the reorder
buffer (input beats over the west pairs to ``xbar``, the west banks' unload
data over the east pairs to ``out_if``) run on M6, which has 1,312 tracks over
an 84 um macro and about 1,075 after the straps.

============ ================================ ==========================================
Edge         Place                            Pins
============ ================================ ==========================================
west         on the spine                     ``clk``, ``rst_n``, ``in_valid``,
                                              ``in_ready``, ``in_data[255:0]``, 260 in all
east         on the spine                     ``out_valid``, ``out_ready``,
                                              ``out_data[255:0]``, 258 in all
north        over the channel between lanes   ``rp_*``, ``tck``, ``tms``, ``tdi``, ``tdo``,
             0 and 1, 175 to 187 um from      ``trst_n``, ``scan_en``, ``test_mode``,
             the west edge                    ``scan_in[15:0]``, ``scan_out[15:0]``,
                                              117 in all
============ ================================ ==========================================

The west and east pins sit on M4 and M6 along the 94 um of spine, one every
0.36 um on average. The north pins sit on every second M5 and M7 track, which
gives 218 places in 12 um.

Power grid
----------

A lane's grid is M1 and M2 followpins on the rows and M5 and M6 straps, and
its supply pins are its M6 straps. The macros' M4 supply pins tie to the M5
straps over them. The engine feeds each lane where its M7 crosses the lane's
M6, every 5.4 um in both directions, so a lane's drop is almost all below
M6.

With the kit's usual straps (M5 0.12 um and M6 0.288 um, both every 5.4 um)
the lane dropped 0.81% on VDD at 1.25 times peak, against its 0.75% share.
The average drop was 0.06%, so the grid is not short overall. The worst cells
sit in the row just north of the banks at the mouth of the pin channel
between ``u_s0b`` and ``u_s1b``, where the bank read path's repair buffers,
two bank clock gates and two leaf clock buffers draw about 0.67 mW in 20 x
12 um, twice the lane's mean density. The current of such a cell runs along
its 18 nm M1 and M2 rails to the nearest M5 via stack, up to 2.7 um away, and
the stack at (131.2, 85.6) um carried 114 uA, the most in the lane. The rails
and stacks, not the straps, carry the drop. We tried each dimension on the
same placement and powers (run lane-grid-1):

==================================== ============ ============
Grid, 1.25 x peak                    VDD          VSS
==================================== ============ ============
M5 and M6 every 5.4 um (stock)       0.81%        0.72%
M6 twice as wide                     0.79%        0.70%
M6 every 2.7 um                      0.68%        0.64%
M5 every 3.6 um                      0.61%        0.60%
M5 every 2.7 um                      0.42%        0.37%
==================================== ============ ============

Halving the M5 pitch halves both the rail length and the current per stack,
so the lane's M5 straps run every 2.7 um over the whole lane, banks
included, where they also give the macros' M4 rails twice the connections.
Wider M5 straps (the kit's next width is 0.216 um) would take more tracks
for less gain than the pitch, so the width stays at 0.12 um.
M5 was 17% used at global route before the change and 18% after, and M6,
the lane's busiest layer at 40%, keeps its pitch, so the engine's M7 and
the lane's pins are unchanged. We did not spread the crowded cells, because
the denser M5 meets the share with room to spare. The rebuilt lane drops
0.47% on VDD at 1.25 times peak (run own-checks-2) and 0.31% at peak in
sign-off (run lane-signoff-5). Its setup slack at SS in sign-off fell from
+79.5 to +64.2 ps, with the register tree's insertion 10 ps longer. We did
not separate the grid's share of that loss from the new placement's.

The engine adds M7 straps that land on the lanes' M6 pins, its own M5 to M7
grid in the spine and channels, and wide M8 and M9 straps that carry power
only. VDD and VSS bumps sit on the chip's 50 um grid in a checkerboard over
the whole footprint, so bumps of one net are 100 um apart along x and y and
the pattern repeats every 100 um. Depending on where the grid falls, the
engine has 7 or 8 sites along each side, 49 to 64 in all. The M8 and M9
straps of both nets are uniform and interleaved, and every 16 um square holds
at least one strap of each net on each layer. A bump of either net then lands
on its own straps at any site, so the engine needs no particular phase of the
grid and its outline is not rounded to it.

Every shape of both levels lies inside its outline, so the chip's abutment
and spacing checks see none at a placement. pdngen ran the engine's M9
straps and their pins 9 nm past the north and south edges, so the grid
stage cuts every supply shape back to the die, and ``make outline`` (and
``ci-outline`` on what CI places) fails on any shape of a database or an
abstract beyond it.

=================================================== ============ ========
Drop per rail, typical corner                       1.25 x peak  Peak
=================================================== ============ ========
total, the specification's limit                    3%           2.4%
engine, from the bumps to lane pins and own cells   2.25%        1.8%
lane, from its pins to its cells                    0.75%        0.6%
=================================================== ============ ========

At 0.7 V the engine's share at peak is 12.6 mV and the lane's 4.2 mV. The
engine's part is mostly M8 and M9 spreading from the bumps. The lane's share
is about three times the drop we estimate for the stock M5 and M6 density.
Macros draw 3 mW each in cycles where they are accessed.

A script writes the bump map from the outline and an offset of the grid. It
is a hand-off view, and for the analysis it gives each bump as source points
every 1.6 um along every strap of the bump's net inside a 16 um square at the
site, since the pad lands on those straps over their whole overlap. A single
point on each strap read 3.19% at peak where points along the overlap read
2.49%, with M7 to M9 at a 10.8 um pitch (run engine-signoff-2). M8 and M9
now run at 5.4 um over the whole engine, and M7 at 5.4 um over the lanes and
10.8 um over the spine, where a denser M7 slowed the output interface.

The engine is analysed with the VDD bump at offsets of 0, 25, 50 and 75 um in
x and y from the south-west corner, 16 analyses, each reading both nets. A
50 um shift swaps VDD and VSS, so this covers the whole 100 um period of
either net. M8 and M9 are sized so that the worst offset meets 1.8%, and
the sign-off IR check is run at that offset. Offsets between the 25 um
steps are not analysed. This settles P3 of the design review.

The BIST accesses all 32 macros every cycle, 96 mW by the 3 mW rule
(*estimate*), more than the peak workload's 66 mW. The spine's eight macros
then draw four times their share at peak.

Timing budgets
--------------

The read cycle is the tightest path of a lane, because the stripe read data
is registered in the cycle it leaves the macro.

======================================================== =========
Read cycle, SS                                           ps
======================================================== =========
period                                                   937.5
setup uncertainty                                        -28
macro clock-to-output, 218 typical plus 10% (*estimate*) -240
read register setup (*estimate*)                         -30
left for the bank swap, the pair mux and the wire        about 640
early macro clock tap                                    about +90
======================================================== =========

The macro clock pins are tapped early so that hold into the macros is not
bought with thousands of buffers. The address and write data then have
937.5 - 28 - 90 - 55 - 50 = about 715 ps from their registers to the macro.

======================================================== =========
Macro hold, FF                                           ps
======================================================== =========
register clock-to-output                                 37
early macro clock tap, at least                          45
macro hold, 50 typical plus 10% (*estimate*)             -55
hold uncertainty                                         -8
OCV                                                      -7.5
margin                                                   +11.5
======================================================== =========

The tap is built to at least 45 ps at FF, which is about 90 ps at SS. A
60 ps tap set at SS would be about 30 ps at FF and fail by 3.5 ps on about
4,400 macro inputs.

================================ ============================ ===============================================
Path                             Constraint                   Budget
================================ ============================ ===============================================
``in_*`` to the port register    input delay 420 ps on clk    about 490 ps for the wire, the setup and the
                                                              register's clock offset from the mean
``in_*`` hold                    minimum input delay 0        data delay of at least the register's late
                                                              clock offset from the mean (5% OCV, about
                                                              15 ps at FF), its hold and the 8 ps
                                                              uncertainty, about 30 ps
port register to ``out_*``       output delay 470 ps on clk   440 ps for the clock offset from the mean,
                                                              clock-to-output and wire
``rp_*``                         2.0 ns on rp_clk             about 2.97 ns each way
``tms``, ``tdi``                 8 ns on tck                  about 12 ns
``trst_n`` to the TAP            18 ns on tck, from the edge  about 2 ns for the wire and the recovery
                                 at the pin, 0 ns minimum     time, removal from the edge
``tdo``                          8 ns on tck, falling edge    about 2 ns from the falling edge
lane ports                       registers on both sides      a whole cycle, about 830 ps less the skew
                                                              between the top's and the lane's leaves
lane ``rst_n``                   45% of the period outside    the top's synchronizer and buffers outside,
                                                              the macro clock gates' enables inside
================================ ============================ ===============================================

A lane's ``rst_n`` also holds its bank enables low until the enable
registers have seen a clock edge in reset, so that no bank is accessed from
their power-up state. That path ends at the macro clock gates, which are
clocked about 190 ps ahead of the lane's registers, so it gets 45% of the
period outside the lane, against 60% for the other lane ports. Outside, it
is the top's reset register and synchronizer through an AND gate and
buffers.

The lanes' clock trees are built to a target insertion delay, which the
top's tree balances at each lane's ``clk`` pin, and the flat timing across
the hierarchy checks the lane boundary.

Column port registers
~~~~~~~~~~~~~~~~~~~~~

Every register that a column port reaches in the same cycle stands beside
its pin, so the chip sees the column ports registered at the engine's edge.
The placement script fixes them before global placement and frees them for
legalization after it:

============================== ================================= ==========================
Port                           Registers                         Place
============================== ================================= ==========================
``in_data[i]``                 ``in_if.data_q[i]``               west edge, row of the pin
``in_valid``, ``in_ready``     ``in_if.ready_q``, ``valid_q``,   second column from the
                               ``count_q``                       west edge, from ``in_valid``
``out_data[i]``                ``out_if.queue_q[0..2][i]``       east edge, row of the pin,
                                                                 one column each
``out_ready``, ``out_valid``   ``out_if.valid_q``, ``held_q``,   fourth column from the
                               ``count_q``, ``sent_count_q``,    east edge, from
                               ``done_q``                        ``out_ready``
============================== ================================= ==========================

The script places them on the site grid, and they stay fixed and untouched
through repair and the clock tree. ``out_ready`` then fans out to the 768
queue selects inside the east end, and ``out_data`` leaves from the queue's
head next to its pin. The long wires are
register to register: the input beat crosses 180 um of spine to ``xbar`` and
the read register's beat 180 um to the queue, each with a whole cycle.

A register may lie at most 20 um from its pin, counted along x and y from the
pin's centre to the cell's origin. The four columns end 9.4 um from the
edge, and the handshake registers climb up to 15 rows above their pin, so
the farthest (``out_if.done_q``) sits 15.8 um from ``out_ready``. An
unbuffered 20 um M4 wire from the chip's BUFx4 costs under 5 ps at SS, so
the port budgets keep their margin inside that distance. The floorplan
check holds the distance on the placed engine in CI and on the final one
in ``make signoff``.

Three port paths are not registered at the edge, and their budgets hold
with margin. ``in_valid`` also reaches 20 registers of ``seq`` in the same
cycle (the load counters, about 165 um away). ``in_ready``
and ``out_valid`` are their registers ANDed with the core reset
synchronizer's output, which sits near the spine's centre, so that both
ports fall at once when the reset asserts. Through the engine's slow
Liberty view the three read +92.0, +145.9 and +115.2 ps of setup slack
(the hand-off read-back of run engine-route-6).

The reorder buffer stays split around ``xbar``: the spine holds one row of
84 um macros, and east of the crossbar there is room for two of the four
pairs. The read register ``out_if.held_data_q`` is left to the placer, which
puts it between the pairs and the east end. With the west pairs 250 to 330
um from the east pins, the read cycle and the queue's cycle share that
distance, and neither needed a pipeline stage (run engine-route-6).

Clock tree
~~~~~~~~~~

The core clock enters on the west edge. The register tree's own trunk runs
along the spine to its first fan-out near the centre, and the lane and bank
branches leave it there rather than at the pin, so the trunk is common to
every check across the lane boundary and between the banks and the top's
registers, and the timer's pessimism removal gives its derated part back.

================= ========================================== ====================
Branch            From the split                             Balanced by
================= ========================================== ====================
top registers     the register tree, then delay buffers      lanes at the top's
                  on its branches alone                      mean or up to one
                                                             buffer (about 24 ps)
                                                             behind it, SS
lanes             a buffer among the four lane gates, a      delay buffers ahead
                  small tree, each gate beside its lane's    of a gate if a lane
                  ``clk`` pin                                is early
banks             the ``rob`` gate, a buffer, a small tree   least tap 55 to
                  to the bank gates, each beside its macro's 63 ps at FF
                  clock pin
``rob`` registers the ``rob`` gate's own branch              within 10 ps of the
                                                             top's mean, SS
================= ========================================== ====================

The lanes are never left ahead of the top's mean, because the 1,024 paths
from their outputs into the crossbar's registers meet hold narrowly. A tree
that put them 2.4 ps ahead at FF took about 620 more hold cells there than
one that put them 7.6 ps behind.

A lane's registers sit about 270 ps behind its ``clk`` pin at SS, so about
400 ps of each lane's clock path lies after the split however the split is
placed, and the same for the top's registers that it meets. With 5% OCV on
both sides that leaves about 24 ps of pessimism at FF against about 33 ps
when the branches parted at the pin. The trunk is 140.1 ps at SS and
88.5 ps at FF (run engine-route-8). The banks' taps are 92.5 to 100.8 ps
at SS and 54.9 to 62.7 ps at FF, with the far pairs' gates 84 um south of
the near pairs' beside their flipped macros' clock pins. In the lane the
macros' taps are 128.9 to 132.1 ps at SS and 73.7 to 77.2 ps at FF, since
the tap loop's fourth delay buffer overshoots its 105 ps aim at SS. The
top's registers spread by 44.0 ps at SS and 25.6 ps at FF.

The bank tap is the macro hold budget's 45 ps plus about one delay buffer
(13 ps at FF). More costs hold buffers on the read data into
``out_if.held_data_q``, which the banks then launch early: with the gates
left where the placer put them, the taps reached 87 to 97 ps and about
1,340 hold buffers stood on that path (run engine-route-5).

Hold repair may use the kit's two slowest delay cells (HB3xp67 and
HB4xp67, 25 and 35 ps at FF) besides buffers, and pads no end that already
meets its margin. Of the 873 hold cells in the top (run engine-route-8),
585 sit on the column input, where the minimum input delay of 0 against the
port registers' late clock needs about 30 ps of data delay at FF on each of
the 256 bits, and 173 on the lanes' ``xo_*`` outputs into ``xbar``'s
reorder-buffer write registers (release 1.0 had 1,024, run
engine-route-6).

The register port and TAP pins enter the 12 um channel between lanes 0 and
1, 136 um from the spine. Two bands of 16 rows, 9.9 um wide, at the pins and
halfway down, hold their clocks' first repeaters (BUFx12f), so no clock wire
runs more than about 70 um unbuffered. Their trees' roots move to the
channel's mouth. Soft blockages keep the global placer's cells out of the
bands, though legalization puts some repair buffers there.

Every pin of every clock tree, from the clock ports through the buffers,
gates, repeaters and lane pins to the register, latch and macro clock pins,
keeps its edge within 60 ps at SS, FF and TT in every mode. The figure is
the sign-off command's limit on ASAP7 clock pins at TT, held here at the
slow corner too, where edges are about 30% slower. It keeps a register's
launch near the centre of its tables: SDFHx1 at SS gives 103 ps from a
40 ps clock edge and 114 ps from an 80 ps one (2.88 fF load), so branches
whose edges differ by 20 ps launch about 5 ps apart. The constraints of both
levels carry it as the clock-path transition limit, so the tree builder
aims at it and the sign-off command's slew check reads it, and
``make clock-slew``, which ``make signoff`` runs, reads every such pin of
both final layouts, the engine flat with its lanes, at each corner and
mode, and fails on any pin over the limit. Three places needed more than
the limit in the constraints. The lane's clock pin drives one buffer, since
the two long branches behind it gave the pin's net a 78 ps edge at SS. The
macro clock gates of both levels are ICGx8DC, since an ICGx5 gave a 70 ps
edge into a macro's 25 fF clock pin, and in the lane each pair of gates
takes the clock from a buffer of its own. The first delay buffer ahead of
the reorder buffer's registers is a BUFx12f, where a BUFx4 gave those 28
registers 79 ps.

Margins
~~~~~~~

The flow repairs setup with no margin at placement, to 10 ps after the
clock tree, 5 ps at global route and, in the engine, 10 ps after detailed
routing (the lane keeps none there), and hold to 10 ps after the tree and
at global route and to 8 ps after detailed routing, at SS and FF together.
On the layouts of release 1.1 sign-off read setup at SS 3.5 ps worse than
the flow's last figure in the engine and 7.1 ps better in the lane, and
hold at FF 0.6 ps worse in the engine and 3.1 ps worse in the lane, where
the worst hold is the exchange input ``xi_data[50]`` at the lane's edge
(runs engine-route-8, lane-route-6 and release-2). Flat timing read the paths from the top into the lanes
at +70.8 ps and the lanes' outputs into the top at +25.0 ps at FF (run
own-checks-3). The hold margins cover the flow's extraction with a few ps
to spare, and both levels sign off with non-negative hold at FF (+8.3 and
+5.3 ps). The setup margins keep the worst path of each level well above
the 10 ps that we hold at SS (+66.6 and +69.6 ps in sign-off).

Area and targets
----------------

================== ======================= ================ =======================
Figure             Plan                    Limit            Source
================== ======================= ================ =======================
lane instances     22,000 at LEAF_WIDTH 8                   *estimate*, trial
                                                            synthesis of the lane
lane multiplier    81 leaves, 5,184 AND2,                   *estimate*, counted
                   14,015 XOR2, no sharing                  from the tower
lane flops         2,950                                    *estimate*
lane cell area     3,600 to 4,800 um2                       *estimate*, trial
                                                            placement
lane outline       173 x 133 um            1.3:1, 54%       derived above
top instances      16,000                                   *estimate*
top flops          3,500                                    *estimate*
engine instances   104,000                                  *estimate*
engine outline     362 x 364 um                             derived above
SLVT share         only where a path       28%              routed lane and engine
                   needs it
butterfly latency  6 cycles                8 cycles         derived from the
                                                            pipeline
column interval    3,934 cycles            4,400 cycles     derived, measured by
                                                            the workload run
static IR drop     1.8% engine, 0.6% lane  3% at 1.25 x     IR analysis
                   at peak                 peak
idle power         trunk, 400 flops,       15% of full      idle run
                   leakage                 load
BIST               about 2,570 cycles                       derived
================== ======================= ================ =======================

LVT and RVT cells are the base, and SLVT is used only where a path needs it.
The lane instance estimate sits below the multiplier's gate count without
sharing plus the flops, because synthesis shares terms inside the leaves.

The top synthesizes to 14,155 cells of its own and routes at more. The
table counts the routed top's instances by class from its final DEF
(``scripts/instance_classes.py``), taps, end caps and fill aside.

=============================== =================== =================== ===================
Class                           Release 1.0         Release 1.1         Release 1.2
                                (engine-route-6)    (engine-route-8)    (eco-stall-count-1)
=============================== =================== =================== ===================
logic                           9,218               9,694               9,863
registers and clock gates       4,085               4,085               4,120
macros (lanes and banks)        12                  12                  12
port buffers                    8                   11                  11
scan lockup latches             20                  21                  21
clock tree and repeater rows    260                 265                 267
setup repair                    4,571               3,846               3,864
slew and wire repair            3,264               287                 314
hold repair                     1,024               873                 874
all                             22,462              19,094              19,346
=============================== =================== =================== ===================

Most of the 3,264 slew and wire repairs of release 1.0 answered no limit.
At global route the repair found 397 slew violations and 129 long wires but
repaired 2,832 nets with 3,046 buffers, the rest being the layout tool's
cures of nets that switching neighbours could throw, on nets into and over
the hardened lanes and banks (``nets into or over blocks that need sharper
edges`` in its log), which no check of the sign-off asks for. The repairs
now keep to the libraries' and the constraints' limits and to timing, and
the same repair meets the slew limits with 49 buffers and 237 resized
cells. Setup repair still adds rebuffering on the long nets across the
spine, and the logic grows by the gates that setup repair rebuilds. The
hold cells fell from 1,024 to 873 with the sharper clock edges and the new
bank taps, below the aim of 1,000. The column input's hold budget is
unchanged, so its 256 bits keep about 30 ps of hold delay each at FF.
Release 1.2's ECO adds the counter's gates and flops, two leaf buffers and
about 50 repair cells, and sweeps 71 cells of the old terms.

Release 1.2: the stall counter
------------------------------

Release 1.2 adds ``STALLS``, a count of the core cycles in which the hash
engine holds the engine off, so that the hash engines for eight NTT
engines can be sized from the prover's real workload. The register and its
cases are specified in the interface notes. Release 1.1 had been handed
off, so the change is an ECO on its routed engine: the RTL, constraints
and stage scripts of release 1.1 stay as they are, ``make`` still builds
its lane and engine, and the lanes, their views and the engine's grid,
pins and outline do not change. Release 1.2 is built from commit
``abc527c``. From release 2.0 the ECO's RTL and bench patches are the
sources, and ``eco/stall_count`` has left the tree, because its start,
release 1.1's engine, can no longer be built from it. The section stays as
the record of how release 1.2 was made.

Structure
~~~~~~~~~

=================== ================= ===================================================
Part                Place and clock   Logic
=================== ================= ===================================================
``stall_q``         ``out_if``, at    ``out_valid & !out_ready``, a port register of
                    ``out_ready``;    ``out_ready``. The branch gate is open whenever
                    output branch     ``out_valid`` is high, so the flop falls with it.
``stalls_q``        beside            two 16-bit halves, each with a flag that is set
                    ``regs_core``;    while the half reads all ones. The flags give the
                    ungated ``clk``   carry into the upper half and the stop at
                                      32'hFFFF_FFFF, and are prepared from the count and
                                      the increment for the value that the half takes.
clear               ``regs_core``     ``take`` of a write to 0x0B, from the request
                                      fields that already cross (``hold_addr_q`` is four
                                      bits); a clear wins over a counted cycle
read                ``regs_core``     ``rdata_q`` takes the count in the cycle the
                                      request is taken
decode and ``ID``   ``regs_port``     0x0B joins the core addresses; ``ID`` is
                                      32'h4E54_0101
=================== ================= ===================================================

The counter sits on the ungated tree because the ``xbar`` and the other
branch gates are shut through the in-lane rounds and while the engine
waits, when stalls are counted and clears arrive. A plain 32-bit increment
with its saturation detect, as first written, ran through 16 gates and
missed the period by 695 ps after placement, before any repair, so the
halves and flags follow the same plan as ``COLUMNS``. The count then has 35
flops: 32, the two flags and ``stall_q``.

ECO steps
~~~~~~~~~

Each step was a script in ``eco/stall_count`` with a checkpoint in
``build/eco/stall_count``, run by ``make eco-final`` (commit ``abc527c``).

==== ============================ ==================================================
Step Script                       Work
==== ============================ ==================================================
1    ``rtl.patch``, synthesis     the patch is applied to a copy of the RTL and
                                  bench (``patch --fuzz=0``, so a hunk that no
                                  longer applies stops the build), and the copy is
                                  synthesized by the frozen script and settings
2    ``scripts/eco_patch.py``,    the gate edits, found by simulating the routed
     ``2_patch.tcl``              netlist and the new one; fill is removed
3    ``3_place.tcl``              new cells beside their logic, ``stall_q`` at
                                  ``out_ready``, start cells locked
4    ``4_clock.tcl``              leaf buffers for the new flops, each new flop's
                                  clock source held to the new netlist's, the
                                  ``rob_wdata[522]`` leaf driver one size up
5    ``5_scan.tcl``               the new flops join the chains, chain table
                                  written again
6    ``6_grt.tcl``                global routes of the changed nets, timing at
                                  every corner, slew and setup repair with start
                                  cells untouched; fails on overflow
7    ``7_route.tcl``              detailed routes, setup and hold repair on
                                  extracted wires, router and antenna checks
8    engine finish, GDS, views    fill, SPEF, netlist and GDS by the engine's own
                                  finish step, then the hand-off views
==== ============================ ==================================================

The edit is found by simulation, because no tool gives a functional patch.
Both netlists are simulated on the same 16,384 random states of their
registers, macros and inputs. Half the states draw every bus as a small
number, as a number with every bit above the fourth set, or as a run of
ones up to a random bit, so that exact address matches, full counts and
carries are met. An endpoint whose signature differs is mended at the net
whose replacement by a net of the new netlist mends the most endpoints with
the fewest new gates. New gates are copied from the new netlist until they
reach a net that an existing net equals, and only where both depend on the
same registers, ports and macro pins, because two signatures over other
registers can agree by chance. The 147 ``hold_*`` enables of ``regs_port``
are mended at the decode term with one gate, each response bit of
``regs_core`` at its multiplexer term with 4 to 8 gates, and the ID bit at
its own. Gates left without loads are swept (71 cells, listed in the
sign-off configuration). Sign-off's equivalence check then proves the
result against the resynthesized netlist, register by register.

New flops get leaf buffers of their own, beside the nearest leaf of the
same clock gate or port and fed from that leaf's parent, so no existing
leaf gains a sink and the new flops sit at the depth of their neighbours.
The start's cells keep their size and place in every step. Repairs add
buffers and size the ECO's own cells, and the router's ECO step and
every legalization run with the start locked. Hold is repaired on extracted
wires only: at global route the start's routed nets are timed on estimates,
and a first trial put a hold buffer on ``out_ready``'s fanout that cost the
worst setup path 28 ps.

ECO targets
~~~~~~~~~~~

The figures of the ``[frozen]`` comparison get bounds of the ECO's own,
derived from the patch (step 2) before the layout was run.

================= ======= ===================================================
Figure            Bound   Derivation
================= ======= ===================================================
``cells_added``   342     the patch's 272 cells, 2 leaf buffers and a quarter
                          of the patch again for repair
``cells_removed`` 71      the cells that the patch sweeps, and no other
``cells_moved``   0       start cells are locked; the resized leaf driver
                          keeps its place
``nets_rerouted`` 1,500   the 400 nets whose pins the patch changes, the
                          clock parents, scan links and repair nets, about
                          470, and twice as many neighbours that the router
                          moves aside (trial route of this ECO)
clock pins        60 ps   every clock pin at SS, FF and TT in every mode, as
                          release 1.1
================= ======= ===================================================

Release 2.0: respin
-------------------

Release 2.0 is a respin of both levels. It carries release 1.2's stall
counter in the RTL, gives back area that repair spent beyond what the
limits need, places spare cells for metal-only changes, and builds both
clock trees with margin under the 60 ps clock-path limit. Function, ports,
pins and their order, both outlines, the lane orientations, the power grid
and the bump map stay as in release 1.2, and the bench that verified
release 1.2 is the bench of 2.0.

RTL
~~~

The RTL freeze was lifted for the fold. The ECO's patch became the RTL as
it was: ``ntt_regs_core`` (the counter, its clear and its read),
``ntt_regs_port`` (0x0B as a core address, ``ID`` 32'h4E54_0101),
``ntt_out_if`` (the stall flop at ``out_ready``) and ``ntt_engine`` (the
wiring between them). No recovery change needed the RTL. The 2:1 read
multiplexer at each facing pair of the reorder buffer was not made,
because global route ends without overflow in the rows past the pairs and
the recovery gave those rows fewer cells, so the usage report gives it no
reason. The freeze is set again at the release commit.

Where the area went
~~~~~~~~~~~~~~~~~~~

``make instance-classes`` counts each level by class at every stage and
ties each stage's repair cells to its log. Release 1.2, counted again (the
top as placed is release 1.1's, which the ECO started from):

=========================== ============ ============ ============ ============
Class                       Lane placed  Lane routed  Top placed   Top routed
=========================== ============ ============ ============ ============
logic, registers, macros,   22,975       22,913       13,853       14,026
ports, lockups, ties
clock tree                  0            139          0            268
setup repair                2,011        2,108        3,592        3,864
slew and wire repair        0            2            68           314
hold repair                 1            1,051        0            874
total                       24,987       26,213       17,513       19,346
=========================== ============ ============ ============ ============

Four causes stand behind most of the repair cells.

- Timing-driven global placement kept the buffers that it inserted while
  the cells were still heaped (overflow about 0.4): 3,697 in the top and
  2,011 in a lane, named as setup repair. Later stages rebuffer the same
  nets on a spread placement.
- Placement estimated wires from the extraction rules, and the later
  stages at the platform's 0.032 per um, about M3's resistance. Nets of
  20 um and more route mostly on M4 to M6, at 0.020 per um in release 1.2's
  routed lane and top (length-weighted over the layers that the routed DEF
  gives), with the same capacitance. With global placement's own buffers
  gone, the rules' estimate had the top's placement insert 2,345 buffers
  for slew, and an estimate at 0.020 per um 1,672 (trials A and B of run
  engine-area-1).
- The lane's hold repair after the tree and at global route padded every
  end that met its 10 ps margin narrowly, where the top's kept to the ends
  that missed it.
- Setup margins were set stage by stage without a common target, and the
  setup repair at placement, on ideal clocks, aimed well past 0 ps: in one
  trial it put 800 buffers into the top for one endpoint 12 ps short.
- The lane drives its exchange outputs with INVx1 and BUFx2 cells, sized for
  the 10 fF that its constraints put on every output, but in the top they
  run up to about 130 um of spine (25 fF), so the top buffered 455 of the
  1,024 nets for slew.

Changes
~~~~~~~

=============================== =============================================
Stage                           Change
=============================== =============================================
global placement, both levels   timing-driven, but keeps none of its own
                                repairs (``-keep_resize_below_overflow 0``)
wire estimates before routing   signal wires at 0.020 per um and 0.174 fF per
                                um, the routed mix of release 1.2
setup repair at placement       to 0 ps and no further
                                (``-setup_margin -1``)
lane exchange outputs           drivers sized up to INVx3 or BUFx4 and kept
clock tree, both levels         built to 54 ps at SS
repair margins                  set from the sign-off floors and the measured
                                offsets below, the same at every stage
hold repair, lane               only the ends that miss the margin, with the
                                kit's two slowest delay cells, as in the top
top's clock nets                routed first at global route
top's M2 and M4 reserve         3%, see below
=============================== =============================================

A trial that took the column input gate one level up the tree, to save the
two delay cells on each input bit, saved none (512 input hold cells with
and without it) and gave the gate's wire a 62 ps edge at SS on the tree
stage's estimates, so it was dropped.

With fewer buffers placed early, the top's first global route left M4
one track over at 11 to 19 gcell edges in the rows below the bank pairs
nearest the crossbar, where the banks' read data leave their channels.
More routing passes, hard blockages in those rows and a trial without
spares all left it, so M2 and M4 keep 3% of their tracks instead of 5%.
Detailed routing ends there without a marker.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes, in clusters of
twelve: two NAND2, two NOR2, an XOR2, an INVx2, a BUFx2, a 2:1 multiplexer
made of an AO22 and an inverter (the kit has no multiplexer cell), a
DFFHQN flop and two TIELO cells, each tie holding at most ten inputs.
Inputs are tied low, outputs are left open, and the flop's clock is tied
low, so it is on no chain and in no tree. There is one cluster for about
every 1,000 netlist cells, a little over 1% of the instances: 24 in a lane,
in the datapath band between the macros and the north edge, and 17 in the
top, in the free spans of the spine beside the crossbar and at the column
input and output ends, 10 um from the die edge so that the port registers
keep their places. ``doc/spare_cells.rst`` lists every cluster with its
box. ``flow/spare_cells.tcl`` inserts them at the end of the
scan swap under the prefix ``spare_``, snapped to sites clear of taps,
halos and blockages, and fixes them before global placement. The scan
swap and stitch, the constraint check on unclocked registers and the
floorplan check pass over that prefix, each with its reason in the code,
and ``make lane-spares engine-spares`` holds every spare to its listed
master and site at each stage. They are counted apart from the design's
instances. The lane's 288 spare cells take 29 um2, and the floorplan check
read the placed lane at 55.0% with them against 54.8% without.

Clock wires
~~~~~~~~~~~

A clock wire that crosses a bank of the reorder buffer horizontally can
only take M6 there, which the buses fill. With the spares in place, one
leaf's wire went 120 um round the end of a bank to an 88 ps edge. The top's
clock nets are therefore routed first, each given a length bound of 1.5
times its bounding box and 10 um. A leaf with many sinks can't meet that
bound, so it works as a priority rather than a limit, and the worst edge at
SS came back to 46.7 ps in that trial.

Margins
~~~~~~~

The floors are +20 ps setup at SS and +5 ps hold at FF, at each level and
in flat timing, as the sign-off reads them. Release 1.2's sign-off read
the lane 7.1 ps better in setup and 3.1 ps worse in hold than the flow's
own extraction, and the ECO'd top 4.2 ps worse in setup and equal in hold
(release 1.1's top: 3.5 and 0.6 ps worse). The tree and global-route
stages repair to the margin of the last repair, so that it is seldom left
to the routed database, although hold repair and legalization can take
the tree stage's setup back below it. From release 2.2 the top's tree and
global-route stages stop short of it where further steps cost more cells
than they gain (section Release 2.2):

===== ============= ============ ============================================
Level Setup margin  Hold margin  Derivation
===== ============= ============ ============================================
lane  20 ps         9 ps         setup: floor, no credit for the favourable
                                 offset; hold: 5 + 3.1, rounded up
top   25 ps         7 ps         setup: 20 + 4.2, rounded up; hold: 5 + 0.6
                                 (release 1.1), rounded up with 1.4 ps for
                                 legalization
===== ============= ============ ============================================

Placement repairs setup to 0 ps on ideal clocks and no further, since the
tree stage times the real arrivals.

Targets
~~~~~~~

======================================= ============================= ============================
Target                                  Value                         Check
======================================= ============================= ============================
top's routed instances, taps, end caps, 16,800 (5% over the 16,000    ``make instance-goals``
fill and spares aside                   estimate)
every repair cell answers a limit in    each stage's added cells      ``make instance-classes``
its stage's log                         equal its log's count
full-load standard-cell power           86.5 mW or less (release 1.2) ``make power``
idle power                              15% of full load              ``make power``
setup at SS, each level and flat        +20 ps                        sign-off goals,
                                                                      ``make flat-timing``
hold at FF, each level and flat         +5 ps                         sign-off goals,
                                                                      ``make flat-timing``
clock-path slew at SS, every pin        54 ps                         ``make clock-slew``
spare cells                             about 1% of each level        ``make spares``
======================================= ============================= ============================

The engine's total is reported against the requirements' 104,000 as
placed. The lanes alone synthesize to 4 x 23,091 and the top to 14,200, so
that estimate can't be met by repair alone.

Result
~~~~~~

The release build (run release-5) counts, spares aside:

=========================== ======== ======== ======== ======== ======== ======== ======== ========
Class                       Lane 1.2 Lane 2.0 Lane 1.2 Lane 2.0 Top 1.2  Top 2.0  Top 1.2  Top 2.0
                            placed   placed   routed   routed   placed   placed   routed   routed
=========================== ======== ======== ======== ======== ======== ======== ======== ========
logic, registers, macros,   22,975   23,093   22,913   23,083   13,853   14,221   14,026   14,226
ports, lockups, ties
clock tree                  0        0        139      111      0        0        268      269
setup repair                2,011    0        2,108    428      3,592    733      3,864    1,175
slew and wire repair        0        675      2        652      68       1,151    314      1,295
hold repair                 1        2        1,051    561      0        0        874      714
total                       24,987   23,770   26,213   24,835   17,513   16,105   19,346   17,679
=========================== ======== ======== ======== ======== ======== ======== ======== ========

The engine as placed comes to 111,185 instances (117,461 in release 1.2)
and as routed to 117,019 (124,198). The top misses its goal of 16,800 by
879, and that stays listed with its cause: the top's own 14,226 leave
2,574 for the tree and all repair, and the repair that remains answers a
limit in its log. Counted by the paths that the cells serve (``make
repair-cones``, run engine-area-3), 512 are the two delay cells on each
column input bit, 341 sit on the load beats from ``in_if`` at the west
edge to the crossbar's 1,024 lane multiplexers, and 554 on the exchange
wires of lanes 1 and 3, whose ``xi_data`` registers placement put beside
the ports of lanes 0 and 2.

A fourth attempt (run engine-area-2) took the column input gate's clock
from a tap on the register delays, so that the column inputs met hold
without delay cells, and took the top's global route to 16,837 instances.
It did so by clocking the column input registers 126.5 ps ahead of the
register mean at SS, where the sign-off holds port registers within 5% of
the period (46.9 ps) of the mean that the port budgets count from; bounded
to that, the tap left each bit two delay cells. The same run found that
the layout tool pads nets that meet a slew limit narrowly with buffers
when repair runs with a margin under its own allowance for routing (about
15%), and that the top's first global route and the setup repair after it
change by one overflowing edge and by 200 to 250 buffers with small
changes of the tree. None of it is in release 2.0.

A fifth run (engine-area-3) tried two more causes to global route. Fixing
each lane's ``xi_data`` registers beside its pins saved 71 cells on their
paths and left global route overflowing. The layout's list of unusable
cells bars the scan flops, so repair buffers register outputs that it
could size instead. Allowing it took 191 to 206 cells off each lane and
313 to 444 setup cells off the top, but the top's tree then gave the lane
outputs 2.3 to 9.1 ps less hold, and its 1,024 lane-output paths into
``rob_wdata`` took 200 to 262 more hold cells. Sized registers are the
largest saving found for the engine's total. For the top, the savings
found so far add up to about 500 even if that hold cost could be avoided
(sized registers about 330 net, the slew margin 93, the moved registers
71), which is an estimate short of the 879 that the goal needs. Nor does
synthesis give a smaller start: built for area or at high effort, the top
came to 14,416 and 14,274 cells against 14,269 (run engine-synth-1).

Reproducibility
~~~~~~~~~~~~~~~

Logs kept as release-2's seemed to show release 1.1's engine routed
differently from identical inputs. They came from another clean clone, of
05e0311, with an older global-route script, and 50 repeats of the stage
from release 1.2's checkpoint, with the clone's path, environment, dates
and load varied, all gave the same database byte for byte (run
engine-repro-1). Each stage's stamp holds the digest of its inputs, so two
builds are compared stamp by stamp first. The release build was repeated
in two clean clones, whose DEF, netlists, SPEF, Liberty views, abstracts
and bump files came out byte for byte equal and whose GDS files matched
record for record apart from the writer's dates (run release-5), and then
in a third, of the release commit itself with a whole ``make signoff``,
with the same result (run release-5b), and twice more in clones of later
commits with the same layout inputs (runs release-5c and release-5d).
Stamps that hash the thread count
or a GDS file differ where those do; the outputs don't.

Release 2.1: TAP reset
----------------------

Release 2.0's TAP was released by one stage on the falling edge of ``tck``,
so a release of ``trst_n`` while ``tck`` was low missed the first rising
edge, which IEEE 1149.1 has the TAP follow. Release 2.1 takes ``trst_n``
straight to the TAP's rising-edge registers and times it against ``tck``
(section Resets). Function, registers, ports, pins and their order, both
outlines, the lane, the power grid and the bump map are release 2.0's. The
lane rebuilt byte for byte, and the engine was laid out again from
synthesis, which took two flow changes (run engine-tap-1):

- The top's M2 and M4 keep no routing reserve. A gcell edge holds only 11
  M4 or 14 M2 tracks, so any reserve takes a whole track from each, and the
  new placement wanted that track at 13 edges in the rows between the bank
  row and the lanes.
- The tree's register delays stop at the last buffer that keeps every lane
  at or behind the top's register mean (section Clock tree). The
  12 ps band of release 2.0 let the seventh buffer put the lanes 2.4 ps
  ahead at FF, which cost about 620 hold cells on the lanes' outputs.

The engine views' margins were measured again on the new layout
(Integration notes, section Timing views). With release 2.0's margins the
register port's inputs read up to 4.8 ps better for hold through the views
than in the layout, since their first buffers and the outputs' drivers sit
at the channel's mouth, about 145 um below the pins.

The release build (run release-6) routes the top at 17,283 instances,
spares aside, against release 2.0's 17,679: 14,133 of its own cells, 255
in the tree, and 839 setup, 1,389 slew and 667 hold repairs. The engine
comes to 111,220 as placed and 116,623 as routed. The top's goal of 16,800
is still missed, by 483.

Release 2.2: area recovery of the top
-------------------------------------

Release 2.2 is release 2.1 with the top laid out again by a flow that
keeps repair cells out where no limit asks for them, so that the top meets
its goal of 16,800 routed instances. RTL, constraints, function, ports,
pins and their order, both outlines, the lane, the power grid, the spare
cells' sites and the bump map are release 2.1's. The lane rebuilds byte for
byte.

The repair tables of each stage showed two causes (run engine-area-4):

- Setup repair sizes first and then buffers. Whenever sizing left even one
  endpoint under the repair's aim, its buffering step buffered hundreds of
  nets across the top, often without moving that endpoint: 586 buffers at
  release 2.1's placement for five endpoints 16.2 ps short, and 313 at one
  trial's global route for one endpoint under the aim, which stayed where
  it was. Whether a stage buffered at all turned on where sizing left one
  endpoint, which is the 200 to 250 buffers by which run engine-area-2 saw
  the global-route stage change with small changes of the tree.
- Slew repair at placement with no margin buffers nets that meet their
  limits within the layout tool's own allowance for routing (557 nets in
  release 2.1), and global route kept 25% off every limit, where only the
  scan enable and test mode trees need it.

The flow changes:

- Placement repairs slew with 15% of each limit in hand, and its setup
  repair holds buffering back while sizing can close the misses.
- The tree and global-route stages repair setup in few-cell steps, each
  kept only where it gains more than its cells cost. They may stop short of
  the 25 ps margin where further steps cost more than they gain; the routed
  stage then repairs to the margin on extracted wires.
- Global route repairs slew with 15% in hand, and with 25% on the scan
  enable and test mode trees alone.
- The routed stage repairs ``out_ready``'s paths again, to 10 ps of hold.
  Flat timing counts the port budgets from the top's register nearest the
  mean arrival at the corner that it times, which at FF came 4.1 ps earlier
  than the register from which the layout times ``out_ready``, and it read
  ``out_ready`` to the output queue at +4.0 ps against the 5 ps floor (run
  release-7). 5 + 4.1 rounds up to 10.

The engine's placement has its own script, ``flow/engine_place.tcl``, so
that the lane's stages keep theirs. The engine views' margins were measured
again on the new top (Integration notes, section Timing views).

In the trial that became the flow (run engine-area-4, trial K) the tree
stage's repair kept none of its steps and left the worst path, from
``u_in_if.valid_q`` to lane 1's clock gate enable, 102.6 ps short at SS on
its estimates; global route's repair closed it by sizing 89 cells, to
+21.6 ps on the global routes, and the routed database read +32.7 ps at SS
and +7.1 ps at FF on the flow's extraction. The top routes at 16,778
instances, spares aside: 14,214 of its own cells, 270 in the tree, and 571
setup, 1,080 slew and 643 hold repairs, against release 2.1's 839, 1,389
and 667.

The release build (run release-8) adds the routed stage's ``out_ready``
repair, which put in one hold cell: the top routes at 16,779 instances,
21 under its goal, with 644 hold cells, and the engine comes to 110,866
as placed and 116,119 as routed. The sign-off reads the engine at
+41.9 ps setup at SS and +5.8 ps hold at FF, and flat timing the ports at
+37.5 ps setup at SS and +6.6 ps hold at FF. Full-load power is 85.7 mW
and idle 1.49% of it.
