r04: partition routed and through the whole sign-off
====================================================

The partition went on from global placement through the clock tree, global
and detailed routing, the final reports, the GDS merge and the abstract with
its three timing views. Its whole sign-off run then passed every check but
the record of its figures, which that run wrote (``runs/signoff.csv``).

Three causes were found on the way and fixed in the flow:

* Detailed routing stopped at its start because all 1,040 macro pins lay off
  the M4 track grid. Each macro's origin is now snapped to the 0.048 um M4
  pitch in the floorplan. Placed slack moved from +17.4 to -20.5 ps with the
  macros' new places, and the repair after the clock tree recovered it.
* The static drop read 0.99% against the partition's 0.4%, all of it at the
  macros. M5 straps at 0.864 um pitch over the macros, joined to M6, bring it
  to 0.32%.
* Six ports with logic behind them had no buffer (``dec_valid``,
  ``epoch_start``, ``fit_dn_*``, ``smp_valid``, ``scan_out[3]``); the clock
  tree stage now buffers every such port.

The macros' clock pins are taken off the clock net before the tree is built
and hung on the register tree after it.

======================  =============  ==============  ===================
figure                  routed (flow)  sign-off        limit
======================  =============  ==============  ===================
setup, slow corner      +23.8 ps       +28.1 ps        >= 0
hold, fast corner       +9.6 ps        +9.5 ps         >= 0
shift setup             +1,278.6 ps    +1,278.6 ps     >= 0
clock skew / latency    59 ps at pins  16.8 / 129 ps
clock-pin slew          62.1 ps slow   42.9 ps typ.    60 ps at typical
static drop                            0.32%           0.4%
power (workload)                       49.8 mW
hold buffers            407, 1.1%                      under 10% of area
SLVT share              8.0%                           at most 32%
router violations       0              0               0
DRC                                    0               0
utilization                            54.1%           52% at the floorplan
======================  =============  ==============  ===================

The utilization the sign-off command reads (54.1%) counts the clock tree, the
port and hold buffers and the repair, added after the floorplan's 51.8%.
