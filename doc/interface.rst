Engine interface
================

The engine takes a column of 2,048 GF(2^128) coefficients in the novel
polynomial basis on its input port, transforms it, and returns the 2,048
evaluations in natural order on its output port. The host loads the twiddle
tables and controls the engine through the register port. The memory BIST is
started and read through the TAP.

This page gives what is seen at the ports and registers. The plan (the
engine specification) gives the algorithm, the schedule and the structure
behind them.

Ports
-----

Every port of ``ntt_engine``. Inputs are sampled and outputs launched on
the rising edge of the clock given.

=============== ===== ======= ============ ==========================================
Port            Dir   Width   Clock        Meaning
=============== ===== ======= ============ ==========================================
``clk``         in    1                    core clock, 937.5 ps
``rst_n``       in    1       async        core reset, active low
``in_valid``    in    1       ``clk``      input beat valid
``in_ready``    out   1       ``clk``      engine takes the beat
``in_data``     in    256     ``clk``      input beat
``out_valid``   out   1       ``clk``      output beat valid
``out_ready``   in    1       ``clk``      hash engine takes the beat
``out_data``    out   256     ``clk``      output beat
``rp_clk``      in    1                    register port clock, 5 ns
``rp_rst_n``    in    1       async        register port reset, active low
``rp_req``      in    1       ``rp_clk``   request
``rp_we``       in    1       ``rp_clk``   write when high, read when low
``rp_addr``     in    8       ``rp_clk``   word address
``rp_wdata``    in    32      ``rp_clk``   write data
``rp_ack``      out   1       ``rp_clk``   acknowledge, one cycle a request
``rp_err``      out   1       ``rp_clk``   error response, valid with ``rp_ack``
``rp_rdata``    out   32      ``rp_clk``   read data, valid with ``rp_ack``
``tck``         in    1                    TAP clock, 20 ns
``trst_n``      in    1       async        TAP reset, active low
``tms``         in    1       ``tck``      TAP mode select
``tdi``         in    1       ``tck``      TAP data in
``tdo``         out   1       ``tck``      TAP data out, launched on the falling edge
``scan_en``     in    1                    scan shift enable
``test_mode``   in    1                    test mode, high in scan shift and capture
``scan_in``     in    16                   scan chain inputs
``scan_out``    out   16                   scan chain outputs
=============== ===== ======= ============ ==========================================

``scan_en`` and ``test_mode`` are held low in functional use and in memory
BIST. ``scan_out`` is driven low in the RTL; the chains are stitched in the
layout.

Data format
-----------

An element is 128 bits of the tower field T(7). Bit i is the coefficient of
the tower monomial X(0)^i0 X(1)^i1 ... X(6)^i6, where i6 ... i0 are the
bits of i. The low 64 bits therefore hold a0 and the high 64 bits a1 of
a = a0 + a1 X(6), and so on down the tower.

Beat m of a column (m = 0 to 1,023) carries element 2m in bits 127:0 and
element 2m+1 in bits 255:128, on both the input and the output. The input
elements are the coefficients c(0) to c(2047) of the column's polynomial in
the novel polynomial basis. The output elements are its values at the
domain points w(0) to w(2047) of the loaded twiddles, in natural order.

Column input
------------

A beat is taken on a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. ``in_valid`` may rise and fall in any cycle; once
high, the fabric must hold it and ``in_data`` until the beat is taken.
``in_ready`` may be high while ``in_valid`` is low.

``in_ready`` is high only while a column load is open. A load opens when
``CTRL.enable`` and ``CTRL.tw_valid`` are both 1, no BIST is running, and
the lanes have finished reading the previous column's round 0. It closes at
the column's 1,024th beat. ``in_ready`` is therefore low from the cycle after
the 1,024th beat is taken until the next load opens, and the engine never
holds beats of the next column while it waits.

A column is started when its first beat is taken. A started column always
completes, whatever ``CTRL`` does. Clearing ``CTRL.enable`` or
``CTRL.tw_valid`` while a load is open and no beat has been taken closes that
load, and no column is started.

Column output
-------------

