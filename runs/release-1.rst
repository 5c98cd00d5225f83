Release runs of both levels
===========================

``signoff run signoff/NAME.toml -j 10 --release`` for the lane and then
the engine, on the build of the clean-checkout ``make signoff`` of run
engine-signoff-7 (commit 86ffc39), with ``signoff/pending`` empty. The
release bars add the record check, which compares each figure with
``runs/signoff.csv`` as that run recorded it::

  PASS  record       19 of 19 items passed
  SIGNOFF PASS ntt_lane: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  SIGNOFF PASS ntt_engine: 31 passed; not applicable: frozen, antenna,
  faults

Every figure equals that of runs lane-signoff-6 and engine-signoff-7:
+64.2 and +52.4 ps of setup at SS, +9.5 and +8.6 ps of hold at FF, 0.31%
and 1.02% VDD drop at peak. The engine's DRC deck ran on the same 274 of
1,369 windows. The runs took 25 and 44 minutes.
