run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,reproduced_by
lane-place-1,ntt_lane,3_2_place,73.3,0.0,-7.2,0.100,,12588,26127,uncommitted,not rerun
lane-place-2,ntt_lane,3_2_place,87.1,0.0,-5.8,0.100,,12471,24894,uncommitted,not rerun
engine-place-1,ntt_engine,3_2_place,124.0,0.0,40.1,0.098,,110917,18376,uncommitted,not rerun
engine-place-2,ntt_engine,3_2_place,94.4,0.0,40.4,0.100,,110898,18026,uncommitted,not rerun
lane-place-3,ntt_lane,3_2_place,80.7,0.0,-5.7,0.099,,12484,24916,uncommitted,not rerun
engine-place-3,ntt_engine,3_2_place,111.9,0.0,40.9,0.100,,110753,17878,uncommitted,not rerun
lane-route-1,ntt_lane,6_final,82.6,0.0,5.4,0,0,12627,26239,uncommitted,not rerun
lane-route-2,ntt_lane,6_final,82.6,0.0,12.5,0,0,12648,26541,uncommitted,not rerun
lane-route-3,ntt_lane,6_final,81.3,0.0,12.6,0,0,12629,26364,0763998,
lane-orientation,ntt_lane,4_1_cts,57.7,0.0,-5.6,,,,,uncommitted,not rerun
engine-route-1,ntt_engine,5_1_grt,-181.5,-72981.3,4.3,12519,,111926,,uncommitted,not rerun
engine-route-2,ntt_engine,5_1_grt,-49.6,-307.7,9.2,149,,112154,32444,uncommitted,not rerun
engine-route-3,ntt_engine,6_final,10.3,0.0,12.8,172,0,112483,36534,uncommitted,not rerun
engine-route-4,ntt_engine,6_final,12.8,0.0,12.6,171,0,112299,34560,09321e5,
engine-signoff-1,ntt_engine,signoff,7.4,0.0,12.4,,,112299,34560,09321e5,
lane-route-4,ntt_lane,6_final,62.8,0.0,10.0,0,0,12643,26431,ca3aa6a,
lane-signoff-3,ntt_lane,signoff,79.5,0.0,9.6,,0,12643,26431,cfe8a6e,
engine-signoff-2,ntt_engine,signoff,,,,,,,,6b088ca,
engine-signoff-3,ntt_engine,signoff,-73.1,-1472.0,,,,,,6e31c37,
lane-signoff-4,ntt_lane,signoff,79.5,0.0,9.6,,0,12643,26431,823aa35,
engine-signoff-4,ntt_engine,signoff,11.4,0.0,12.3,,0,112009,31458,823aa35,
own-checks-1,both,own checks,62.8,,10.0,,,,136362,e93ef6e,
engine-route-5,ntt_engine,6_final,11.6,0.0,12.8,0,0,111948,30638,e93ef6e,
engine-signoff-5,ntt_engine,signoff,15.5,0.0,12.6,,0,111948,30638,e93ef6e,
lane-route-5,ntt_lane,6_final,48.4,0.0,9.9,90,0,12649,26315,fc0b339,
lane-signoff-5,ntt_lane,signoff,64.2,0.0,9.5,,0,12649,26315,fc0b339,
engine-signoff-6,ntt_engine,signoff,,,,,,,,13335bf,
engine-route-6,ntt_engine,6_final,43.8,0.0,8.1,191,0,111250,22462,86ffc39,
own-checks-2,both,own checks,48.4,,7.2,,,,,86ffc39,
lane-signoff-6,ntt_lane,signoff,64.2,0.0,9.5,,0,12649,26321,86ffc39,
engine-signoff-7,ntt_engine,signoff,52.4,0.0,8.6,,0,111250,22462,86ffc39,
release-1,both,signoff --release,52.4,0.0,8.6,,0,111250,22462,86ffc39,
lane-route-6,ntt_lane,6_final,62.5,0.0,8.4,0,0,12622,26213,uncommitted,engine-signoff-8 at 05e0311; release-2 at 3efd860 (byte for byte)
engine-congestion-1,ntt_engine,5_1_grt,58.4,0.0,10.1,0,,,,uncommitted,engine-signoff-8 at 05e0311 (its global route)
engine-route-7,ntt_engine,6_final,70.0,0.0,8.9,0,0,110959,19083,uncommitted,engine-signoff-8 at 05e0311
engine-signoff-8,ntt_engine,signoff,69.0,0.0,8.1,,0,110959,19083,05e0311,
lane-signoff-7,ntt_lane,signoff,69.6,0.0,5.3,,0,12622,26213,05e0311,
engine-route-8,ntt_engine,6_final,70.1,0.0,8.9,0,0,110960,19094,3efd860,
release-2,both,signoff --release,66.6,0.0,8.3,0,0,110960,19094,3efd860,
eco-stall-count-1,ntt_engine_stall_count,6_final,72.1,0.0,9.4,0,0,110995,19346,8009ed8,
release-3,all three,signoff --record,67.9,0.0,9.4,0,0,110995,19346,8009ed8,
release-3-eco,ntt_engine_stall_count,signoff --release,67.9,0.0,9.4,,0,110995,19346,8009ed8,
release-4-lane,ntt_lane,signoff --release,69.6,0.0,5.3,,0,12622,26213,503e88c,
release-4,all three,signoff --release,67.9,0.0,9.4,0,0,110995,19346,abc527c,
engine-repro-1,ntt_engine,5_1_grt,58.4,0.0,10.1,0,,110960,19093,abc527c,
engine-area-1-C,ntt_engine,6_final,49.3,0.0,7.1,0,0,,18413,uncommitted,not rerun
engine-area-1-K,ntt_engine,6_final,56.3,0.0,7.3,0,0,,17365,uncommitted,not rerun
engine-area-1-L,ntt_engine,5_1_grt,34.7,0.0,7.2,19,,,,uncommitted,not rerun
engine-area-1-Q-lane,ntt_lane,6_final,66.0,0.0,9.1,0,0,12567,24835,uncommitted,release-5 (byte for byte)
engine-area-1-Q,ntt_engine,6_final,49.8,0.0,7.1,0,0,110900,17679,uncommitted,release-5 (byte for byte)
release-5-stopped,both,own checks (clock-slew failed),,,,0,,,,0de31a9,
release-5-lane,ntt_lane,signoff --record,79.6,0.0,8.7,0,0,12567,24835,f8d8b59,
release-5,ntt_engine,signoff --record,52.2,0.0,6.6,0,0,110900,17679,f8d8b59,
release-5-bars,both,signoff --release,52.2,0.0,6.6,0,0,110900,17679,f8d8b59,
engine-area-2-R1,ntt_engine,5_1_grt,35.6,0.0,7.2,1,,,16837,uncommitted,not rerun
engine-area-2-R2,ntt_engine,5_1_grt,35.6,0.0,7.2,1,,,16915,uncommitted,not rerun
engine-area-2-R3,ntt_engine,5_1_grt,37.9,0.0,7.5,0,,,17072,uncommitted,not rerun
engine-area-2-R4,ntt_engine,5_1_grt,44.8,0.0,7.5,0,,,17593,uncommitted,not rerun
engine-area-2-R5,ntt_engine,5_1_grt,27.4,0.0,7.2,1,,,16744,uncommitted,not rerun
engine-area-2-R5b,ntt_engine,6_final,44.7,0.0,7.2,0,0,,17001,uncommitted,not rerun
engine-area-2-R7,ntt_engine,5_1_grt,42.6,0.0,7.3,0,,,16969,uncommitted,not rerun
engine-area-2-R8,ntt_engine,5_1_grt,42.6,0.0,7.3,0,,,17004,uncommitted,not rerun
engine-area-2-R9,ntt_engine,5_1_grt,20.0,0.0,7.3,0,,,16980,uncommitted,not rerun
release-5b-lane,ntt_lane,signoff,79.6,0.0,8.7,0,0,12567,24835,f8d8b59,release-5 (byte for byte)
release-5b,ntt_engine,signoff (record failed on figures from before 2.0),52.2,0.0,6.6,0,0,110900,17679,f8d8b59,release-5 (byte for byte)
checks-bad-1,both,make checks-bad (26 targets refused their inputs),,,,,,,,e6238bb,
ci-1a40b83,both,.ci/run on a clean checkout (13 of 13 steps passed in 12.9 min),,,,,,,,1a40b83,
sdf-typical-1,both,scan shift and BIST with routed delays at TT (max and min),,,,,,,,bfb7cc0,release-5b's build
ci-3b25f6a,both,.ci/run on a clean checkout (13 of 13 steps passed in 12.5 min),,,,,,,,3b25f6a,
engine-area-3,both,repair cells of the final netlists by path (make repair-cones; no layout run),,,,,,,,dd3268a,
sdf-random-1,both,scan shift and BIST with routed delays from random start states 1 and 2 at SS and FF,,,,,,,,120d567,release-5b's build
engine-area-3-x1,ntt_engine,5_1_grt (xi_data registers beside the lane pins),61.0,0.0,7.1,14,,,17433,uncommitted,not rerun
engine-area-3-x2,ntt_engine,5_1_grt (registers sized by repair),48.2,0.0,7.1,0,,,17570,uncommitted,not rerun
engine-area-3-x3,ntt_lane,5_1_grt (registers sized by repair),55.7,0.0,9.0,0,,,24625,uncommitted,not rerun
regs-crossing-2,ntt_engine,proof of the held twiddle word at the specified clocks (make regs-crossing-proof and -bad),,,,,,,,ecaf732,
engine-area-3-x4-lane,ntt_lane,6_final (registers sized by repair),76.2,0.0,9.3,0,,,24629,uncommitted,not rerun
engine-area-3-x4,ntt_engine,5_1_grt (registers sized by repair at both levels),43.0,0.0,7.4,0,,,17544,uncommitted,not rerun
reset-twiddle-1,both,rst_n in mid-column with routed delays at SS and FF (make reset-twiddle-sdf fails on timing checks at the reset edge; twiddles kept),,,,,,,,260d0aa,release-5b's build
ci-a27e643,both,.ci/run on a clean checkout (13 of 13 steps passed in 11.4 min),,,,,,,,a27e643,
checks-bad-2,both,make checks-bad (29 targets refused their inputs),,,,,,,,24f7a53,
engine-synth-1,ntt_engine,synthesis of the top with the area goal and at high effort (14416 and 14274 cells against 14269),,,,,,13128,14416,926cfd7,
column-sdf-1,both,whole columns of both fixed cases with routed delays at SS and FF (make column-sdf passed; make column-sdf-bad refused both inputs),,,,,,,,1e1a5d2,release-5b's build
release-5c,both,make signoff THREADS=8 from an empty clone (both SIGNOFF PASS with lock and record; own checks all but instance-goals; --release passed at both levels),,,,,,,,926cfd7,release-5b's build byte for byte
release-5d,both,make signoff THREADS=8 from an empty clone with column-sdf (both SIGNOFF PASS with lock and record; own checks all but instance-goals),,,,,,,,ed94ba4,release-5b's build byte for byte
ci-ed94ba4,both,.ci/run on a clean checkout (13 of 13 steps passed in 12.2 min),,,,,,,,ed94ba4,
column-sdf-2,both,make column-sdf at seed 2 (SS and FF) and at TT with either SDF edge (all passed),,,,,,,,6ab80a9,release-5b's build
tap-reset-1,ntt_engine,make tap-reset on the RTL (fe72cef: 20 of 40 release phases; c58df37: 40 of 40; tap-reset-bad refused),,,,,,,,c58df37,
engine-tap-1-route1,ntt_engine,5_1_grt (3% reserve on M2 and M4; 13 edges one track over),,,,13,,,,c58df37,not rerun
engine-tap-1-route2,ntt_engine,6_final (no reserve on M2 and M4; lanes 2.4 ps ahead at FF),34.8,0.0,7.2,0,0,110955,18302,6221779,not rerun
engine-tap-1-route3,ntt_engine,6_final (tree keeps the lanes behind the top's mean),53.6,0.0,7.2,0,0,110887,17283,6249d72,release-6 (byte for byte)
release-6-lane,ntt_lane,signoff --record,79.6,0.0,8.7,0,0,12567,24835,015e265,release-5 (byte for byte)
release-6,ntt_engine,signoff --record (sign-off configuration of a9e68ee),72.1,0.0,7.4,0,0,110887,17283,015e265,
ci-b592104,both,.ci/run on a clean checkout (14 of 14 steps passed in 9.0 min),,,,,,,,b592104,
release-6b-lane,ntt_lane,make signoff THREADS=8 from an empty clone (SIGNOFF PASS with lock and record),79.6,0.0,8.7,0,0,12567,24835,b592104,release-6 (byte for byte)
release-6b,ntt_engine,make signoff THREADS=8 from an empty clone (SIGNOFF PASS with lock and record; own checks all but instance-goals),72.1,0.0,7.4,0,0,110887,17283,b592104,release-6 (byte for byte)
release-6b-bars,both,signoff --release (both SIGNOFF PASS; record 19 of 19 and 20 of 20),72.1,0.0,7.4,0,0,110887,17283,b592104,
checks-bad-3,both,make checks-bad on release-6b's build (all 31 targets refused their broken inputs),,,,,,,,b592104,
engine-area-4-A,ntt_engine,5_1_grt (placement's slew repair at 15%),39.2,0.0,7.5,0,,,17601,uncommitted,not rerun
engine-area-4-B,ntt_engine,5_1_grt (placement's setup repair without buffering),39.5,0.0,7.4,0,,,17783,uncommitted,not rerun
engine-area-4-C,ntt_engine,5_1_grt (scan flops sized by repair at the top),-13.1,-18.9,8.2,0,,,21753,uncommitted,not rerun
engine-area-4-D,ntt_engine,5_1_grt (A with global route's setup repair without buffering),52.2,0.0,7.5,0,,,17239,uncommitted,not rerun
engine-area-4-E,ntt_engine,5_1_grt (D with C and no last gasp),28.0,0.0,7.4,0,,,17497,uncommitted,not rerun
engine-area-4-F,ntt_engine,5_1_grt (D with B),67.0,0.0,7.4,0,,,17114,uncommitted,not rerun
engine-area-4-G,ntt_engine,5_1_grt (F with the tree's setup repair in few-cell steps),63.8,0.0,7.3,0,,,17453,uncommitted,not rerun
engine-area-4-H,ntt_engine,6_final (G with global route's setup repair in few-cell steps),37.7,0.0,7.1,0,0,110831,16884,uncommitted,not rerun
engine-area-4-I,ntt_engine,5_1_grt (H with placement's setup repair in few-cell steps),-181.3,-106832.7,3.1,0,,,17160,uncommitted,not rerun
engine-area-4-K,ntt_engine,6_final (H with global route's slew repair at 15% and 25% on the scan trees; 8 threads),32.7,0.0,7.1,0,0,110824,16778,f89b8b6,release-7 (byte for byte)
release-7-lane,ntt_lane,make signoff THREADS=8 --record from an empty clone (SIGNOFF PASS; record not kept),79.6,0.0,8.7,0,0,12567,24835,f89b8b6,release-6 (byte for byte)
release-7,ntt_engine,make signoff THREADS=8 --record from an empty clone (SIGNOFF PASS; own checks failed: handoff flat-timing; record not kept),45.0,0.0,5.7,0,0,110824,16778,f89b8b6,
release-8-lane,ntt_lane,signoff --record,79.6,0.0,8.7,0,0,12567,24835,5db71ef,release-6 (byte for byte)
release-8,ntt_engine,signoff --record (make signoff: every own check passed),41.9,0.0,5.8,0,0,110824,16779,5db71ef,
ci-dd98d78,both,.ci/run on a clean checkout (14 of 14 steps passed in 18.4 min beside a sign-off build),,,,,,,,dd98d78,
release-8b-lane,ntt_lane,make signoff THREADS=8 from an empty clone (SIGNOFF PASS with lock and record),79.6,0.0,8.7,0,0,12567,24835,dd98d78,release-8 (byte for byte)
release-8b,ntt_engine,make signoff THREADS=8 from an empty clone (SIGNOFF PASS with lock and record; every own check passed),41.9,0.0,5.8,0,0,110824,16779,dd98d78,release-8 (byte for byte)
release-8b-bars,both,signoff --release (both SIGNOFF PASS; record 19 of 19 and 20 of 20),41.9,0.0,5.8,0,0,110824,16779,dd98d78,
checks-bad-4,both,make checks-bad on release-8b's build (every target refused its broken input),,,,,,,,dd98d78,
