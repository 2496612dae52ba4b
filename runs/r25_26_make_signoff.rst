Runs r25 and r26: make signoff of both dies from a clean checkout
=================================================================

``make signoff`` in a fresh clone, with an empty build folder, on eight
threads, builds both levels of both dies from the RTL to GDS, runs the four
sign-off runs one at a time, then each die's own checks on its final layouts
and netlists, the unit benches, the benches' bad inputs and the four digests
with their moved-cell copies. The clone does not stand beside the locked
limits, so the lock check is N/A there.

Run r25: a stale placement in the main checkout
-----------------------------------------------

Run r25 cloned commit 42c1905. It stopped after 60.7 minutes, at the grade
top's sign-off, on the record check alone::

    SIGNOFF PASS oce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS oce_part_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL oce_top_1200 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
            fail cell_area_um2: 4354.2, recorded as 4184.2 (within 83.7)
            fail excepted_endpoints: 3508, recorded as 3510 (within 0.02)
            fail setup_slack_ns: 0.024667, recorded as 0.049063 (within 0.0167)

The 1.06 GHz die's figures were those of r19, and the grade's partition
those of r24, to the last digit. The grade's top came out another layout
than the one that the main checkout had signed off: its synthesized netlist,
floorplan, scan swap and grid were the same, and its first global placement
differed. That placement is timing-driven and reads the partition's timing
views, but its stage key held only the grid's DEF and the settings. When the
grade's partition got its SLVT tree (commit b414da4), the top's floorplan
came out the same, so the main checkout kept the placement made with the
partition view before it, while the clean checkout placed the top with the
final view. The top's placement stages now read the partition's abstract and
slow view (commit c18e6b7). The main checkout then rebuilt the top byte for
byte as r25 had, signed it off with ``--record`` (29 checks, setup +24.7 ps,
hold +5.2 ps) and wrote its digest again (commit d30bc6c). Every other check
of r25's top passed, and the 1.06 GHz die's rebuild after the fix still
matches its digests.

Run r26: both dies signed off from a clean checkout
---------------------------------------------------

Run r26 cloned commit d30bc6c, which holds the fix and the grade top's new
digest and recorded figures. It ended with every step passing after 1 h 20
min 37 s::

    SIGNOFF PASS oce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS oce_part_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    layout digest: oce_part matches tapeout/oce_part.digest (109743 cells, 15 base layers)
    layout digest: oce_top matches tapeout/oce_top.digest (483084 cells, 15 base layers)
    layout digest: oce_part_1200 matches tapeout/oce_part_1200.digest (110816 cells, 15 base layers)
    layout digest: oce_top_1200 matches tapeout/oce_top_1200.digest (478822 cells, 15 base layers)

The record check passed at all four levels against ``runs/signoff.csv``, so
every sign-off figure of both dies is that of the main checkout's runs (r19
for the 1.06 GHz die, r24 for the grade). Each die's own checks passed on its
final layouts with the figures of those runs:

=====================================  ===========================  ===========================
check                                  1.06 GHz die                 1.2 GHz grade
=====================================  ===========================  ===========================
SLVT share, partition and top          7.7%, 7.1%                   14.0%, 14.9%
hold buffers, partition and top        1.77%, 1.64%                 1.02%, 3.61%
flat timing, setup and hold            +38.9, +8.8 ps               +24.6, +5.2 ps
clock latency, endpoint comparison     pass, pass                   pass, pass
floorplan and scan check               579 and 1,802 items          580 and 1,802 items
chains shifting, final netlists        32 of 32                     32 of 32
MBIST through the TAP, final netlist   IDCODE 1ce01f0f, 22 faults   IDCODE 8ce01f0f, 22 faults
                                       found                        found, at 833 ps
four-state reset, final netlists       pass                         pass
bench in four states                   12 of 12                     12 of 12
links' layers                                                       pass
=====================================  ===========================  ===========================

Every bad input failed as it must: the flat run without YQ's parasitics (both
dies), the used-spare copies (four levels), a cell moved by one site (four
digests), the four-state check's spoiled netlist (both dies), the links'
check with M6 left out, the forced deadline miss and the grade's bench
expecting version 1. The decision bound read 5 cycles, and the unit benches
passed. The excerpt is r26_make_signoff.txt.

Beside r26 the release bars ran in the main checkout on the same layouts:
``signoff run --release`` gave SIGNOFF PASS at ``oce_part_1200`` (29 checks,
at commit 42c1905, whose partition layout is the final one) and
``oce_top_1200`` (30 checks, at commit d30bc6c), the lock included.
``make views`` in the r26 clone wrote the views of both dies, 28 each, with
every read-back passing, in 2 min 32 s; each manifest names commit d30bc6c
and run r26, with the RTL as signed off.

CI (``.ci/run`` on a clean clone of 42c1905 with an empty HOME) passed 26 of
26 steps in 1,218 s, while r25 and a sign-off run shared the machine; alone
it had taken 11 to 14 minutes. The commits after 42c1905 change the top's
placement keys, a digest, recorded figures and documents.
