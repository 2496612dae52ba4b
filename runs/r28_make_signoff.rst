r28: make signoff of release 1.4 from a clean checkout
======================================================

``make signoff`` ran in a fresh clone of commit c307eb4 with an empty build
folder. It rebuilt both levels of both dies, checked the rebuilt 1.06 GHz top
against ``tapeout/oce_top.digest``, made ECO 2 on it, synthesized the patched
RTL for equivalence, ran the five whole sign-off runs one after another, and
then each die's own checks, revision 2's among them, the unit benches and
the five digests with their moved-cell copies. It exited 0 after 1 h 28 min
34 s (``/usr/bin/time -v``), against 1 h 21 min for the four levels of run
r26. Excerpt ``runs/r28_make_signoff.txt``.

=======================================  =========================================
item                                     result
=======================================  =========================================
sign-off                                 SIGNOFF PASS at oce_part (28 checks),
                                         oce_top (29), oce_top_eco2 (30),
                                         oce_part_1200 (28), oce_top_1200 (29)
ECO 2's layout                           DEF and GDS byte for byte those of the
                                         main checkout's r27
digests                                  all five match, each fails on a copy
                                         with one cell moved; the all-layer
                                         digest fails on the released top's metal
own checks of the three layouts          flat timing, clock latency (the new
                                         flop among the top's registers),
                                         endpoint comparison, floorplan and scan
                                         checks with their spoiled copies, 32
                                         chains shifting, four-state and MBIST
                                         simulations (IDCODE 1ce01f0f, 2ce01f0f,
                                         8ce01f0f), the bench in four states: all
                                         pass
ECO 2's own                              [frozen] exceptions equal the stage's 25
                                         changed nets; each spare's delay beside
                                         its model as in r27
=======================================  =========================================

The lock check is not applicable in a clone outside the project's folder, as
in r23 and r26, because the lock's copy is not beside it; the main checkout's
runs of r27 include it and pass.
