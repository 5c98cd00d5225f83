Lane sign-off from a clean checkout
===================================

The lane's whole sign-off in the clean-checkout ``make signoff`` of run
engine-signoff-7, on a lane that the run rebuilt byte for byte equal to
run lane-route-5. It gave ``SIGNOFF PASS ntt_lane: 28 passed`` with the
figures of run lane-signoff-5: +64.2 ps setup at SS, +9.5 ps hold at FF,
0.31% VDD and 0.23% VSS static drop at peak (*estimate*), 32.9 mW, 100% of
lines and branches covered, and 29 of 30 mutants caught (17 of 20 in
control).
