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
digest and recorded figures. It was running when this record was written;
its outcome follows below once it ends.