A beat is delivered on a rising edge of ``clk`` where ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high, with
``out_data`` unchanged, until the beat is delivered. ``out_ready`` may
follow any pattern. The 1,024 beats of a column leave in order, beat 0
first.

The unload of a column overlaps the load and transform of the next one. A
column's round 0 waits until the previous column has been read out of the
reorder buffer (up to four of its beats may still wait in the output skid
buffer), so back-pressure slows the engine only once the hash engine takes
fewer than 1,024 beats in about 3,660 cycles.

With ``out_ready`` held high, ``in_valid`` held high and the twiddles
loaded, the engine takes a column every 3,934 cycles, and it delivers a
column's first beat 3,944 cycles after the column's first beat was taken.

Register port
-------------

A request starts on a rising edge of ``rp_clk`` where ``rp_req`` is high.
The host holds ``rp_req``, ``rp_we``, ``rp_addr`` and ``rp_wdata`` until the
edge on which ``rp_ack`` is high. ``rp_ack`` is high for exactly one cycle a
request, and ``rp_err`` and ``rp_rdata`` are valid in that cycle. The host
may drop ``rp_req`` or present the next request in the cycle after the
acknowledge. Every request gets exactly one acknowledge.

Registers are 32 bits wide. Bits that are not named read 0 and ignore
writes. A write to an RO register is acknowledged without ``rp_err`` and has
no effect. A request to an address that is not listed is acknowledged with
``rp_err`` high, has no effect and reads 0.

``ID``, ``TW_INDEX`` and ``TW_DATA0`` to ``TW_DATA3`` live in the register
port's own domain, and a request to them is acknowledged in the cycle after
it is first sampled. The others live in the core domain, and the request
crosses to ``clk`` and back. At the specified clocks ``rp_ack`` is high at
the fourth or fifth ``rp_clk`` edge after the edge that samples the request,
and core-bound requests back to back are taken one every 6 ``rp_clk``
cycles. While the core is in reset, as the register port sees it, such a
request is acknowledged with ``rp_err`` high, has no effect and reads 0.

====== ============= ======= =============================================
Addr   Name          Access  Fields
====== ============= ======= =============================================
0x00   ``ID``        RO      32'h4E54_0101 from release 1.2 (32'h4E54_0100
                             before)
0x01   ``CTRL``      RW      [0] ``enable``, [1] ``tw_valid``
0x02   ``STATUS``    RO      [0] ``idle``, [1] ``tw_valid``, [2] ``bist_busy``,
                             [3] ``bist_done``, [4] ``bist_fail``, [5] ``loading``
0x03   ``ERROR``     RW1C    [0] ``tw_busy``, [1] ``bist_refused``
0x04   ``TW_INDEX``  RW      [8:0] ``entry``, [10:9] ``lane``, [11] ``round10``
0x05   ``TW_DATA0``  RW      twiddle bits 31:0
0x06   ``TW_DATA1``  RW      twiddle bits 63:32
0x07   ``TW_DATA2``  RW      twiddle bits 95:64
0x08   ``TW_DATA3``  RW      twiddle bits 127:96
0x09   ``TW_WRITE``  WO      any write commits the twiddle, reads 0
0x0A   ``COLUMNS``   RO      columns fully unloaded since ``rst_n``, wrapping
0x0B   ``STALLS``    RW      core cycles with ``out_valid`` high and
                             ``out_ready`` low, saturating; from release 1.2
====== ============= ======= =============================================

``CTRL.enable`` allows columns to start. ``CTRL.tw_valid`` tells the engine
that the twiddle tables hold a domain; the host sets it after loading them.
Both reset to 0 with ``rst_n``, and a BIST clears ``tw_valid``.

``STATUS.idle`` is 1 when no load is open, no column is started and not
fully unloaded, the input skid buffer is empty and no BIST is running. With
``CTRL.enable`` and ``CTRL.tw_valid`` set a load opens as soon as the lanes
are free, so the host clears ``CTRL.enable`` and waits for ``idle`` before it
loads new twiddles. ``STATUS.loading`` is 1
while a load is open. ``STATUS.tw_valid`` mirrors ``CTRL.tw_valid``.
``bist_busy``, ``bist_done`` and ``bist_fail`` mirror the TAP's status
register.

