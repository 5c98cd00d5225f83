All -bad targets in one make checks-bad run, second
====================================================

``make checks-bad`` at commit 24f7a53, in the working checkout, on run
release-5b's build of release 2.0, with nothing else running. Its 29
targets, three more than in run checks-bad-1 (``regs-crossing-proof-bad``,
``repair-cones-bad`` and ``sdfsim-start-bad``), ran one after the other
in about 41 minutes, and no target printed a failure: each refused its
broken input. No stage of either layout was built again. Each target's
last line::

  xcheck-bad: the unknown in_ready was reported, as it must be
  latency-bad: the nine-cycle butterfly was refused, as it must be
  vt-share-bad: refused, as it must be
  scan-shift-bad: the broken chain was refused, as it must be
  bist-netlist-bad: the faulty macros were flagged, as they must be
  flat-timing-bad: a 40 ps hold floor was refused, as it must be
  power-bad: a 10 mW bound at full load was refused, as it must be
  ir-bad: one source a net was refused, as it must be
  port-registers-bad: the moved register was refused, as it must be
  clock-slew-bad: a 20 ps target at SS was refused, as it must be
  outline-bad: both clk pins past the north edge were refused, as they must be
  scan-shift-sdf-bad: the hold break on chain 0 was refused, as it must be
  bist-sdf-bad: the late lane clock was refused, as it must be
  mutant-proofs-bad: the lane's BIST check held clear was found different, as it must be
  stall-saturation-bad: the wrapping count fails no_wrap, as it must
  pin-order-bad: the swapped pins and the moved clk shape were refused, as they must be
  instance-classes-bad: the def copy was refused, as it must be
  instance-goals-bad: a goal of 100 instances was refused, as it must be
  spares-bad: the moved and the resized spare were refused, as they must be
  regs-crossing-bad: the held word taken at every rp_clk edge was refused, as it must be
  regs-crossing-proof-bad: the held word at a 5 ns clk fails same_twiddle_word, as it must
  macros-bad: the fault in macro 21 was refused, as it must be
  route-overflow-bad: the route with overflow was refused, as it must be
  handoff-bad: that disagrees with the model were refused, as they must be
  stall-count-bad: the early count was refused on a STALLS read, as it must be
  scan-stalls-bad: STALLS left by the shift without rst_n was refused, as it must be
  unclocked-bad: the unclocked flop was refused, as it must be
  repair-cones-bad: the unknown cell was refused, as it must be
  sdfsim-start-bad: the checks after the first edge were refused, as they must be

``handoff-bad``'s last line is the end of a longer sentence. Not part of
this run: ``reset-twiddle-sdf-bad``, which is not an own check of ``make
signoff`` (run reset-twiddle-1 shows it refused at both corners).
