Landing checks side by side
===========================

What was run
------------

``make ci`` in a build folder of its own, first each step alone at 4
threads and then the whole set side by side, while layout runs of other
work loaded the machine (load 11 to 28 on 15 cores). Before this run the
ten steps ran one after another at 4 threads and took 26.6 minutes on a
clean checkout, most of it the engine's coverage and mutants.

Each step alone
---------------

===================================== ========== ============
Step                                  Time       Peak memory
===================================== ========== ============
lane through global placement         26 s       0.45 GB
engine through global placement       70 s       0.71 GB
equivalence of the placed lane        20 s       0.77 GB
early sign-off, lane                  208 s      1.94 GB
early sign-off, engine                137 s      1.62 GB
lane bench                            150 s      2.26 GB
floorplan, port registers, xcheck     5, 3, 1 s  under 0.1 GB
===================================== ========== ============

The engine's coverage and mutants took 981 s at 4 threads, 611 s at 8 and
520 s at 12, with the same 46 mutants caught at every count. Only the
mutant runs speed up with threads. The Yosys read, the bench build and the
proofs do not, so 12 threads would save a sixth and hold up the layout
chain, and the step takes 8.

Fix
---

``ci.mk`` gives each step a thread count and the steps whose results it
reads, and runs them with make's job control from a pool of 12 threads,
longest chains first. A step whose producer failed is reported as not run,
every other step still runs, and each step's log is printed whole when it
ends. ``make ci-bad`` runs CI without the lane's constraints and must see
the lane flow fail, the floorplan check behind it not run and the
four-state check pass.

Results
-------

================================== ============== ==============
Figure                             One by one     Side by side
================================== ============== ==============
whole CI                           26.6 min       16.5 min
engine coverage and mutants        about 16 min   992 s, at 8
                                                  threads
layout chain (lane, engine, early  about 10 min   ended at 955 s
sign-off, equivalence)
CI's own peak memory               not measured   6.1 GB
================================== ============== ==============

The side-by-side run was made on a working tree with uncommitted work in
it, and the step list has since gained the outline check. The time of the
release's clean-checkout run is in run release-2.
