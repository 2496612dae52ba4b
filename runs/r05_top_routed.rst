r05: top routed, first whole sign-off of the top
================================================

The top went from global placement through its clock tree, global and
detailed routing, the final reports and the GDS merge, with the four
partitions filled in from the partition's GDS. Detailed routing finished with
no router violations and DRC is clean. The whole sign-off run (23 minutes,
about 18 GB) leaves the top open on these items (report excerpt in
``r05_signoff_oce_top.txt``):

==================  ===========================  ==========================================
check               figure                       cause as read so far
==================  ===========================  ==========================================
ir                  5.25% on VDD and VSS         the partitions draw about 5.9 W/mm2 through
                                                 the top's M7 to M9 straps; limit 2.0%
slack, setup        -75 ps at SS (func)          solver partial products, 23 endpoints
slack, hold         -10.4 ps at FF               detector inputs into the partitions: the
                                                 partitions' clock branches are mostly wire
                                                 and arrive late against the top's registers
slack, tap mode     -8.34 ns setup, -250 ps      a lockup latch into the epoch timer's scan
                    hold                         input, timed in tap mode
crossings           3 items                      an acknowledge synchronizer's first stage
                                                 feeds a lockup latch after re-stitching;
                                                 tck-to-data-register crossings in tap mode
                                                 not listed
lvs                 40 wells                     n-wells with no tap between the two top
                                                 memories
parasitics          544 nets                     detector ports on partition pins have no
                                                 wire of their own
electrical          548 ports                    the same ports, and scan_in[0..3], reach
                                                 logic with no buffer
==================  ===========================  ==========================================

Clock tree: ``clk`` latency 248 to 417 ps with 169 ps of skew in the flow's
own report; the sign-off command reads 59 ps of skew among the top's
registers and 45.2 ps of clock-pin slew at typical. At global route the repair
inserted 4,622 buffers on nets crossing the partitions' edges, which is the
likely source of the extra south-channel load and of most of the 2,664 hold
buffers (5.9% of the top's cell area). Two gcell edges were one track over
the adjusted capacity when detailed routing started; it finished clean.

Figures of the routed top: 25,050 placed cells, 3,752 um2, 67.0% of the top
logic's rows, 214.7 mW for the whole estimator on the workload.