A write to ``TW_WRITE`` stores ``{TW_DATA3, TW_DATA2, TW_DATA1, TW_DATA0}``
in the twiddle entry that ``TW_INDEX`` selects, and then adds one to
``TW_INDEX.entry``, carrying from 511 into ``lane`` and from lane 3 back to
lane 0. The value and the index cross to the core with the request. With ``round10`` set
the value goes into the round-10 register of all four lanes, and
``TW_INDEX`` is left as it is. The table layout is given in the plan.

A ``TW_WRITE`` while ``STATUS.idle`` is 0 is acknowledged without
``rp_err``, stores nothing, leaves ``TW_INDEX`` as it is and sets
``ERROR.tw_busy``. The column in flight is not disturbed. Writes to
``TW_INDEX`` and ``TW_DATA*`` are always taken.

``ERROR`` bits are sticky. Writing 1 to a bit clears it, and ``rst_n``
clears them all.

``STALLS`` (from release 1.2) counts the core cycles in which the hash
engine holds the engine off, that is ``out_valid`` high and ``out_ready``
low at a rising edge of ``clk``. It stops at 32'hFFFF_FFFF. A write of any
value clears it, and ``rst_n`` clears it; ``rp_rst_n`` and ``trst_n`` leave
it as it is. The stall is registered at the output port, so a cycle is
added to the count one core cycle after it happens. A read returns the
count as it stands in the core cycle in which the request is taken, so it
lags the port by two core cycles: a stall that is seen at the port in core
cycle n is in a read that is taken in cycle n + 2 or later. In a memory
BIST ``out_valid`` is low and nothing is counted. Scan shift leaves the
count undefined until the next ``rst_n``. Release 1.1 answers 0x0B as an
unlisted address.

Where requests meet
-------------------

=============================================== ====================================================
Case                                            Outcome
=============================================== ====================================================
``TW_WRITE`` during a column                    dropped, ``ERROR.tw_busy`` set, column unchanged
``TW_WRITE`` while a load is open, no beat yet  dropped and flagged, since ``idle`` is 0 while loading
``CTRL.enable`` cleared during a column         the column completes, no further load opens
``CTRL.enable`` cleared with a load open        the load closes if no beat was taken, else as above
BIST start while not idle                       refused, ``ERROR.bist_refused`` and the TAP's
                                                ``refused`` set, nothing else changes
BIST start while idle                           runs, ``in_ready`` and ``out_valid`` stay low,
                                                ``tw_valid`` cleared at its start
BIST start and ``TW_WRITE`` in one core cycle   the BIST runs, the write is dropped and
                                                ``ERROR.tw_busy`` set
BIST start and a ``CTRL`` write in one cycle    the BIST's clear of ``tw_valid`` wins
BIST start while ``rst_n`` is asserted, or      dropped, nothing runs and nothing is flagged
before its release has reached the TAP
Register request while ``rst_n`` is asserted    acknowledged with ``rp_err``, no effect
Register request in the cycle ``rst_n`` ends    acknowledged with ``rp_err`` until the core's
                                                release reaches the register port, then normal
Input beat while ``rst_n`` is asserted          not taken, ``in_ready`` is low
``STALLS`` write in a core cycle that is        the clear wins, ``STALLS`` reads 0 afterwards
counted                                         and counts again from the next stalled cycle
``STALLS`` read in a core cycle that is         returns the count before that cycle is added
counted
``rst_n`` alone in mid-count                    ``STALLS`` is 0 once the release reaches the
                                                core, and counts again from there
``rp_rst_n`` or ``trst_n`` alone in mid-count   ``STALLS`` keeps counting; a read after the
                                                reset returns every stalled cycle
BIST start with ``STALLS`` non-zero             ``STALLS`` keeps its value through the BIST
Scan shift                                      ``STALLS`` is undefined until the next ``rst_n``
=============================================== ====================================================

Resets
------

