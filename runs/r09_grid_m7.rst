Run r09: M7 over the partitions, larger V8 arrays
===================================================

On commit b900321 with the two changes of this record in the working tree
(the grid change is committed as it ran; the clock aim was replaced before
commit, see r10). Whole sign-off of the top, ``make top-ir-scratch`` and flat
timing.

Changes
-------

* Over the partitions, where the top routes no signals, M7 carries a 0.544 um
  strap of each rail every 2.16 um instead of every 8.64 um, and joins M8 there.
* The V8 arrays take up to 8 x 8 cuts a crossing instead of 4 x 4.
* The clock tree stage aimed each partition 14.5 ps early at the slow corner
  and 1.5 ps late at the fast one, from r08's shift between that stage's
  estimate and the routed layout.

Results
-------

Sign-off of the top: 26 checks pass, power and ir stay open on the stale limit
entry, levels fails on the partition's stale report and record on the old
recorded figures. Setup +84.6 ps, hold +6.7 ps, clock-pin slew 41.6 ps, skew
at the port registers 20.5 ps. Global routing again ends with no overflow.

::

    PASS  power        (scratch) power_mw=214.92
    PASS  drop/VDD: 1.3344 % (at most 2), 9.34 mV at port_buffer_2214538 (509.787, 109.89)
    PASS  drop/VSS: 1.3401 % (at most 2), 9.38 mV at u_part_xi (77.363, 76.207)

The drop is what the grid-stage analysis of r08 predicted (1.34%). The worst
VSS point is still at XI, and the worst VDD point has moved to a port cell in
the north strip above YQ.

The clock aim did not hold:

::

    corner group        mean  offset from the top's mean
    slow   u_part_xi   274.1  -13.8
    slow   u_part_xq   286.8   -1.1
    slow   u_part_yi   288.3   +0.4
    slow   u_part_yq   268.8  -19.1  FAIL
    fast   u_part_xi   186.1   +0.1
    fast   u_part_yq   182.5   -3.5

The clock stage had given XQ and YI one buffer each and XI and YQ none. The
two with a buffer are level at both corners; the two without are 14 and 19 ps
early at the slow corner. The stage's estimate was 4 to 14 ps off the routed
layout, differently for partitions with and without a buffer, so a search on
it cannot hold a 15 ps bound. Run r10 gives every partition's pin one buffer,
as a setting.

=====================  ================  ================
figure                 r08               r09
=====================  ================  ================
static drop            2.35% VSS         1.34% VSS
                       2.17% VDD         1.33% VDD
setup, hold            +68.1, +4.1 ps    +84.6, +6.7 ps
partition offset       +18.8 ps (YI)     -19.1 ps (YQ)
hold buffers, SLVT     not measured      2.74%, 11.3%
=====================  ================  ================
