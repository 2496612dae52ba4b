r31: make signoff of release 1.6 from a clean checkout
=======================================================

``make signoff`` ran in a fresh clone of commit 04d7afd with an empty build
folder. It rebuilt both levels of both dies, ran the four whole sign-off runs
one after another, then each die's own checks, the unit benches and the fault
benches with their failing copies, the four digests with their moved-cell
copies, and last ``make test-program``: both test programs from the final
netlists, their digests, and their proof. It ran 2 h 16 min
(``/usr/bin/time -v``), with CI's run on another clone beside it for the
first 22 minutes, and exited 2 at its last step. Excerpt ``runs/r31_make_signoff.txt``.

=======================================  =========================================
item                                     result
=======================================  =========================================
sign-off                                 SIGNOFF PASS at oce_part and
                                         oce_part_1200 (28 checks each); SIGNOFF
                                         OPEN at oce_top and oce_top_1200, 28
                                         checks passing and the slack check open
                                         on the ``tdo`` rows of the pending list
layouts                                  all four digests match those written
                                         from run r30, and each fails on a copy
                                         with one cell moved
own checks of both dies                  flat timing (``tdo`` on its own line, a
                                         listed miss), clock latency at the
                                         partitions, endpoint comparison,
                                         floorplan and scan checks with their
                                         spoiled copies, 32 chains shifting,
                                         four-state and MBIST simulations
                                         through the TAP, the bench in four
                                         states, the grade's link layers: all
                                         pass
unit and fault benches                   the MBIST start, March, abort flag and
                                         TAP unit benches, the fetch and MBIST
                                         abort benches, and the failing copies
                                         of the three mends: all as they must
test programs                            both programs rebuilt byte for byte
                                         (digests match); every pattern of the
                                         four sets through its STIL with 0
                                         mismatches (46.0, 71.7, 49.9 and 71.5
                                         million strobes); the bad copies fail;
                                         216 of 216 detected and 60 of 60 chain
                                         defects fail in all four sets; 200 of
                                         200 sampled faults a set proven
                                         undetectable
generator's own tests                    failed: the model test still read ECO
                                         2's top, which the build no longer
                                         makes, and the old partition's fault
                                         count (14 of 17 checks)
=======================================  =========================================

The lock check is not applicable in a clone outside the project's folder, as
in earlier clean runs; the main checkout's runs of r30 include it and pass.

The last step, ``make atpg-tests``, failed because ``tests/atpg/test_model.py``
named ``build/flow/oce_top_eco2/final.v`` and the partition's fault count of
release 1.5. Commit 3ff768e points it at revision 3's die (451,843 pins,
22,418 scan flops) and the partition's 175,678 faults. In the same clone,
updated to 3ff768e, ``make atpg-tests`` then passed: 17 of 17 model checks,
the core's test and the four spoils failing as they must, in 4 min 30 s. A
whole ``make signoff`` at 3ff768e was not run in this session; no flow,
constraint, RTL or sign-off input changed between 04d7afd and 3ff768e.