Each reset asserts asynchronously. ``rst_n`` and ``rp_rst_n`` are released
through a synchronizer in each domain that they clear. ``trst_n`` is
released through a synchronizer in ``clk``, and in ``tck`` as given at the
end of this section. The minimum length is counted in rising
edges of each clock that the reset must clear, while it is asserted.

============ ======================== ====================================================
Reset        Minimum length           What it does alone
============ ======================== ====================================================
``rst_n``    16 ``clk``, 4 ``rp_clk`` Clears the core, the lanes' control, both halves of
             and 4 ``tck`` edges      the register and BIST crossings, and ``CTRL``,
                                      ``ERROR``, ``COLUMNS`` and ``STALLS``. A column in flight is
                                      lost and ``out_valid`` drops. Twiddle entries
                                      and the round-10 register survive, but
                                      ``tw_valid`` is cleared. A running BIST stops,
                                      ``STATUS.bist_busy`` and ``MBSTAT.busy`` read 0
                                      once the release has reached the core, and
                                      ``MBSTAT`` ``done``, ``fail``, ``refused`` and
                                      the flags are cleared.
``rp_rst_n`` 4 ``rp_clk`` and 4       Clears the register port, ``TW_INDEX``,
             ``clk`` edges            ``TW_DATA*`` and both halves of its crossing. A
                                      request in flight gets no acknowledge, and a write
                                      that the core applied stays applied. Columns and
                                      core registers are not affected.
``trst_n``   1 ``tck`` edge and 4     Resets the TAP to Test-Logic-Reset with IDCODE
             ``clk`` edges            selected, and clears a BIST start request that has
                                      not reached the core. A running BIST completes.
============ ======================== ====================================================

No port takes a transfer while the logic behind it is in reset: ``in_ready``
and ``out_valid`` are low while ``rst_n`` is asserted and until its release
has reached the core, and ``rp_ack`` stays low while ``rp_rst_n`` is and for
two ``rp_clk`` edges after it rises, while its release passes the
synchronizer. A request presented in the first cycle after ``rp_rst_n``
rises is therefore sampled on the third edge and acknowledged in the cycle
after, like any other.

The TAP follows TMS from the first rising edge of ``tck`` after ``trst_n``
rises, as IEEE 1149.1 requires. ``trst_n`` releases the TAP's
state machine without a synchronizer, so it must rise at least 2 ns before
that edge, and may rise at any time after the edge before it. A release in
the last 2 ns before an edge leaves the TAP in an undefined state.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 4'b0101. Test-Logic-Reset selects ``IDCODE``. ``tdo`` changes on
the falling edge of ``tck`` and is driven only in Shift-IR and Shift-DR; it
is 0 elsewhere.

=========== ========= ============ ============================================
Code        Name      DR length    Function
=========== ========= ============ ============================================
4'b0001     IDCODE    32           32'h14E5_4001
4'b1000     MBIST     1            captures 0, Update-DR with 1 requests a
                                   BIST start
4'b1001     MBSTAT    36           status, loaded in Capture-DR
4'b1111     BYPASS    1            bypass
others                1            bypass
=========== ========= ============ ============================================

``MBSTAT`` holds [0] ``done``, [1] ``fail``, [2] ``busy``, [3] ``refused``
and [35:4] one sticky fail flag for each macro. Macro k of lane l is bit
4 + 6l + k, with k = 0 to 5 for S0A, S1A, S0B, S1B, T0 and T1. Reorder
buffer bank b is bit 28 + b. A new BIST start clears ``done``, ``fail``,
``refused`` and the flags. ``done`` stays set until the next start or
``rst_n``.

The BIST runs March C- on every macro at once, on solid data backgrounds,
and takes about 2,570 core cycles (256 rows of ten operations and an
eight-cycle drain). A BIST that completes leaves 0, its last background, in
every word of the twiddle tables. A BIST leaves the round-10 register as
it was, and the host writes it again with the tables. A start request rises
on the falling edge of ``tck`` in Update-DR, and the core takes it on the
third rising edge of ``clk`` after that edge.
