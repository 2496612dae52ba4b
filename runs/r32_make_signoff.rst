r32: make signoff of release 1.6 from a clean checkout, and its views
=====================================================================

``make signoff`` ran in a fresh clone of commit 3c21945 with an empty build
folder. Beside it ran short simulations, timing sessions and a ``make views``
in the main checkout. It rebuilt both levels of both dies to GDS,
ran the four whole sign-off runs, each die's own checks, the unit and fault
benches with their failing copies, the four layout digests with their
moved-cell copies, and ``make test-program``. It exited 0 after 2 h 3 min 31 s
(``/usr/bin/time -v``, 10.4 GB peak). In the same clone, updated to commit
3cdf04b, ``make views VIEWS_RUN=r32`` then wrote the hand-off views of both
dies, with the top's timing views from the sign-off parasitics (run r33).
Excerpt ``runs/r32_make_signoff.txt``.

=======================================  =========================================
item                                     result
=======================================  =========================================
sign-off                                 SIGNOFF PASS at oce_part and
                                         oce_part_1200 (28 checks each); SIGNOFF
                                         OPEN at oce_top and oce_top_1200, 28
                                         checks passing and the slack check open
                                         on the ``tdo`` rows of the pending list
                                         (90 of 105 items pass at each top)
figures                                  the same as run r30's: hold +7.8, +3.4,
                                         +7.7 and +2.5 ps; drop 0.321%, 1.337%,
                                         0.363% and 1.518%; power 50.0, 216.1,
                                         56.8 and 245.1 mW
layouts                                  all four digests match those written
                                         from run r30, and each fails on a copy
                                         with one cell moved
own checks of both dies                  flat timing (``tdo`` -219.6 and -216.4 ps
                                         on its own line, a listed miss), clock
                                         latency, endpoint comparison, floorplan
                                         and scan checks with their spoiled
                                         copies, 32 chains shifting, four-state
                                         and MBIST simulations through the TAP,
                                         the bench in four states, the grade's
                                         link layers: all pass
unit and fault benches                   all pass, and each failing copy fails
test programs                            both rebuilt to their digests; every
                                         pattern of the four sets through its
                                         STIL with 0 mismatches; the bad copies
                                         fail; every detected and chain defect
                                         fails; 200 of 200 sampled faults a set
                                         proven undetectable
generator's own tests                    17 of 17 model checks; the core's test
                                         and the four spoils fail as they must
views (at 3cdf04b)                       31 files a die, manifest clean at the
                                         commit; 52 view checks without a fault;
                                         no layout stage rerun
=======================================  =========================================

This is the first whole ``make signoff`` of release 1.6 that ends with exit
0. The lock check is not applicable in a clone outside the project's folder;
the main checkout's sign-off runs of r30 include it and pass.

What this run did not cover: the commits after 3c21945 change the fetch and
MBIST abort benches (run in the main checkout and in CI, not in this
``make signoff``), the top's timing views and documents. None of them
changes a layout, a netlist or a test program. The design stays not signed
off, because both tops are open on ``tdo``.
