Run r23: make signoff of the 1.06 GHz die after the grade's first step
======================================================================

``make signoff`` in a fresh clone of commit 574e7a0, with an empty build
folder, on eight threads. It took 32.1 minutes. The commit holds the 1.2 GHz
grade's first step (run r21): the TAP's version by define, the testbench's
expected version from its design file, the core period and the south ports'
budget taken from a variable in the constraints, the sign-off configurations
split into shared and per-level files, and the flow's settings chosen by
level. This run shows that none of it moved the 1.06 GHz die or any of its
checks. The clone does not stand beside the locked limits, so the lock check
is N/A there.

Both levels were rebuilt from the RTL to the same DEF and GDS as runs r16,
r20 and r22, byte for byte, and the digests of release 1.2 matched::

    SIGNOFF PASS oce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    layout digest: oce_part matches tapeout/oce_part.digest (109743 cells, 15 base layers)
    layout digest: oce_top matches tapeout/oce_top.digest (483084 cells, 15 base layers)

The ``record`` check passed at both levels against runs/signoff.csv as r19
left it. Every own check passed with the figures of r20: SLVT 7.7% and 7.1%,
hold buffers 1.77% and 1.64%, flat timing +38.9 ps setup and +8.8 ps hold
with the clock latency and endpoint comparisons passing, the 32 chains
shifting, MBIST through the TAP reading IDCODE 1ce01f0f with the 22 planted
faults found, the four-state checks, and the floorplan and scan checks (579
and 1,802 items; the partition's two more than r20 are the area budget and
the floorplan report's outline). New in ``make signoff``: the TAP unit bench
on both dies, and the grade's bench built to expect version 1, which failed
on its 9 IDCODE reads and nothing else. Each bad input failed as it must.
The excerpt is r23_make_signoff.txt.

The release bars were run again in the main checkout at commit 45067be,
which stands beside the locked limits, on the same layouts: ``signoff run
--release`` gave SIGNOFF PASS at ``oce_part`` (29 checks) and ``oce_top``
(30 checks), the lock check included, with the figures of r19 (setup +38.9
and +51.0 ps, hold +8.8 and +5.3 ps, 40,782 and 62,885 timed endpoints).
