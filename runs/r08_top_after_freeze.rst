Run r08: the top after freeze, first layout
=============================================

Commit 3855fb7. The top was rebuilt from synthesis with the two-slot reference
store (design review R1, R10 to R12), the bump sources on a true 50 um grid in
a checkerboard with both rails across M8 and M9 (R8), a clock tree of SLVT
buffers with a search for buffers at each partition's clock pin (R9), and the
south channel's mouths and repeaters spread out. The partition was not
rebuilt. Whole sign-off of the top, flat timing on the sign-off runs'
netlists and parasitics, and ``make top-ir-scratch`` (sign-off's power and ir
checks without the limits' stale fakeram7_128x64 entry).

Global route
------------

Before the change, global routing of the top ended with 6 tracks of overflow
at the XQ/top cut (r06), and the first layout with the new RTL with 28. The
congestion report put every short edge in the channel at y = 10 to 17 um,
between x = 144 and 194 um. Two causes stood there: the TAP's registers,
which their region pulls towards their west pins, packed the channel's mouth
into the top logic (about 250 cells in a 10 x 6 um bin), and about 2,400
repeaters of the channel's buses sat in the two rows right under the
partitions' pins, since the buses' Steiner trunks start at those pins. The
mouths are now soft blockages and the TAP region starts east of the west one,
and each chain of channel repeaters moves to a row of its own, in turn over
the channel's 64 rows. The first routes' overflow fell from 35,721 to 3,010
tracks, and global routing ends with none; the repair's incremental route
leaves none either.

Sign-off
--------

::

    PASS  slack        105 of 105 items passed
    PASS  clocks       46 of 46 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    ERROR power        error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout
    OPEN  ir           error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout
    FAIL  levels       oce_part: ... changed since: rtl/oce_fit_control.sv, ...
    FAIL  record       ...

Setup +68.1 ps and hold +4.1 ps at the worst mode and corner, with plain
buffers at every detector input. The locked limits still name the 128x64
macro that the reference store no longer uses; the power and ir checks stop on
it, and both stand in ``signoff/pending``. The levels and record failures are
the partition's stale report and the old recorded figures.

Static drop
-----------

Sign-off's ir check on these sources, through ``make top-ir-scratch`` on the
layout built just before (same grid):

::

    fail drop/VDD: 2.1744 % (at most 2), 15.2 mV at u_part_yq (542.351, 77.443)
    fail drop/VSS: 2.3497 % (at most 2), 16.4 mV at u_part_xi (77.363, 76.207)

The specification's estimate had been 1.1%. The worst region is at the
partitions, XI for VSS and YQ for VDD, both at the ends of the strip. Rerunning
the check's grid analysis on this layout with other bump rows (y = 26, 41 or
51 um) or one rail to a row moved the worst figure by 0.35% at most, so the
sources were not the cause. On the power grid stage alone, with only the
partitions' and macros' power, the same analysis gave 2.35% as above, 2.00%
with V8 arrays of up to 17 x 17 cuts, 1.47% with M7 over the partitions at a
quarter of the core's pitch, and 1.34% with that M7 and 8 x 8 V8 arrays. Run
r09 takes the last.

Clock at the partitions
-----------------------

Flat timing passes in every mode and corner (setup +28.0 ps, hold +7.4 ps).
The latency check fails at YI:

::

    corner group        mean  offset from the top's mean
    slow   u_part_xi   330.2   -2.3
    slow   u_part_xq   341.1   +8.6
    slow   u_part_yi   351.3  +18.8  FAIL
    slow   u_part_yq   334.4   +1.9
    fast   u_part_xi   206.4   +7.4
    fast   u_part_yi   210.1  +11.1

At the clock tree stage the search had put one to three buffers at each pin
and estimated every partition within 16 ps; the routed layout came 10 to 18
ps later at the slow corner than that estimate.

=========================  ===================  ======================
figure                     r06                  r08
=========================  ===================  ======================
global route overflow      6 tracks             0
setup, worst               +59.4 ps             +68.1 ps
hold, worst                +2.8 ps (HB2 cells)  +4.1 ps (no HB2 cell)
static drop                1.58% (25 um bumps)  2.35% (true 50 um grid)
worst partition offset     80.6 ps (YI, slow)   18.8 ps (YI, slow)
=========================  ===================  ======================
