r35: the counters run of the top bench, in CI on a clean clone
==============================================================

``.ci/run`` ran on a clean clone of commit 20504e3 with an empty HOME,
alone on the machine (a new machine; the same 36 earlier steps had taken
13 min 59 s on the one before). It passed 38 of 38 steps in 19 min 20 s.
Excerpt ``runs/r35_counts.txt``. No flow input changed, so no layout was
built past the partitions' global placement and the early runs that CI makes.

What the run decided: the top bench, as locked, reads the counters
DROPPED_t and SKIPPED_t only after the fetch of their own tributary in each
epoch, and its dense traffic gives 64 skipped beats, an even count, in every
epoch, so a fetch that also cleared bit 0 of the next tributary's count went
unseen. The counters run (``tests/bench/make_count_vectors.py``, vectors
from the reference model for the same bench) sends a beat on about half the
edges and reads SKIPPED_1 to _3, DROPPED_2 and DROPPED_3 between the fetch of
the tributary before and their own (the status updates came at c = 166, 293,
933 and 1,573 of each epoch in simulation), then all eight counters.

=============================================  =========================================
check                                          result
=============================================  =========================================
``make bench-counts``, RTL, 1.06 GHz die       BENCH PASS, 330,185 checks, 0 errors
``make bench-counts``, RTL, grade at 833 ps    BENCH PASS, 330,185 checks, 0 errors
early reads that meet an odd count before      3, 8 and 12 of SKIPPED_1 to _3; 1 each of
                                               DROPPED_2 and DROPPED_3
``make bench-counts-fail-demo`` (fit control   BENCH FAIL, 23 errors, all at those 23
writing ``skipped[16*t +: 17]``)               SKIPPED reads, as it must
sign-off function checks, ``oce_top``          design, bench, coverage and mutants pass;
                                               the same two survivors as r30
=============================================  =========================================

A copy with the same edit on the dropped counts fails the run at two reads,
probed in the main checkout, not a make target. ``make signoff`` was not run
whole at this commit.
