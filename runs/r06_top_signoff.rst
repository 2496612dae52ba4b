r06: the top signed off
=======================

Run r05 left the top open on eight items. This run closed all of them with
changes to the top's floorplan, grid, constraints and flow, and none to the
RTL. The whole sign-off of ``oce_top`` (commit 98676c3, 16.5 minutes) ends in
SIGNOFF PASS with 29 checks passed, and its figures are recorded in
``signoff.csv``. The partition's whole run was repeated on this machine from
the same commit's flow and gave the same GDS byte for byte and SIGNOFF PASS
again, which the top's ``levels`` check read. Excerpts:
``r06_signoff_oce_top.txt`` and ``r06_flat_timing.txt``.

Causes and fixes
----------------

Detector ports (electrical, parasitics). The ports stood on the partitions'
pins, so they had no buffer and no wire. The partitions now stand 4.32 um
below the north edge, and each detector port has its own cell in the strip
above, right below its pin. Flat timing then found the detector inputs 7.8 ps
short of hold at the fast corner, because XI's port registers get their clock
about 45 ps after the mean arrival; the input cells are HB2 delay cells, the
outputs BUFx2.

Static drop (ir). One bump row and a 1.6 um M9 strap under each bump made the
current of the partitions (about 5.9 W/mm2) run up to 56 um along thin M9.
Each rail's bumps now stand in two rows, 56.16 um apart and still 50 um apart
along the strip, over three 2 um M9 straps each, with an M8 strap of each rail
every 10.8 um. The grid builder dropped straps closer than about 6 um, so the
first try with four straps 3 um apart kept only two.

Tap mode (slack, constrained). The -8.34 ns path opened a lockup latch on the
falling edge of the TCK data tree's own clock. The trees' own clocks now stop
at the latches in tap mode, and their D-to-Q arcs are cut there, since scan_en
is held low. The mux outputs' generated clocks are combinational, and the
muxes get no inferred gating check (a -9.8 ns "hold" against the falling edge
of tck). The TAP's 232 data register bits had spread along the whole strip,
2.3 ns of decode fanout from the controller against the 1.8 ns crossing
bound; they are held to a region in the south-west corner of the top logic (a
first region at the channel's west end overflowed global routing, 3,986
tracks, and left 608 router violations).

Crossings. The stitch no longer ends a run of one tree on a synchronizer's
first stage, and the TAP entry names the controller's registered decodes.

Wells (lvs). Rows between the two top macros are shorter than the tap
distance and had endcaps only; each now gets a tap in its middle.

Solver setup (slack). The solver's partial products and drift check missed
by 40 to 80 ps, the figure moving with placement. A routed repair stage now
runs the router's own rounds on extracted wires, first under the flow's
constraints and then under scan capture's, which also repairs clk paths into
the register-port and TCK data trees that the flow's constraints leave to
the trees' own clocks (one had missed hold by 2 ps). The flow's scan pins no
longer keep half the period outside, which had made repair chase an
unreal scan_in path.

Figures
-------

==========================  ==========================  ============================
item                        r05 (13e4ee5)               r06 (98676c3)
==========================  ==========================  ============================
verdict                     open on 8 items             SIGNOFF PASS
setup, worst mode, SS       -75 ps (tap -8,340 ps)      +59.4 ps
hold, worst mode, FF        -10.4 ps (tap -250 ps)      +2.8 ps (tap), +9.1 ps (func)
static drop                 5.25%                       1.46% VDD, 1.58% VSS
electrical                  548 ports without buffer    31 of 31
LVS                         40 untapped wells           7 of 7
clock skew, slew            59 ps, 45.2 ps              59.5 ps, 42.4 ps
cells, area                 25,050, 3,752 um2           25,206, 3,785 um2
die                         540 x 108 um                561.6 x 112.32 um
hold buffers                5.9% (flow, grt)            2.27% (3.0% with the 264 HB2
                                                        port cells)
SLVT share                  4.8% (synthesis)            7.9%
power, whole estimator      214.7 mW                    214.8 mW
==========================  ==========================  ============================

Global route of the final flow: 6 tracks of overflow on 3 gcell edges, all at
the XQ/top cut in the south channel (x = 191.5 um, y = 14.8 to 17.7 um), the
tightest area at 92% of what detailed routing can fill; detailed routing and
the routed repairs end with no violation.

Own checks on the final layouts, run after this sign-off: flat timing across
the hierarchy passes in every mode at both corners, with +28.1 ps of setup and
+1.6 ps of hold at the worst (capture and shift, fast corner); the scan shift
simulation passes all 32 chains (688 to 690 flops) on the final netlists; the
four-state reset check and MBIST through the TAP pass on the final netlists,
the MBIST runs reporting each of the 22 planted memory faults at its address;
the floorplan and scan check passes on both final DEFs; SLVT and hold-buffer
shares pass at both levels.

Not checked, and thin: hold at the fast corner keeps only 1.6 ps (flat) and
2.8 ps (sign-off) at the detector inputs and in tap mode. The drop figures
rest on the partitions' own power and on the typical-only SRAM views, so they
are estimates. `make signoff` from a clean checkout followed as run r07.
