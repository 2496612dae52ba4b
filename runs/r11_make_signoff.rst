Run r11: make signoff from a clean checkout
=============================================

A fresh clone of commit 64e1250, with ``build/`` empty and no copy of the
lock beside it, ran ``make signoff`` to exit 0 in 40 minutes on eight
threads. It rebuilt both levels from the RTL to GDS; the top's final DEF and
GDS and the partition's GDS are byte for byte those of run r10.

::

    SIGNOFF PASS oce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN oce_top (not signed off): 27 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone with no lock beside it. The
top's power and ir stay open on the locked limits' stale fakeram7_128x64 entry
(``signoff/pending``); ``record`` passes against the figures that r10 wrote.
The project's own checks all pass (excerpt r11_make_signoff.txt):

=================================  ===============================================
check                              result
=================================  ===============================================
decision in to statistics written  5 cycles, limit 8
SLVT share                         8.0% partition, 8.4% top
hold buffers                       1.06% partition, 3.14% top
power and drop, build copy         214.89 mW; 1.34% VSS, 1.33% VDD
flat timing, five modes, SS, FF    setup +28.0 ps, hold +5.9 ps
clock latency at the partitions    +3.5 ps slow, +8.3 ps fast at worst (bound 15)
floorplan and scan checks          575 and 1,800 items, none failed
scan shift on the final netlists   32 chains of 699 to 701, none failing
four-state reset and MBIST         all runs passed, 22 planted faults reported
=================================  ===============================================

Not run here: the release bars and the hand-off views, which follow as run
r12.
