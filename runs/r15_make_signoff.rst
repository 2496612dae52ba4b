Run r15: make signoff from a clean checkout, releases 1.0.1 and 1.1
===================================================================

A fresh clone of commit c7f3f48 with an empty build folder ran ``make
signoff``. It built the partition, the top and the ECO'd top, and its
DEF and GDS came out byte for byte those of runs r13 and r14 (the partition's
those of r04 and r10). The partition's and the ECO'd top's whole sign-offs
passed. The top's, which ran beside the ECO's while other jobs used the
machine, was killed by the kernel for want of memory (the sign-off process
held 6.9 GB when it was killed, and one whole top run alone leaves about
15 GB of the 47 GB free). ``make signoff`` now runs the three sign-offs one
after the other (commit b1a3ddd), and ``make signoff`` ran again in the same
checkout at that commit. No layout stage ran again, since no stage's inputs
had changed. The lock check has nothing to judge in a checkout that does not
stand beside the specification's locked limits (N/A); the main checkout's runs
r13 and r14 passed it. The excerpt is r15_make_signoff.txt.

Results
-------

::

    SIGNOFF PASS oce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS oce_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    decision in to statistics written: 784 lane updates, shortest 5, longest 5 cycles, limit 8
    flat timing: pass
    clock latency at the partitions: pass (bound 15 ps)
    chains failing: 0 of 32
    FAIL 7 plain flops off the tck tree, such as ['u_mbist.mode_seen$_DFF_P_', ...]   (the unstitched copy)

The release bars (``signoff run --release``) passed at the partition on the
main build (the same files), and at the top and the ECO'd top in this
checkout:

::

    SIGNOFF PASS oce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release, main build)
    SIGNOFF PASS oce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS oce_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The project's own checks passed on both tops' final layouts, as listed in
the README: decision latency 5 cycles, SLVT and hold-buffer shares, flat
timing and the clock latency check, the floorplan and scan check of both
levels and of the ECO'd DEF with its chains listed again, the unstitched
ECO failing that check, scan shift through all 32 chains, the four-state
reset check and MBIST through the TAP with the 22 planted faults on both
tops' final netlists, and the MBIST start unit bench on the patched and the
frozen RTL.

Views
-----

``make views VIEWS_RUN=r15`` wrote release 1.1's views in about a minute (the ECO'd top and the
released partition) and ``make views VIEWS_TOP_LAYOUT=oce_top`` release
1.0.1's, each with its manifest, read back without a fault:

::

    28 views (oce_part from oce_part, oce_top from oce_top_eco1) at b1a3ddd, run r15, listed in build/views/MANIFEST.csv
    28 views (oce_part from oce_part, oce_top from oce_top) at b1a3ddd, run r15, listed in build/views_1_0_1/MANIFEST.csv
    abstract oce_top: 697 signal pins, supplies {VDD POWER} {VSS GROUND}, obstructions on ... M1 M2 M3 M4 M5 M6 M7 M8 M9 ...
    gds_outline.py: every shape of the 52 layers of oce_top lies inside its outline
    timing view oce_top_tt.lib: 58 pins and buses
    view check: no faults   (26 read-backs in each set: abstracts, timing views, plain SDCs timed against the project's)

The views' checks were seen to fail on the release 1.0 views
(``make top-view-check-fail-demo`` and ``make part-view-check-fail-demo`` on
a copy of them): every mode's SDC on its ``source`` command and in the timing
comparison, the top's LEF 0.042 um past the north edge, and its GDS on 18
layers (M5 pins 0.042 um north, M9 straps 0.009 um south, the lowest row's
rails and via stacks up to 0.023 um south). The partition's release 1.0
views passed the outline checks.
